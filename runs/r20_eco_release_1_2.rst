r20: release 1.2 power ECO on release 1.1's routed layout
==========================================================

Release 1.2 enables only the macros that each access needs (``doc/plan.rst``, Memory enables).
``eco/rtl_1_2.patch`` is applied on top of release 1.1's patches to a copy of the frozen sources,
the copy is resynthesized with the same script (19,807 cells), and ``make p12-layout`` edits a copy
of release 1.1's final database with the cones found in run r19. Releases 1.0 and 1.1 are rebuilt
from the same tree first: release 1.1's edits, cone summary, final DEF and final database are byte
for byte those of run r17.

Goals
-----

Set before this run in ``signoff/altair_bse_1_2.toml``: at most 156 cells added (125 copied, 25
buffers that bring signals, 6 for long new nets), 3 removed, 0 moved, 327 nets rerouted (run r19
says how the allowance for pushed-aside nets was set), and at most 53.2 mW at the workload.

The power estimate (``make p12-power-estimate``) starts from release 1.1's per-instance power at the
typical corner (run r17) and the patched RTL's workload run, in which each macro is enabled at
58,880 of 104,227 clock edges against 103,936 before::

   g_slice[0].u_slice.u_low.u_macro   A_MEN duty 0.9972 -> 0.5649  clock pin 7.171 -> 4.102 mW
   macros 59.524 -> 34.969 mW, new cells +0.015 mW, removed cells -0.000 mW
   workload power 76.654 -> 52.114 mW; goal with 2% margin 53.16 mW

The estimate leaves out what the read and hold clock gating saves.

Sign-off
--------

``signoff run signoff/altair_bse_1_2.toml -j 12 --record`` (which wrote the release's rows of
``runs/signoff.csv``)::

   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 3 changes
   PASS  power        4 of 4 items passed
   PASS  goals        7 of 7 items passed
   PASS  faults       2 of 2 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 110 (control): bse_slice.sv:72: g_slice[0].u_slice.read_accumulator stuck at 0
           in 'read_accumulator && !read_high', in the logic of g_slice[2].u_slice.high_enable
   FAIL  rebuilt      0 of 4 items passed
   SIGNOFF FAIL altair_bse_1_2 (not signed off): 31 passed; failed: rebuilt

The committed views were still release 1.1's when the run compared them (the run started before
``make p12-release-views`` copied release 1.2's), so ``rebuilt`` failed on every file. Run alone
on the committed 1.2 views it passed (4 of 4). Every other check passed. The mutant survivor enables
a high macro for accumulator reads it does not need, which no port or word shows; the lockstep
check catches it (``enables: ... macro 1: 3 enables, 2 expected`` in the first cell of the workload,
with the mutant applied to a copy of the patched RTL).

Both planted faults fail the locked bench: the lane-2 fault its ``saturation`` run, the next-cell
fault its ``workload`` run.

Before and after
----------------

================================== ===================== =====================
Figure                             Release 1.1 (r16)     Release 1.2
================================== ===================== =====================
Power at the workload              76.65 mW              47.88 mW
  macros                           59.52 mW              34.97 mW
  sequential                       8.75 mW               6.36 mW
  combinational                    4.35 mW               3.07 mW
  clock network                    4.03 mW               3.48 mW
  read registers                   2.15 mW               1.22 mW
  hold registers                   1.14 mW               0.44 mW
  new cells                        -                     0.08 mW
Macro accesses per cell (workload) 32.0                  17.92
``func`` setup, slow / typ / fast  +0.499 / +2.756 /     +0.488 / +2.756 /
                                   +3.317 ns             +3.317 ns
``func`` hold, slow / typ / fast   +0.159 / +0.104 /     +0.158 / +0.103 /
                                   +0.059 ns             +0.059 ns
``shift`` setup, slow / typ / fast +7.317 / +7.707 /     +7.316 / +7.707 /
                                   +7.936 ns             +7.936 ns
``shift`` hold, slow / typ / fast  +0.159 / +0.104 /     +0.158 / +0.103 /
                                   +0.059 ns             +0.059 ns
