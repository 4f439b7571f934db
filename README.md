# Altair-BSE

Altair-BSE is the bit-synchronization and weak-signal detection engine of a spaceborne GPS L1 C/A
receiver. For each of up to 256 search cells it keeps twenty 20 ms coherent partial sums, one for
each bit-edge offset, squares each window as it closes and accumulates its energy. At each dump it
reports the peak cell and noise floor of every offset and the winning offset and cell. It is a flat
hard macro in IHP SG13G2 at 120 MHz with eight 512x64 SRAMs.

![Routed block](doc/layout.png)

## Releases 1.5 and 2.1

Releases 1.5 and 2.1 mend one fault in both delivered layouts: an assertion of `ring_rst_n` within
one `clk` period after a `ring_clk` edge with `ring_update` high lost that update whenever the
number of updates since the ring's release was odd, because the asynchronous reset returned the
ring's update toggle to 0 before the engine's synchronizer had sampled its flip. The toggle now has
no asynchronous reset and is cleared on `ring_clk` while `ring_rst_n` is low, so every flip stays
for at least one `ring_clk` period (`doc/plan.rst`, Resets). Release 1.5 is the 120 MHz block and
replaces release 1.4; release 2.1 is the 133 MHz grade and replaces release 2.0. Nothing else
changes: ports, pins, outline, timing budgets and `doc/interface.rst` are as before.

![The fix of release 1.5](doc/fix_1_5.png)

- The RTL change is `eco/rtl_1_5.patch` on release 1.4's sources, which both grades share. The
  bench case `ring_reset_update` (`eco/tb_1_5.patch`, a part of the run `reset_ring`) asserts
  `ring_rst_n` 0.5 ns to just under one `clk` period after an update edge, at two and three
  updates since the release, with and without a `clk` edge between, in traffic. It fails on
  release 1.4's and 2.0's sources and final netlists (the five odd-count cases without a `clk` edge
  between) and passes on releases 1.5 and 2.1, RTL and final netlists.
- Each fix is made in metal alone on the released layout (release 1.4's and release 2.0's final
  databases): the toggle's reset pin moves to the tie-high net beside it, and a free spare `nand2`
  and inverter of cluster `c00_06` gate its data pin with `ring_rst_n` (`eco/fix_1_5.v`,
  `flow/fix_cone_plan.py`; `make p15-layout`, `make g21-layout`). No cell was added, removed or
  moved; 7 nets were rerouted in each; no overflow, no router violation.
- `signoff/altair_bse_1_5.toml` and `signoff/altair_bse_2_1.toml` take each grade's locked limits
  and block file unchanged, name `ring_rst_n` among the crossings (`signoff/ring_reset.crossing.toml`,
  scheme `other`, with its reason), hold ports, pins, pin order, outline, base layers and clock tree
  to the start layout (`[frozen]`), and carry goals written from the fix plans before the layout
  runs.

| Target | Release 1.5 (run r35) | Release 2.1 (run r35) |
|---|---|---|
| Setup at the slow corner, 5% OCV, 250 ps uncertainty | +0.474 ns at 8.333 ns, as release 1.4 | +0.199 ns at 7.5 ns, as release 2.0 |
| Hold at every corner | +0.158 ns slow, +0.103 ns typical, +0.059 ns fast | +0.246 ns slow, +0.134 ns typical, +0.069 ns fast |
| Shift mode | setup +7.313 ns (1.5 ps less than release 1.4), hold +0.059 ns | setup +6.471 ns (0.5 ps less than release 2.0), hold +0.069 ns |
| SRAM clock advance (the grade: at least 0.85 ns at the slow corner) | 0.375 ns, as release 1.4 | 0.984 ns slow, as release 2.0 (`make g21-clock-report`) |
| No cell added, removed or moved; nets rerouted (goal at most 10) | 0, 0, 0; 7 | 0, 0, 0; 7 |
| Base layers, ports, pins, outline and clock tree of the start | frozen check passed against release 1.4 | frozen check passed against release 2.0 |
| Workload power (goal) | 47.90 mW (48.38 mW) | 53.18 mW (53.71 mW) |
| IR drop at most 3% | 0.060% | 0.117% |
| DRC and LVS | 0 markers with the main rules, LVS clean | 0 markers with the main rules, LVS clean |
| The ring reset case | passes on the RTL and the final netlist, fails on release 1.4's | passes on the RTL and the final netlist, fails on release 2.0's |
| Everything else equal to the release before | lockstep of release 1.4's RTL against the final netlist, nothing masked, 0 mismatches | the same, 0 mismatches |

On the working tree both configurations gave **SIGNOFF PASS** (32 checks each, run r35). The own
checks (`make p15-own-checks`, `make g21-own-checks`) cover the floorplan and scan targets,
overflow, the clock report, the views against the flat layout, IR, the four-state reset, the long
runs, scan shift, equivalence to the patched sources, the lockstep against release 1.4, the ring
reset case on the final netlist and on the netlist before the fix, the spare check and its planted
faults, and the cone proof and its fault. `views_1_5/` and `views_2_1/` hold the abstracts, timing
models and free-spare lists; the abstracts equal releases 1.4's and 2.0's but for their first line.

Releases 1.5 and 2.1 are commit `49b0422`. In a fresh clone of it, `make signoff` rebuilt every
layout and signed off releases 1.0 to 1.5, 2.0 and 2.1 with their own configurations (**SIGNOFF
PASS**, 30, 32, 32, 32, 33, 32, 33 and 33 checks), with every own check passing (9, 12, 11, 15, 18,
16 and 15 of as many), in 123 minutes; the final DEFs came out byte for byte as in the working tree.
The release runs (`signoff run signoff/altair_bse_1_5.toml --release`, and the same for 2.1) then
gave **SIGNOFF PASS** with nothing pending (run r36, `runs/r36_release_1_5_2_1.rst`).

What is not, or only in part, for releases 1.5 and 2.1:

- The sign-off's mutant draw on the new sources leaves one survivor in control logic (19 of 20
  caught): `read_accumulator` stuck at 0 in the high macro's enable of `bse_slice`, which enables
  the high macro for accumulator reads that don't need it. It changes no port, so no bench run sees
  it; the lockstep check, which counts each cell's macro enables against the plan's table, fails on
  it (`make p15-lockstep-mutant`, 147,058 enable mismatches, no port or memory mismatch), but the
  sign-off does not count that check.
- The ring reset case runs with zero delays; its windows are placed at the ports, and the clock
  trees' insertion would shift them in silicon. It tries one change of grid (1 to 2 cells) after
  two and three updates, and holds the ring reset for about 900 cycles, not 600.
- An assertion of `ring_rst_n` that meets a `ring_clk` edge inside its setup window may take or drop
  that edge's update; the sign-off lists the crossing on its reason alone.
- The earlier weak points of releases 1.4 and 2.0 stand (below), among them the extra DRC rules and
  density, left out of the sign-off run.

## Release 2.0

Release 2.0 adds a 133 MHz grade of the engine: release 1.4's function, cycle for cycle at every
port, closed at 7.5 ns at the slow corner as a layout of its own, on release 1.4's outline,
keep-out, pins, layers and power grid, with every other target unchanged. The chip can take it in
place of release 1.4 without a change to its floorplan. Releases 1.0 to 1.4 still rebuild and sign
off from the same tree.

![The 133 MHz grade](doc/layout_133.png)

- A trial of release 1.4's sources synthesized and placed at 7.5 ns showed no failing path class
  (run r30), so the grade's sources are release 1.4's with no RTL change, and its bench is release
  1.4's locked bench with `grade/tb_133.patch`, which only adds checks (`doc/plan.rst`, 133 MHz
  grade; `doc/design_review.rst`, findings G1 to G4).
- The grade runs the Makefile's flow in `build/grade_133` with `constraints/grade_133` and
  `flow/config_133.mk`: the SRAMs clocked 0.9 ns early by plan, the pins where release 1.4's
  released abstract has them, repairs that estimate the slow and fast corners with sign-off's RC
  factors, two tie cells per SRAM and value, and release 1.3's spare plan as a final stage
  (`make g133-layout g133-views`; `runs/r31_layout_133.rst`).
- `signoff/altair_bse_133.toml` signs it off with the grade's locked limits, a block file of its
  own, `[frozen]` ports, pins, pin order and outline against release 1.4's final layout, and a
  power goal of 55.2 mW written from an estimate before any power figure of the layout was read.

| Target | Measured (run r32) |
|---|---|
| `clk` at 7.5 ns, slow corner, 5% OCV, 250 ps uncertainty | setup slack +0.199 ns (closing select of slice 3) |
| Hold at every corner | +0.246 ns slow, +0.134 ns typical, +0.069 ns fast |
| SRAM clock advance at least 0.85 ns at the slow corner | 0.984 ns slow, 0.631 ns typical, 0.428 ns fast (`make g133-clock-report`) |
| Ring crossing and `rst_n` bound at 7.5 ns | +6.472 ns and +0.969 ns |
| Outline, ports, pins and pin order of release 1.4 | frozen check passed |
| Workload power (goal 55.2 mW) | 53.18 mW, typical corner |
| IR drop at most 3% | 0.117% |
| No global-route overflow | 0 in the flow's route and the spares' incremental route |
| DRC and LVS | 0 markers with the main rules, LVS clean |
| Spare cells as release 1.3's plan | 72 clusters, 2030 cells, every cell within 96.7 um of a placed cluster (`make g133-check-spares`) |
| Function equal to release 1.4 at every port | lockstep of release 1.4's RTL against the grade's RTL and final netlist, nothing masked, 0 mismatches |

On the working tree `signoff run signoff/altair_bse_133.toml` gave **SIGNOFF PASS** (31 checks,
run r32). The own checks on the grade (`make g133-own-checks`) cover the floorplan and scan
targets, overflow, the clock report with the advance, the views against the flat layout, IR, the
four-state reset, the long runs, scan shift, equivalence, lockstep against release 1.4 and its
planted fault, the spare check and its planted faults, the bench on release 1.4's RTL and its
fault, and the proof of release 1.4's surviving mutant. `views_133/` holds the grade's abstract,
timing models and spare list; `views/` stays release 1.4's.

Release 2.0 is commit `74b2792`. In a fresh clone of it on a machine with no earlier build
results, `make signoff` rebuilt releases 1.0 to 1.4 and the grade and signed each off with its own
configuration (**SIGNOFF PASS**, 29, 31, 32, 32, 33 and 32 checks; the lock check of releases 1.0
and 1.1 ran apart in the clone and passed), and the own checks on releases 1.1 to 1.4 and the grade
passed 9 of 9, 12 of 12, 11 of 11, 15 of 15 and 18 of 18, in 226 minutes. The grade's final DEF,
netlist and spare list came out byte for byte as in the working tree, and its views equal
`views_133/`. The release run (`signoff run signoff/altair_bse_133.toml --release`) then gave
**SIGNOFF PASS** with nothing pending (run r33, `runs/r33_release_2_0.rst`), with the figures of the
table above.

What is not, or only in part, for the grade:

- The kit's extra DRC rules and density are left out of the sign-off run, as for releases 1.0 to
  1.4. The full deck (`make g133-drc-full`, run r34) found no marker in the main rules and in parts
  1 to 3 and 5 of the extra rules; LU.c and LU.c1 reached the check's time-out and gave 0 markers
  tile by tile (`make g133-drc-latchup`, the project's own stand-in), and part 0 (NW, PWB, MIM and
  others) did not finish in either run, so it has not been read on the grade. Density was not run.
- The closing select of slice 3 keeps +0.199 ns at the slow corner, the least of any class. It
  carries about 1 mm of wire from the sequencer, and the flow's nominal estimate reads it 0.41 ns
  better than sign-off's maximum RC; the grade's repairs now estimate each corner with sign-off's
  factors (`runs/r31_layout_133.rst`).
- The trial's path classes come from placement with ideal clocks. The changes that the plan held
  ready for the write data and the noise sum were not applied, since no class failed; the routed
  grade keeps +0.835 and +0.331 ns on them.
- The SRAM advance is built by delaying the register branches: the clock's insertion is about
  0.7 ns longer than release 1.4's, its skew 0.151 ns at the slow corner (own report) against
  0.104 ns, and its power 4.12 mW against 3.48 mW.
- The spare plan of release 1.3 needed a 5 um allowance for the shift of a placed cluster, which
  moved two cluster centres; the template, pitch, reach and names are release 1.3's.
- The sign-off's mutant draw leaves release 1.4's survivor (`u_result.active` stuck at 0 in
  `result_busy`), which the own proof shows equivalent; the sign-off does not count that proof.
- Every figure on an SRAM path rests on the kit's SRAM Liberty models, so it is an estimate; so is
  the memories' share of the power.

## Release 1.4

Release 1.4 is the first fix made from the spare cells. Bit 37 of each winner word, `waited`, is
now 1 when the dump's scan waited for the previous dump's winner word, so the host can see that the
correlation port stayed closed for that long (`doc/interface.rst`, Held scans). Releases up to 1.3
read 0 there. Everything else at the ports, the budgets, the throughput and the reset behaviour is
unchanged. The fix changes metal and vias only: every cell, fill included, stands where release
1.3 put it.

- `eco/rtl_1_4.patch` adds two registers without reset: one set while a dump waits with the
  pipeline empty and the result stream busy, and its copy at scan start, which the winner word
  takes. `eco/tb_1_4.patch` makes the bench predict bit 37 of every winner word by the cycle rule,
  with directed cases at the boundary.
- The logic between release 1.3's nets and the two registers (`eco/fix_1_4.v`) is mapped onto the
  spare masters alone and proved equal; `flow/fix_plan.py` binds it to 7 free spare gates and 2
  spare flops of release 1.3's layout, nearest first, joins the flops to clock leaves and scan
  enables with a free load, and splices them into the local scan chains, moving four flops one
  chain on so that chains 0 to 7 stay within one flop (`doc/plan.rst`, Metal-only fix).
- `flow/spare_fix.tcl` rewires them on release 1.3's final database, with no cell added, removed
  or moved, and routes the 40 touched nets incrementally: no overflow, one router violation in the
  first pass and none after the second, no antenna violation (`make p14-layout p14-views`).
- `signoff/altair_bse_1_4.toml` signs it off with the same locked limits, a `[frozen]` table that
  holds ports, pins, pin order, outline, base layers and clock tree to release 1.3's layout with
  only the two used spare flops excepted, and goals written from the plan before the layout ran: no
  cell added, removed or moved, at most 72 nets rerouted and 48.38 mW.
- The lockstep check runs release 1.3's RTL beside release 1.4's RTL and final netlist with bit 37
  of winner words left out; the spare check reads the 9 used spares as used and the rest as tied;
  `views/altair_bse_spares.txt` lists the 2021 spares and ties still free.

On the working tree (run r27, `runs/r27_fix_release_1_4.rst`) `signoff run
signoff/altair_bse_1_4.toml` gave **SIGNOFF PASS** (32 checks with the lock, the frozen base layers,
the goals, three planted faults and the released views). No cell was added, removed or moved; 41
nets were rerouted against a goal of 72; setup slack is +0.474 ns (+0.481 ns before, on the same
path), hold slack +0.059 ns, workload power 47.90 mW against 48.38, IR drop 0.060%, DRC 0 with the
main rules, LVS clean. The bench's new cases fail on release 1.3's RTL and pass on release 1.4's
and on its final netlist.

Release 1.4 is commit `048a66a`. In a fresh clone of it, `make signoff` rebuilt releases 1.0 to 1.3
and signed them off (**SIGNOFF PASS**, 30, 32, 32 and 32 checks, and their own checks 9 of 9, 12 of
12 and 11 of 11), built the fix in metal and signed it off (**SIGNOFF PASS**, 33 checks with the
lock, the frozen base layers, the goals, the planted faults and the released views), and the own
checks on release 1.4 passed 15 of 15, in 111 minutes. Releases 1.1 to 1.3 came out byte for byte as
in run r25's clone. The release run (`signoff run signoff/altair_bse_1_4.toml --release`) then gave
**SIGNOFF PASS** with nothing pending (run r28, `runs/r28_release_1_4.rst`). The abstract, timing
models and free spare list in `views/` are release 1.4's; release 1.3's stay at its commit.

## Release 1.3

Release 1.3 adds spare cells, so that the next fix can change metal and vias alone and keep the
base-layer masks. Function, ports, pins, outline and clock tree are release 1.2's, and so are the
sources. The spares were placed as an ECO on release 1.2's routed layout:

- `flow/spare_plan.py` plans 72 clusters on a 140 um grid over the placed cells, one in every bin
  that holds logic, fences, the ring's crossing and the port buffers included, so that every cell
  lies within 96 um of one. A cluster holds up to three copies of two each of `xor2`, `xnor2`,
  `nand2` and `nor2`, by the logic around it, and one each of `inv`, `a21oi`, `o21ai`, `buf_2`,
  `mux2`, the scan flop and the clock tree's `buf_8`: 1552 spares and 478 tie cells
  (`doc/plan.rst`, Spare cells).
- `flow/spares.tcl` puts each cluster into the free sites nearest its centre, with no legalizer
  and no existing cell moved, ties every input to a tie cell of its cluster, leaves every output
  open and routes the tie nets incrementally without overflow (`make p13-layout p13-views`).
  `views/altair_bse_spares.txt` lists every spare with its master, cluster and place.
- `signoff/altair_bse_1_3.toml` signs it off with the same locked limits, a `[frozen]` table that
  holds ports, pins, pin order, outline, placement and clock tree to release 1.2's layout with only
  the spare flops excepted, and goals written from the plan before the layout ran: 2030 cells
  added, none removed or moved, at most 1151 nets rerouted and 48.36 mW.
- The project's spare check holds every spare to the plan, its inputs tied, its outputs open and
  every cell within reach, and fails on four planted faults. The adequacy analysis maps release
  1.1's cone and slice 0's cone of release 1.2 onto the spare masters alone and binds them to the
  nearest free spares of the layout (`make spare-adequacy`). The scan checks leave the 72 spare
  flops out and count them.
- The timing models now carry sign-off's 5% OCV in their output and clock-tree arcs; every port
  check reads within 1 ps optimistic of the flat layout, where `ring_out` hold read 47 ps
  optimistic before (run r24).

Release 1.3 is commit `19e5b5d`. In a fresh clone of it, `make signoff` rebuilt releases 1.0 to
1.2 and signed them off (**SIGNOFF PASS**, 30, 32 and 32 checks, and their own checks 9 of 9 and 12
of 12), built the spare ECO and signed it off (**SIGNOFF PASS**, 33 checks with the lock, the
frozen layout, the goals, the planted faults and the released views), and the own checks on release
1.3 passed 11 of 11, the spare check, its planted faults and the adequacy analysis among them, in
80 minutes. The release run (`signoff run signoff/altair_bse_1_3.toml --release`) then gave
**SIGNOFF PASS** with nothing pending (run r25, `runs/r25_release_1_3.rst`). Setup slack is +0.481
ns (+0.488 ns before, on the same path), hold slack +0.059 ns, workload power 47.89 mW, IR drop
0.060%, DRC 0 with the main rules, LVS clean. The spare ECO, its two templates and its figures
before and after are in run r23 (`runs/r23_spares_release_1_3.rst`). The abstract, timing models
and spare list in `views/` are release 1.3's.

## Release 1.2

Release 1.2 cuts the block's power at the workload from 76.65 mW to 47.88 mW. Each SRAM now has its
own enable: an accumulator read or write enables only the macros that hold the cell's closing
offset (the low macro for lanes 0 and 1, the high one for 3 and 4, both for lane 2) and none for a
discarded window, while partial accesses, the clear and the dump scan still enable all eight. The
macros make 17.9 accesses per cell in place of 32, and the read and hold registers of the slices
that an accumulator read leaves out keep their clocks gated. Nothing changes at the ports, in the
interface specification or in the reference model (`doc/plan.rst`, Memory enables). The change was
made as a power ECO on release 1.1's routed layout:

- `eco/rtl_1_2.patch` is applied on top of release 1.1's patches to a copy of the sources in
  `build/eco_1_2/src`, which is resynthesized with the same script. The bench is release 1.1's,
  locked.
- The netlist comparison finds 16 changed points, the eight `A_MEN` pins and the enables of the
  eight read and hold clock gates. `flow/eco_cones.py` copies their cones for each slice beside
  them, takes each signal from the nearest point of its existing buffer tree, and plans buffers for
  signals whose trees do not come near and for long new nets: 156 cells in, 3 out, placed with
  every other cell locked, routed incrementally without overflow (`make p12-layout p12-views`).
- `signoff/altair_bse_1_2.toml` signs it off with the same locked limits, a `[frozen]` table that
  holds ports, pins, pin order, outline, placement and clock tree to release 1.1's layout with only
  the 3 removed cells excepted, and goals on the cells added, removed and moved, the nets rerouted
  and the workload power (53.2 mW from an estimate of 52.11 mW). The cell and power goals were set
  before any layout; the allowance for nets that the router pushes aside was set again after the
  first layouts missed it (run r19).
- A lockstep simulation of release 1.1's RTL against release 1.2's RTL and final netlist compares
  every functional output in every cycle, the words of all eight macros at every dump and each
  macro's enables per cell (`make lockstep lockstep-netlist`); it fails on both planted faults
  (`make lockstep-faults`).