``A_MEN`` setup, slow / hold, fast -                     +1.852 / +0.345 ns
Static IR drop (sign-off)          0.062% (0.741 mV)     0.060% (0.724 mV)
Cells added / removed / moved      36 / 28 / 0           156 / 3 / 0
Nets rerouted                      109                   262
Placed cells, cell area            22,930, 406,701 um2   23,083, 408,140 um2
DRC (main rules), LVS              0, clean              0, clean
================================== ===================== =====================

The read and hold register groups and the new cells are sums over ``power/instances.tsv`` of each
run. The worst setup path is the same in both releases (``read_field[96]`` to ``sum[156]`` of slice
0) and lost 11 ps. Stage by stage, its data arrives 14 ps later: 4 ps at the launching clock pin,
where the upper clock buffers' slews grew by up to 1.4 ps, 3 ps at ``fanout582`` and the rest
spread over the adder's stages in steps under 1 ps. The capturing clock arrives 3 ps later. No
cell on the path changed; the loads and slews on its nets did, from the wires of the rerouted
nets and the new ones that now run beside them. The clock gating of the read and
hold registers took 1.6 mW off those registers and 2.7 mW off the logic and clock buffers behind
them, so it pays, and the whole block came 4.2 mW under the estimate, which leaves it out.

New cells
---------

The table lists every new cell with its place in the final DEF. Groups ``g0`` to ``g3`` are the
copies for slices 0 to 3; ``feed`` buffers bring ``stage[1]``, ``read_discard``, ``stage[2]`` and
three offset bits from the sequencer's trees, ``tap`` buffers take a tree net with one free pin, and
``repair`` buffers drive the long new nets. Each macro's ``A_MEN`` is driven by an ``a21oi`` or
``a221oi`` within 34 um of its pin.