Release 1.2 is commit `8b4429d`. In a fresh clone of it, `make signoff` rebuilt releases 1.0 and
1.1 and signed them off (**SIGNOFF PASS**, 30 and 32 checks, and the own checks on release 1.1, 9 of
9), built the power ECO and signed it off (**SIGNOFF PASS**, 33 checks with the lock, the frozen
layout, the ECO's goals including the power goal, the planted faults and the released views), and
the own checks on release 1.2 passed 12 of 12, the lockstep check on the RTL, the final netlist and
the faults among them. The release run (`signoff run signoff/altair_bse_1_2.toml --release`) then
gave **SIGNOFF PASS** with nothing pending (run r21, `runs/r21_release_1_2.rst`). Setup slack is
+0.488 ns (+0.499 ns before), hold slack +0.059 ns, IR drop 0.060%, DRC 0 with the main rules, LVS
clean. The ECO itself, its goals and its figures before and after are in run r20
(`runs/r20_eco_release_1_2.rst`), and run r19 records the first layouts and the one goal set again
after them. Release 1.2's abstract and timing models stay at its commit.

What is signed off: for every release, the RTL against the specification (bench on RTL and
netlists, coverage, mutants), equivalence, crossings, setup and hold in both modes at the slow,
typical and fast corners with extracted parasitics and 5% OCV, electrical rules, placement,
routing, antennas, the grid, workload power and static IR drop, DRC with the kit's main rules and
LVS, the throughput and outline goals; for releases 1.1 to 1.4 also the frozen layout (the base
layers for release 1.4), the ECO's goals, the planted faults and the released views against a
rebuild. The project's own checks cover
the floorplan and scan targets, the keep-out in the abstract and the GDS, global-route overflow,
the clock tree, the timing models against the flat layout, the flow's IR drop, a four-state reset
simulation, a shift through every scan chain, the longest bench runs and the ECO's netlist against
its patched RTL, on each ECO's layout, netlist and patched sources, for releases 1.2 to 1.4 the
lockstep check, for releases 1.3 and 1.4 the spare check, for release 1.3 the spare adequacy
analysis, and for release 1.4 the proof of the mapped cone and the plan's timing.

What is not, or only in part:

- The kit's extra DRC rules are left out of every sign-off run, as the release bar does above
  10,000 cells. The full deck ran on the layouts of releases 1.0 (run r14) and 1.3 (run r26,
  `make drc-full`, 3 hours 4 minutes): every main and extra rule that finished found 0 markers, but
  the two latch-up rules LU.c and LU.c1 did not finish within the check's 180-minute time-out, so
  the check ended in error both times. The same two rules then ran tile by tile with the kit's deck
  (`make drc-latchup`, 63 tiles) and found 0 markers on the layouts of releases 1.0, 1.1 (run r18),
  1.2 (run r22) and 1.3 (run r26). That is the project's own stand-in, not a sign-off pass. The full
  deck has not run on the layouts of releases 1.1 and 1.2.
- The kit's density rules are not run. The block has no metal fill, which the chip adds.
- The sign-off's mutant draw on release 1.2 leaves one survivor, an extra high-macro enable that no
  port or memory word shows; only the lockstep check's enable count catches it, and that check is
  not among the sign-off's benches. A second draw on release 1.1 (`--seed 2`) left four survivors
  that no better test answers yet (`doc/verification.rst`).
- Scan capture is not simulated. `make p12-scan-shift` shifts through every chain of the final
  netlist without cell delays.
- The largest noise sum (every accumulator saturated) runs only on the RTL (`make p12-long-runs`),
  not on the netlists. The sign-off's runs reach noise-sum bits 26 and 27 but not 28 to 31.
- Every figure that rests on an SRAM path uses the kit's SRAM Liberty models, so it is an estimate;
  so are the memories' share of the power, and the power figure leaves glitches out.
- The spares are 8.8% of the placed cells, above the 2 to 5% first expected, because release 1.1's
  cone needs 47 mapped cells within 150 um and ties are a quarter of the count. The adequacy
  analysis applies its 150 um limit beyond the nearest row where a cell's connections centre over
  the SRAMs: two inverters of release 1.2's cone stand 214 and 199 um from that centre, as release
  1.2's own cells do up to 252 um (`doc/plan.rst`).
- Placing the spares moved the wires of 387 neighbour nets, 19 clock leaf nets among them, which
  cost 6 ps of setup and 5.4 ps of clock skew. A metal-only fix will do the same around its pins.
- Release 1.4's mutant draw leaves one survivor in control logic (19 of 20), `u_result.active`
  stuck at 0 in the result stream's busy signal, and the grade's draw leaves the same one. The
  sign-off's own proof did not finish on release 1.4; `make proof-result-active` proves it
  equivalent by k-induction (two-state, on the RTL, with the slices, the energy stage and the ring
  compared at their inputs).
- Release 1.4's bench sets bit 37 mostly in the `backpressure` and `config` runs (2 to 4 times in
  each random run). The grade's bench adds held winner words to the random runs and a directed case
  for a `corr_som` held through a zero-filled dump's scan, whose cycle `doc/interface.rst` now
  states; release 1.4's own sign-off still runs its locked bench.
- The full DRC deck on release 1.4's layout (`make drc-full`, run r29) ended in error on LU.c and
  LU.c1 after 3 hours 4 minutes, as on releases 1.0 and 1.3; every other main and extra rule found 0
  markers. LU.c and LU.c1 tile by tile found 0 markers in 63 tiles (run r29), the own stand-in, not a
  sign-off pass.
- The timing models' clock pin margin (3 to 8 ps) is a bound argued from the pin wire's delay and
  was tried only with a `sg13g2_buf_4` driver (`runs/r24_views_derated_arcs.rst`).
- The block's shapes run up to the keep-out's edges (fill cell N-well 0.145 um away), so the chip
  must keep its own spacing from them (`doc/integration.rst`).
- The hub strip is 112.64 um wide, not the 150 um first planned (`doc/plan.rst`).

## Release 1.1