==================================== =================== ================== ======
Cell                                 Master              Place (um)         Orient
==================================== =================== ================== ======
``p12_feed_0``                       ``sg13g2_buf_8``    258.72, 449.82     R0
``p12_feed_1``                       ``sg13g2_buf_8``    298.08, 876.96     MX
``p12_feed_2``                       ``sg13g2_buf_8``    454.56, 922.32     MX
``p12_feed_3``                       ``sg13g2_buf_8``    1111.68, 430.92    MX
``p12_feed_4``                       ``sg13g2_buf_8``    996.96, 430.92     MX
``p12_feed_5``                       ``sg13g2_buf_8``    196.80, 453.60     MX
``p12_g0__630_``                     ``sg13g2_inv_1``    496.80, 427.14     R0
``p12_g0__631_``                     ``sg13g2_inv_4``    470.40, 385.56     MX
``p12_g0_feed_0_7``                  ``sg13g2_buf_2``    453.60, 347.76     MX
``p12_g0_feed_5_22``                 ``sg13g2_buf_2``    516.00, 374.22     R0
``p12_g0_g_slice_0__u_slice__3539_`` ``sg13g2_nor2_1``   478.08, 366.66     R0
``p12_g0_g_slice_0__u_slice__3540_`` ``sg13g2_nor2_1``   483.36, 370.44     MX
``p12_g0_g_slice_0__u_slice__3541_`` ``sg13g2_nand3_1``  488.64, 370.44     MX
``p12_g0_g_slice_0__u_slice__3677_`` ``sg13g2_nor2_1``   480.00, 366.66     R0
``p12_g0_g_slice_0__u_slice__3678_`` ``sg13g2_nand3_1``  477.12, 370.44     MX
``p12_g0_g_slice_0__u_slice__3679_`` ``sg13g2_nor2_1``   484.32, 374.22     R0
``p12_g0_g_slice_0__u_slice__3680_`` ``sg13g2_inv_1``    499.68, 378.00     MX
``p12_g0_g_slice_0__u_slice__3682_`` ``sg13g2_nand3b_1`` 485.28, 370.44     MX
``p12_g0_g_slice_0__u_slice__3683_`` ``sg13g2_a21oi_1``  513.60, 378.00     MX
``p12_g0_g_slice_0__u_slice__3684_`` ``sg13g2_nor4_1``   470.40, 419.58     R0
``p12_g0_g_slice_0__u_slice__3685_`` ``sg13g2_nand2_1``  456.96, 449.82     R0
``p12_g0_g_slice_0__u_slice__3686_`` ``sg13g2_or3_1``    472.32, 430.92     MX
``p12_g0_g_slice_0__u_slice__3687_`` ``sg13g2_inv_1``    481.44, 427.14     R0
``p12_g0_g_slice_0__u_slice__3688_`` ``sg13g2_nor4_1``   471.84, 438.48     MX
``p12_g0_g_slice_0__u_slice__3689_`` ``sg13g2_inv_1``    460.80, 412.02     R0
``p12_g0_g_slice_0__u_slice__3692_`` ``sg13g2_nor2_1``   452.64, 442.26     R0
``p12_g0_g_slice_0__u_slice__3693_`` ``sg13g2_inv_1``    456.00, 347.76     MX
``p12_g0_g_slice_0__u_slice__3694_`` ``sg13g2_o21ai_1``  454.08, 389.34     R0
``p12_g0_g_slice_0__u_slice__3695_`` ``sg13g2_a21oi_1``  430.56, 449.82     R0
``p12_g0_g_slice_0__u_slice__4353_`` ``sg13g2_nand2_1``  492.48, 370.44     MX
``p12_g0_g_slice_0__u_slice__4355_`` ``sg13g2_a21oi_1``  509.28, 362.88     MX
``p12_g0_g_slice_0__u_slice__4356_`` ``sg13g2_nand3b_1`` 462.24, 370.44     MX
``p12_g0_g_slice_0__u_slice__4357_`` ``sg13g2_nand2b_1`` 466.08, 396.90     R0
``p12_g0_g_slice_0__u_slice__4358_`` ``sg13g2_and2_1``   451.68, 332.64     MX
``p12_g0_g_slice_0__u_slice__4359_`` ``sg13g2_o21ai_1``  455.52, 309.96     MX
``p12_g0_g_slice_0__u_slice__4360_`` ``sg13g2_a21oi_1``  418.08, 207.90     R0
``p12_g0_g_slice_0__u_slice__4695_`` ``sg13g2_nor2_1``   613.44, 404.46     R0
``p12_g0_g_slice_0__u_slice__4696_`` ``sg13g2_inv_1``    709.44, 427.14     R0
``p12_g0_g_slice_0__u_slice__4697_`` ``sg13g2_a21oi_1``  705.12, 427.14     R0
``p12_g0_g_slice_0__u_slice__4707_`` ``sg13g2_nor2b_1``  719.04, 446.04     MX
``p12_g0_tap_0``                     ``sg13g2_buf_2``    483.84, 430.92     MX
``p12_g1__630_``                     ``sg13g2_inv_1``    552.48, 899.64     MX
``p12_g1__631_``                     ``sg13g2_inv_4``    514.56, 910.98     R0
``p12_g1_feed_0_5``                  ``sg13g2_buf_2``    422.40, 873.18     R0
``p12_g1_feed_0_6``                  ``sg13g2_buf_2``    422.40, 1092.42    R0
``p12_g1_feed_1_12``                 ``sg13g2_buf_2``    692.16, 914.76     MX
``p12_g1_feed_4_18``                 ``sg13g2_buf_2``    478.56, 884.52     MX
``p12_g1_feed_5_21``                 ``sg13g2_buf_2``    477.12, 937.44     MX
``p12_g1_g_slice_1__u_slice__3454_`` ``sg13g2_inv_1``    454.08, 918.54     R0
``p12_g1_g_slice_1__u_slice__3455_`` ``sg13g2_nor4_1``   460.32, 929.88     MX
``p12_g1_g_slice_1__u_slice__3456_`` ``sg13g2_nor3_1``   479.52, 876.96     MX
``p12_g1_g_slice_1__u_slice__3457_`` ``sg13g2_nand2_1``  474.72, 876.96     MX
``p12_g1_g_slice_1__u_slice__3458_`` ``sg13g2_nand2b_1`` 461.28, 884.52     MX
``p12_g1_g_slice_1__u_slice__3459_`` ``sg13g2_nand3_1``  457.92, 918.54     R0
``p12_g1_g_slice_1__u_slice__3460_`` ``sg13g2_nor2_1``   468.00, 918.54     R0
``p12_g1_g_slice_1__u_slice__3461_`` ``sg13g2_and2_1``   469.44, 929.88     MX
``p12_g1_g_slice_1__u_slice__3511_`` ``sg13g2_inv_1``    479.52, 937.44     MX
``p12_g1_g_slice_1__u_slice__3512_`` ``sg13g2_o21ai_1``  482.40, 967.68     MX
``p12_g1_g_slice_1__u_slice__3513_`` ``sg13g2_nor4_1``   477.12, 892.08     MX
``p12_g1_g_slice_1__u_slice__3514_`` ``sg13g2_nand2_1``  460.80, 956.34     R0
``p12_g1_g_slice_1__u_slice__3515_`` ``sg13g2_inv_1``    474.24, 929.88     MX
``p12_g1_g_slice_1__u_slice__3520_`` ``sg13g2_inv_1``    474.24, 892.08     MX
``p12_g1_g_slice_1__u_slice__3521_`` ``sg13g2_nor2_1``   462.72, 922.32     MX
``p12_g1_g_slice_1__u_slice__3523_`` ``sg13g2_nor2_1``   452.64, 986.58     R0
``p12_g1_g_slice_1__u_slice__3524_`` ``sg13g2_inv_1``    423.36, 952.56     MX
``p12_g1_g_slice_1__u_slice__3525_`` ``sg13g2_a221oi_1`` 418.56, 1092.42    R0
``p12_g1_g_slice_1__u_slice__4187_`` ``sg13g2_nor2_1``   462.24, 914.76     MX
``p12_g1_g_slice_1__u_slice__4188_`` ``sg13g2_and4_1``   464.16, 918.54     R0
``p12_g1_g_slice_1__u_slice__4192_`` ``sg13g2_o21ai_1``  484.32, 910.98     R0
``p12_g1_g_slice_1__u_slice__4193_`` ``sg13g2_nor3_1``   473.28, 884.52     MX
``p12_g1_g_slice_1__u_slice__4194_`` ``sg13g2_nor2_1``   457.44, 892.08     MX
``p12_g1_g_slice_1__u_slice__4195_`` ``sg13g2_a221oi_1`` 418.56, 895.86     R0
``p12_g1_g_slice_1__u_slice__4466_`` ``sg13g2_and2_1``   585.12, 922.32     MX
``p12_g1_g_slice_1__u_slice__4467_`` ``sg13g2_inv_1``    699.36, 914.76     MX
``p12_g1_g_slice_1__u_slice__4468_`` ``sg13g2_a21oi_1``  693.60, 910.98     R0
``p12_g1_g_slice_1__u_slice__4475_`` ``sg13g2_nor2b_1``  667.68, 899.64     MX
``p12_g2__630_``                     ``sg13g2_inv_1``    1215.36, 419.58    R0
``p12_g2__631_``                     ``sg13g2_inv_4``    1228.32, 400.68    MX
``p12_g2_feed_0_10``                 ``sg13g2_buf_2``    1272.48, 396.90    R0
``p12_g2_feed_5_24``                 ``sg13g2_buf_2``    1185.12, 393.12    MX
``p12_g2_g_slice_2__u_slice__3387_`` ``sg13g2_and2_1``   1107.84, 389.34    R0
``p12_g2_g_slice_2__u_slice__3388_`` ``sg13g2_inv_1``    1152.96, 385.56    MX
``p12_g2_g_slice_2__u_slice__3389_`` ``sg13g2_nor3_1``   1150.56, 385.56    MX
``p12_g2_g_slice_2__u_slice__3390_`` ``sg13g2_nand2_1``  1147.68, 389.34    R0
``p12_g2_g_slice_2__u_slice__3391_`` ``sg13g2_nand3b_1`` 1151.04, 389.34    R0
``p12_g2_g_slice_2__u_slice__3392_`` ``sg13g2_a21oi_1``  1181.28, 404.46    R0
``p12_g2_g_slice_2__u_slice__3393_`` ``sg13g2_inv_1``    1149.12, 423.36    MX
``p12_g2_g_slice_2__u_slice__3394_`` ``sg13g2_nor2_1``   1123.20, 415.80    MX
``p12_g2_g_slice_2__u_slice__3395_`` ``sg13g2_nand3_1``  1132.80, 427.14    R0
``p12_g2_g_slice_2__u_slice__3396_`` ``sg13g2_nor3_1``   1156.32, 423.36    MX
``p12_g2_g_slice_2__u_slice__3397_`` ``sg13g2_nand2b_1`` 1195.68, 434.70    R0
``p12_g2_g_slice_2__u_slice__3398_`` ``sg13g2_inv_1``    1233.12, 385.56    MX
``p12_g2_g_slice_2__u_slice__3399_`` ``sg13g2_nor2_1``   1237.44, 427.14    R0
``p12_g2_g_slice_2__u_slice__3400_`` ``sg13g2_inv_1``    1271.04, 396.90    R0
``p12_g2_g_slice_2__u_slice__3401_`` ``sg13g2_o21ai_1``  1273.92, 430.92    MX
``p12_g2_g_slice_2__u_slice__3402_`` ``sg13g2_a21oi_1``  1312.32, 457.38    MY
``p12_g2_g_slice_2__u_slice__4307_`` ``sg13g2_nand2b_1`` 1091.04, 378.00    MX
``p12_g2_g_slice_2__u_slice__4308_`` ``sg13g2_nor3_1``   1141.92, 389.34    R0
``p12_g2_g_slice_2__u_slice__4313_`` ``sg13g2_or2_1``    1166.88, 389.34    R0
``p12_g2_g_slice_2__u_slice__4314_`` ``sg13g2_inv_1``    1163.52, 389.34    R0
``p12_g2_g_slice_2__u_slice__4315_`` ``sg13g2_a21oi_1``  1185.12, 389.34    R0
``p12_g2_g_slice_2__u_slice__4316_`` ``sg13g2_nor2_1``   1148.16, 412.02    R0
``p12_g2_g_slice_2__u_slice__4317_`` ``sg13g2_nand3_1``  1166.40, 362.88    MX
``p12_g2_g_slice_2__u_slice__4318_`` ``sg13g2_nor2_1``   1186.56, 400.68    MX
``p12_g2_g_slice_2__u_slice__4319_`` ``sg13g2_nor2_1``   1246.08, 328.86    R0
``p12_g2_g_slice_2__u_slice__4320_`` ``sg13g2_o21ai_1``  1269.60, 359.10    R0
``p12_g2_g_slice_2__u_slice__4321_`` ``sg13g2_a21oi_1``  1318.08, 207.90    R0
``p12_g2_g_slice_2__u_slice__4631_`` ``sg13g2_nor2_1``   1143.84, 400.68    MX
``p12_g2_g_slice_2__u_slice__4632_`` ``sg13g2_inv_1``    1137.60, 396.90    R0
``p12_g2_g_slice_2__u_slice__4633_`` ``sg13g2_a21oi_1``  1131.84, 404.46    R0
``p12_g2_g_slice_2__u_slice__4638_`` ``sg13g2_nor2b_1``  1068.48, 427.14    R0
``p12_g2_tap_1``                     ``sg13g2_buf_2``    1160.64, 378.00    MX
``p12_g3__630_``                     ``sg13g2_inv_1``    1193.28, 884.52    MX
``p12_g3__631_``                     ``sg13g2_inv_4``    1197.60, 903.42    R0
``p12_g3_feed_0_8``                  ``sg13g2_buf_2``    1319.52, 873.18    R0
``p12_g3_feed_0_9``                  ``sg13g2_buf_2``    1319.52, 1092.42   R0
``p12_g3_feed_2_14``                 ``sg13g2_buf_2``    1169.28, 926.10    R0
``p12_g3_feed_3_16``                 ``sg13g2_buf_2``    1147.20, 892.08    MX
``p12_g3_feed_4_19``                 ``sg13g2_buf_2``    1159.20, 892.08    MX
``p12_g3_feed_5_23``                 ``sg13g2_buf_2``    1205.28, 933.66    R0
``p12_g3_g_slice_3__u_slice__3793_`` ``sg13g2_inv_1``    1164.00, 899.64    MX
``p12_g3_g_slice_3__u_slice__3794_`` ``sg13g2_nor3_1``   1158.24, 903.42    R0
``p12_g3_g_slice_3__u_slice__3795_`` ``sg13g2_nor2b_1``  1140.96, 888.30    R0
``p12_g3_g_slice_3__u_slice__3796_`` ``sg13g2_inv_1``    1200.96, 907.20    MX
``p12_g3_g_slice_3__u_slice__3801_`` ``sg13g2_nand3b_1`` 1167.84, 941.22    R0
``p12_g3_g_slice_3__u_slice__3802_`` ``sg13g2_inv_1``    1164.48, 914.76    MX
``p12_g3_g_slice_3__u_slice__3803_`` ``sg13g2_or3_1``    1170.72, 922.32    MX
``p12_g3_g_slice_3__u_slice__3805_`` ``sg13g2_nor2_1``   1177.92, 929.88    MX
``p12_g3_g_slice_3__u_slice__3806_`` ``sg13g2_or3_1``    1202.40, 963.90    R0
``p12_g3_g_slice_3__u_slice__3807_`` ``sg13g2_inv_1``    1318.56, 952.56    MX
``p12_g3_g_slice_3__u_slice__3809_`` ``sg13g2_a21oi_1``  1204.80, 948.78    R0
``p12_g3_g_slice_3__u_slice__3810_`` ``sg13g2_a221oi_1`` 1315.68, 1092.42   R0
``p12_g3_g_slice_3__u_slice__4306_`` ``sg13g2_and2_1``   1165.92, 914.76    MX
``p12_g3_g_slice_3__u_slice__4307_`` ``sg13g2_and4_1``   1165.92, 910.98    R0
``p12_g3_g_slice_3__u_slice__4308_`` ``sg13g2_inv_1``    1170.72, 910.98    R0
``p12_g3_g_slice_3__u_slice__4310_`` ``sg13g2_o21ai_1``  1177.92, 907.20    MX
``p12_g3_g_slice_3__u_slice__4311_`` ``sg13g2_nand2b_1`` 1208.64, 907.20    MX
``p12_g3_g_slice_3__u_slice__4313_`` ``sg13g2_nand4_1``  1137.60, 880.74    R0
``p12_g3_g_slice_3__u_slice__4314_`` ``sg13g2_nor2_1``   1169.76, 884.52    MX
``p12_g3_g_slice_3__u_slice__4315_`` ``sg13g2_nand2b_1`` 1128.96, 880.74    R0
``p12_g3_g_slice_3__u_slice__4316_`` ``sg13g2_nor3_1``   1133.28, 880.74    R0
``p12_g3_g_slice_3__u_slice__4317_`` ``sg13g2_nor3_1``   1205.76, 888.30    R0
``p12_g3_g_slice_3__u_slice__4318_`` ``sg13g2_nand3b_1`` 1181.76, 884.52    MX
``p12_g3_g_slice_3__u_slice__4320_`` ``sg13g2_a221oi_1`` 1315.68, 873.18    R0
``p12_g3_g_slice_3__u_slice__4604_`` ``sg13g2_nand2_1``  1135.20, 918.54    R0
``p12_g3_g_slice_3__u_slice__4605_`` ``sg13g2_nand2b_1`` 1067.52, 895.86    R0
``p12_g3_g_slice_3__u_slice__4606_`` ``sg13g2_and2_1``   1079.04, 910.98    R0
``p12_g3_g_slice_3__u_slice__4613_`` ``sg13g2_and2_1``   1055.52, 907.20    MX
``p12_g3_tap_2``                     ``sg13g2_buf_2``    1095.84, 873.18    R0
``p12_g3_tap_3``                     ``sg13g2_buf_2``    1105.44, 873.18    R0
``p12_repair_0``                     ``sg13g2_buf_4``    515.52, 362.88     MX
``p12_repair_1``                     ``sg13g2_buf_4``    484.80, 967.68     MX
``p12_repair_2``                     ``sg13g2_buf_4``    1168.80, 362.88    MX
``p12_repair_3``                     ``sg13g2_buf_4``    1164.96, 933.66    R0
``p12_repair_4``                     ``sg13g2_buf_4``    1198.56, 963.90    R0
``p12_repair_5``                     ``sg13g2_buf_4``    1204.32, 952.56    MX
==================================== =================== ================== ======

.. image:: ../doc/eco_1_2_cells.png

The picture (``make p12-picture``) shows slice 0's low macro (below) and the channel above it, from
x = 352 to 492 um and y = 192 to 292 um, with the new ``a21oi`` that drives the macro's ``A_MEN``
highlighted 10 um from the pin.