Release 1.1 changes one rule of the configuration: a taken dump length of zero compares equal to
one, so writing `D = 0` while `D = 1` is in force, or the reverse, no longer clears the memories
and restarts the integration (`doc/interface.rst`). Nothing else at the ports changes. The change
was made as a functional ECO on release 1.0's routed layout, which `make` still rebuilds from the
frozen RTL and scripts:

- `eco/rtl.patch` and `eco/tb.patch` are applied to a copy of the sources in `build/eco/src`, and
  the copy is resynthesized with the same script.
- A register-by-register comparison of the two netlists finds the registers whose next state
  changed (`config_taken` and `previous[8]` of the configuration crossing). Their new fan-in cones
  replace the old ones in a copy of release 1.0's final database: 28 cells out, 36 in, placed with
  every other cell locked, routed incrementally without overflow, filled, and written out with the
  same final report, GDS merge and views (`make eco-layout eco-views`, `flow/eco.tcl`).
- `signoff/altair_bse_eco.toml` signs it off with the same locked limits, a `[frozen]` table that
  holds ports, pins, pin order, outline, placement and clock tree to release 1.0's layout with only
  the 28 removed cells excepted, and goals on the cells added, removed and moved and the nets
  rerouted.

Release 1.1 is commit `bdcaf7d`. In a fresh clone of it, `make signoff` rebuilt release 1.0 and
signed it off (**SIGNOFF PASS**, 30 checks), built the ECO and signed it off (**SIGNOFF PASS**, 33
checks with the lock, the frozen layout, the ECO's goals and the planted fault), and the own checks
on the ECO passed 9 of 9. The release run (`signoff run signoff/altair_bse_eco.toml --release`) then
gave **SIGNOFF PASS** with 33 checks and nothing pending (run r17, `runs/r17_release_1_1.rst`). The
ECO itself, its cones and its figures before and after are in run r16
(`runs/r16_eco_release_1_1.rst`). Release 1.1's abstract and timing models stay at its commit; for the chip they differed from
release 1.0's only in their first lines and one slow-corner arc value (0.08 ps).

## Release 1.0

Release 1.0 is commit `cdec811`, signed off in a fresh clone (run r15, `runs/r15_release_1_0.rst`).
It compared the configuration's fields as written. `make signoff` rebuilds it from the frozen
sources and signs it off with `signoff/altair_bse.toml` before it builds the ECO.

## Targets and results

Figures are those of the 120 MHz block, release 1.5, from run r35 (`runs/r35_fix_1_5_2_1.rst`), the
whole sign-off of its fix, unless another run is named; the 133 MHz grade's are in its release
sections above. Release 1.4's (run r27) are the same to the digit given, release 1.3's (run r23)
too but for setup (+0.481 ns), and release 1.2's (run r20), release 1.1's (run r16) and release
1.0's (runs r13 and r15) are the same but where the table says otherwise. SRAM timing and power rest on the kit's SRAM
Liberty models, so those figures are estimates of the memories' behaviour.

| Target (specification) | Measured | Run |
|---|---|---|
| Compute clock 120 MHz at 1.08 V, 125 C, 5% OCV, setup uncertainty 250 ps | setup slack +0.474 ns (+0.481 ns in release 1.3, +0.488 ns in 1.2, +0.499 ns in 1.0 and 1.1) | r35 |
| Hold, uncertainty 50 ps, slow and fast corners | hold slack +0.059 ns (fast), +0.158 ns (slow) | r35 |
| Ring clock and scan shift at 20 MHz | shift setup +7.313 ns, hold +0.059 ns | r35 |
| A ring update taken whenever `ring_rst_n` follows it | the bench case `ring_reset_update` passes on the RTL and the final netlist (it fails on release 1.4's) | r35 |
| Correlation inputs 3.75 ns outside, west edge | met in `func`; pins on the west edge | r23 |
| Result outputs 3.3 ns outside, south edge | met in `func`; pins on the south edge below the hub | r23 |
| Ring ports 20 ns, west half of the north edge | met; pins on the west half of the north edge | r23 |
| Throughput at most 4.0 cycles per cell | 4.0 | r23 |
| Full scan and clock gating | 3,347 scan flops on 9 chains, 16 clock gates | r10 |
| Outline about 1.3:1 at 46% starting utilization | 2146.08 x 1651.86 um (1.30:1), 45.96% | r09 |
| Outline fixed at RTL freeze, die at most 3,545,100 um2 | 3,545,024 um2 | r23 |
| Keep-out, northeast, 1/5 width x 1/4 height | nothing of ours in the layout or the abstract | r23 |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | nothing above Metal5 but the grid, nothing on TopMetal2 | r23 |
| Static IR drop at most 3% per rail | 0.060% (sign-off, workload) | r35 |
| Workload power (release 1.2: at most 55 mW, goal 53.2 mW set before the run) | 47.90 mW (47.89 mW in release 1.3, 47.88 mW in 1.2, 76.65 mW in 1.1), typical corner | r35 |
| No global-route overflow at any stage | 0 in every global route, the ECOs' incremental ones too | r35 |
| DRC and LVS | 0 markers with the main rules, LVS clean | r35 |
| About 30,000 cells (an estimate; 40,000 planned in the limits) | 19,807 synthesized (20,131 for release 1.5's sources, 20,005 for release 1.1, 19,774 for 1.0), 23,083 placed in release 1.2 and 25,113 with the spares of 1.3, with 20 lanes | r23, r35 |
| Dump lanes, 20 planned | 20 | r01 |
| Release 1.1 ECO: only its own cells change | 36 added, 28 removed, 0 moved, 109 nets rerouted; frozen check passed | r16 |
| Release 1.2 ECO: only its own cells change (goals set before the run) | 156 added, 3 removed, 0 moved, 262 nets rerouted (at most 327); frozen check passed | r20 |
| Release 1.3 spares: no cell moved or removed (goals from the plan, before the run) | 2030 added, 0 removed, 0 moved, 865 nets rerouted (at most 1151), 47.89 mW (at most 48.36); frozen check passed | r23 |
| Release 1.4 fix: metal alone (goals from the plan, before the run) | 0 added, 0 removed, 0 moved, 41 nets rerouted (at most 72), 47.90 mW (at most 48.38); frozen check passed | r27 |
| Release 1.5 fix: metal alone (goals from the plan, before the run) | 0 added, 0 removed, 0 moved, 7 nets rerouted (at most 10), 47.90 mW (at most 48.38); frozen check passed | r35 |
| Timing models no more than a few ps better than the flat layout | at most 1 ps better, 10 ps worse, 70 comparisons (`make p15-compare-views`; 66 in run r23) | r35 |

## RTL freeze and outline

The RTL is frozen at commit `8c5d66c`. The outline is fixed from then on: die 2146.08 x 1651.86 um,
core 2125.92 x 1629.18 um, with the keep-out in its northeast corner. `doc/plan.rst` derives it.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `altair_bse` |
| `tb/`, `tests/cases/` | self-checking testbench, reset and scan benches, workload vectors |
| `model/` | bit-exact reference model in Python |
| `constraints/` | SDC for the `func` and `shift` modes and for the flow; the grade's in `constraints/grade_133/` |
| `flow/` | floorplan, power grid, scan, clock tree, routing and view scripts for OpenROAD-flow-scripts |
| `scripts/` | the project's own checks and the power estimate |
| `verif/` | the lockstep bench of releases 1.2 and 1.3 against 1.1, of 1.4 against 1.3 and of the grade against 1.4, the macro enable counter, and the proof of release 1.4's surviving mutant (`verif/proofs/`) |
| `grade/` | the 133 MHz grade: its bench patch, design files of releases 2.0 and 2.1, release 2.1's fix cut, planted lockstep fault and make includes |
| `tools/` | synthesis script and the commands of the team's tools; see `tools/README.rst` |
| `eco/` | the RTL and bench patches of releases 1.1, 1.2, 1.4 and 1.5 (1.5's serve release 2.1 too), their design files, the fix cones of releases 1.4 and 1.5 and their cuts, the planted faults and the make includes of the five ECOs |
| `signoff/` | sign-off configurations of releases 1.0, 1.1 (`altair_bse_eco.toml`), 1.2 (`altair_bse_1_2.toml`), 1.3 (`altair_bse_1_3.toml`), 1.4 (`altair_bse_1_4.toml`) and the grade (`altair_bse_133.toml`), 1.5 (`altair_bse_1_5.toml`) and 2.1 (`altair_bse_2_1.toml`), the block settings of the 120 MHz releases and of the grade, the ring reset's crossing entry of releases 1.5 and 2.1, the locked limits of each grade and the list of open items (`signoff/pending`) |
| `doc/` | plan, interface specification, design review, verification, integration notes, timing and congestion note, pictures |
| `views/` | release 1.4's abstract, timing models and list of free spares, generated by `make p14-views` |
| `views_133/` | release 2.0's abstract, timing models and spare list, generated by `make g133-views` |
| `views_1_5/`, `views_2_1/` | releases 1.5's and 2.1's abstracts, timing models and lists of free spares, generated by `make p15-views` and `make g21-views` |
| `runs/` | run table (`runs/runs.csv`) and records of the runs that decided something |

## Tools needed

- the `signoff` command, which is the project's sign-off; only its SIGNOFF PASS signs the block off
- OpenROAD-flow-scripts in `$FLOW_HOME` and the IHP SG13G2 kit in `$PDK_ROOT`, and a Python with the
  klayout module in `$PYTHON_EXE` (`.ci/run` takes /opt/orfs/flow, /opt/pdk and /opt/eda/bin/python3
  where these are unset)
- OpenROAD, Verilator, KLayout, Python 3, and Yosys with SymbiYosys and Yices for the proof
- the team's synthesis, place-and-route, simulation and equivalence tools, listed with their
  versions and steps in `tools/README.rst`

## Use

```
make ci          # the test command: model checks; lock and design of releases 1.0 to 1.4; the
                 # grade's bench, coverage and mutants, its lockstep against release 1.4 and long
                 # runs; releases 1.5's and 2.1's benches, coverage and mutants; the proof of
                 # release 1.4's surviving mutant; release 1.0's and the grade's
                 # flow to placement with the floorplan and scan check, equivalence and early
                 # sign-off
make gds views   # release 1.0 from the frozen sources to GDS and its views in build/flow/views
make eco-layout eco-views  # the ECO on release 1.0's layout, and release 1.1's views in build/eco/views
make p12-layout p12-views  # the power ECO on release 1.1's layout, and release 1.2's views
make p12-power-estimate    # release 1.2's power goal from release 1.1's sign-off and the RTL
make lockstep lockstep-netlist lockstep-faults  # release 1.2 against 1.1, and the planted faults
make p13-plan p13-goals    # release 1.3's spare plan and the sign-off goals it gives
make p13-layout p13-views  # the spares on release 1.2's layout, and release 1.3's views
make p13-release-views     # copies release 1.3's abstract, timing models and spare list into views/
make spare-adequacy        # two earlier cones mapped onto the spares and bound to them
make p14-cone p14-plan p14-plan-timing p14-goals  # release 1.4's cone on the spare masters, its
                           # binding, clock and scan plan, the plan's timing and the goals
make p14-layout p14-views  # the fix in metal on release 1.3's layout, and release 1.4's views
make p14-release-views     # copies release 1.4's abstract, timing models and free spares into views/
make t133-place  # the trial: release 1.4's sources synthesized and placed at 7.5 ns
make g133-layout g133-views  # the 133 MHz grade to GDS with its spares, and its views
make g133-release-views      # copies the grade's abstract, timing models and spare list into views_133/
make proof-result-active     # release 1.4's surviving mutant proved equivalent by k-induction
make bench-133 bench-133-fault  # the grade's bench on release 1.4's RTL, and its planted fault
make p15-cone p15-plan p15-plan-timing p15-goals  # release 1.5's cone on the spare masters, its
                           # binding and tie plan, the plan's timing and the goals; g21- for 2.1
make p15-layout p15-views  # the ring reset fix in metal on release 1.4's layout, and release 1.5's views
make g21-layout g21-views  # the same fix on release 2.0's layout, and release 2.1's views
make p15-release-views g21-release-views  # copies them into views_1_5/ and views_2_1/
make signoff     # releases 1.0 to 1.5, 2.0 and 2.1, each with its sign-off, then the own checks of
                 # the ECOs and the grade
make drc-full    # the kit's DRC deck with its extra rules on release 1.4 (over three hours)
make drc-latchup # the latch-up rules LU.c and LU.c1 tile by tile (about 20 minutes)
```

The project's own checks cover what the sign-off command does not measure. Each has a target for
release 1.0 (`check-layout`, ...), and one for each ECO (`eco-check-layout`, `p12-check-layout`,
`p13-check-layout`, `p14-check-layout`, `p15-check-layout`, ...) and for the grade and its fix
(`g133-check-layout`, `g21-check-layout`, ...);
`make signoff` runs those of the ECOs and the grade.

| Target | Check |
|---|---|
| `check-floorplan`, `check-layout` | utilization, keep-out, pin sides, macro orientation, scan chains, layers; the abstract and the GDS against the keep-out and TopMetal2 |
| `check-overflow` | no global-route overflow, in the first route and each incremental one |
| `clock-report` | insertion delay and skew per clock, port registers and SRAMs against the mean |
| `compare-views` | each timing model's port slacks within 0.1 ns of the flat layout's and at most 5 ps better, at every corner |
| `ir` | the flow's own static IR drop at the stated feed points |
| `xcheck` | a four-state simulation in which no control output is unknown after reset |
| `scan-shift` | a shift through every scan chain of the final netlist |
| `long-runs` | bench runs too long for the sign-off's list: every accumulator saturated, the largest noise sum |
| `eco-equivalence`, `p12-equivalence`, `p13-equivalence`, `p14-equivalence`, `p15-equivalence`, `g21-equivalence` | each ECO's final netlist against its patched RTL |
| `lockstep`, `lockstep-netlist`, `lockstep-faults`, `p13-lockstep-netlist` | release 1.2's RTL and the final netlists of releases 1.2 and 1.3 against release 1.1's RTL, cycle by cycle, with macro words and enables; the planted faults |
| `p14-lockstep`, `p14-lockstep-netlist`, `p14-lockstep-unmasked` | release 1.4's RTL and final netlist against release 1.3's RTL, with bit 37 of winner words left out and counted; the same without the mask must fail on that bit alone |
| `p13-check-spares`, `p13-check-spares-faults` | every spare where the plan puts it, inputs tied, outputs open, every cell within reach; four planted faults |
| `p14-check-spares`, `p14-check-spares-faults` | the spares that release 1.4 uses wired as its plan says, the rest as in release 1.3; nine planted faults |
| `p14-cone-fault` | the proof of release 1.4's mapped cone fails on a copy with two inputs swapped |
| `spare-adequacy` | release 1.1's cone and one slice's cone of release 1.2, mapped onto the spare masters, bound to free spares within 150 um |
| `g133-clock-report` | as `clock-report`, and fails when the SRAM clock advance is under 0.85 ns at the slow corner |
| `g133-lockstep`, `g133-lockstep-netlist`, `g133-lockstep-fault` | the grade's RTL and final netlist against release 1.4's RTL, nothing masked; a planted accumulator fault must fail |
| `g133-check-spares`, `g133-check-spares-faults` | the grade's spares as its plan puts them, every cell within reach; the planted faults |
| `bench-133`, `bench-133-fault` | the grade's bench on release 1.4's RTL at 7.5 ns; the planted fault of the held-scan flag must fail in the new parts |
| `p15-ring-reset`, `p15-ring-reset-before`, `g21-ring-reset`, `g21-ring-reset-before` | the bench case `ring_reset_update` on the fixed final netlists must pass, and on releases 1.4's and 2.0's must fail |
| `p15-lockstep-netlist`, `g21-lockstep-netlist`, `p15-lockstep-mutant` | the final netlists of releases 1.5 and 2.1 against release 1.4's RTL, nothing masked; the sign-off draw's surviving mutant must fail on the enables |
| `p15-check-spares`, `p15-check-spares-faults`, `g21-check-spares`, `g21-check-spares-faults`, `p15-cone-fault`, `g21-cone-fault` | the spares that the fixes use wired as their plans say, the rest as before, with planted faults; the cone proof fails on a copy with a nor2 for the nand2 |
| `proof-result-active`, `proof-result-active-fault` | release 1.4 against its surviving mutant by k-induction; two planted faults must fail with a counterexample |

`build/` may be a link to a folder on a cache disk. A stage is redone when the content of its
inputs changes.
