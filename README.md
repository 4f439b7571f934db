# Altair-BSE

Altair-BSE is the bit-synchronization and weak-signal detection engine of a spaceborne GPS L1 C/A
receiver. For each of up to 256 search cells it keeps twenty 20 ms coherent partial sums, one for
each bit-edge offset, squares each window as it closes and accumulates its energy. At each dump it
reports the peak cell and noise floor of every offset and the winning offset and cell. It is a flat
hard macro in IHP SG13G2 at 120 MHz with eight 512x64 SRAMs.

![Routed block](doc/layout.png)

## Release 1.0

Release 1.0 is commit `cdec811`. In a fresh clone of it, `make signoff` rebuilt the block from the
RTL to GDS and its views and gave **SIGNOFF PASS**, the release run (`signoff run
signoff/altair_bse.toml --release`) gave **SIGNOFF PASS** with 31 checks and nothing pending, and
the project's own checks passed, 8 of 8 (run r15, `runs/r15_release_1_0.rst`). The released
abstract and timing models are in `views/`; `doc/integration.rst` lists every view.

What is signed off: the RTL against the specification (bench on RTL and netlists, coverage,
mutants), equivalence, crossings, setup and hold in both modes at the slow, typical and fast
corners with extracted parasitics and 5% OCV, electrical rules, placement, routing, antennas, the
grid and static IR drop, DRC with the kit's main rules and LVS, the throughput and outline goals, and
the released views against a rebuild. The project's own checks cover the floorplan and scan
targets, the keep-out in the abstract and the GDS, global-route overflow, the clock tree, the timing
models against the flat layout, the flow's IR drop, a four-state reset simulation, a shift through
every scan chain and the longest bench runs.

What is not, or only in part:

- The kit's extra DRC rules are left out of every sign-off run, as the release bar does above
  10,000 cells. The full deck last ran on the layout of commit `cdec811` (run r14, `make drc-full`,
  3 hours 6 minutes): every main and extra rule that finished found 0 markers, but the two latch-up
  rules LU.c and LU.c1 did not finish within the check's 180-minute time-out, so the check ended in
  error. The same two rules then ran tile by tile with the kit's deck
  (`make drc-latchup`, 63 tiles) and found 0 markers. That is the project's own stand-in, not a
  sign-off pass.
- The kit's density rules are not run. The block has no metal fill, which the chip adds.
- One mutant survives: `u_config_sync.copied_after_reset` stuck at 0. It has no effect at the
  ports, since the copy it guards equals the reset values.
- Scan capture is not simulated. `make scan-shift` shifts through every chain of the final netlist
  without cell delays.
- The largest noise sum (every accumulator saturated) runs only on the RTL (`make long-runs`), not
  on the netlists, since it is too long for the sign-off's list of bench runs.
- Writing `D = 0` while `D = 1` is in force restarts the integration as specified, but no bench run
  does it.
- Every figure that rests on an SRAM path uses the kit's SRAM Liberty models, so it is an estimate.
- The timing models read outputs on `clk` up to 54 ps pessimistic and `ring_out` up to 47 ps
  optimistic against the flat layout (`doc/timing.rst`).
- The block's shapes run up to the keep-out's edges (fill cell N-well 0.145 um away), so the chip
  must keep its own spacing from them (`doc/integration.rst`).
- The hub strip is 112.64 um wide, not the 150 um first planned (`doc/plan.rst`).

## Targets and results

Figures come from run r13 (`runs/r13_views_per_corner.rst`), the whole sign-off on commit
`06a8515`, unless another run is named. The release run r15 gave the same figures. SRAM timing and power rest on the kit's SRAM Liberty
models, so those figures are estimates of the memories' behaviour.

| Target (specification) | Measured | Run |
|---|---|---|
| Compute clock 120 MHz at 1.08 V, 125 C, 5% OCV, setup uncertainty 250 ps | setup slack +0.499 ns | r13 |
| Hold, uncertainty 50 ps, slow and fast corners | hold slack +0.059 ns (fast), +0.159 ns (slow) | r13 |
| Ring clock and scan shift at 20 MHz | shift setup +7.317 ns, hold +0.059 ns | r13 |
| Correlation inputs 3.75 ns outside, west edge | met in `func`; pins on the west edge | r13 |
| Result outputs 3.3 ns outside, south edge | met in `func`; pins on the south edge below the hub | r13 |
| Ring ports 20 ns, west half of the north edge | met; pins on the west half of the north edge | r13 |
| Throughput at most 4.0 cycles per cell | 4.0 | r13 |
| Full scan and clock gating | 3,347 scan flops on 9 chains, 16 clock gates | r10 |
| Outline about 1.3:1 at 46% starting utilization | 2146.08 x 1651.86 um (1.30:1), 45.96% | r09 |
| Outline fixed at RTL freeze, die at most 3,545,100 um2 | 3,545,024 um2 | r13 |
| Keep-out, northeast, 1/5 width x 1/4 height | nothing of ours in the layout or the abstract | r13 |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | nothing above Metal5 but the grid, nothing on TopMetal2 | r13 |
| Static IR drop at most 3% per rail | 0.062% (sign-off, workload), 0.378% (flow, vectorless) | r13 |
| No global-route overflow at any stage | 0 in every global route | r13 |
| DRC and LVS | 0 markers with the main rules, LVS clean | r13 |
| About 30,000 cells (an estimate; 40,000 planned in the limits) | 19,774 synthesized, 22,922 placed, with 20 lanes | r13 |
| Dump lanes, 20 planned | 20 | r01 |

## RTL freeze and outline

The RTL is frozen at commit `8c5d66c`. The outline is fixed from then on: die 2146.08 x 1651.86 um,
core 2125.92 x 1629.18 um, with the keep-out in its northeast corner. `doc/plan.rst` derives it.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `altair_bse` |
| `tb/`, `tests/cases/` | self-checking testbench, reset and scan benches, workload vectors |
| `model/` | bit-exact reference model in Python |
| `constraints/` | SDC for the `func` and `shift` modes and for the flow |
| `flow/` | floorplan, power grid, scan, clock tree, routing and view scripts for OpenROAD-flow-scripts |
| `scripts/` | the project's own checks |
| `tools/` | synthesis script and the commands of the team's tools; see `tools/README.rst` |
| `signoff/` | sign-off configuration, locked limits and the list of open items (`signoff/pending`) |
| `doc/` | plan, interface specification, design review, verification, integration notes, timing and congestion note |
| `views/` | the released abstract and timing models, generated by `make views` |
| `runs/` | run table (`runs/runs.csv`) and records of the runs that decided something |

## Tools needed

- the `signoff` command, which is the project's sign-off; only its SIGNOFF PASS signs the block off
- OpenROAD-flow-scripts in `$FLOW_HOME` and the IHP SG13G2 kit in `$PDK_ROOT`
- OpenROAD, Verilator, KLayout and Python 3
- the team's synthesis, place-and-route, simulation and equivalence tools, listed with their
  versions and steps in `tools/README.rst`

## Use

```
make ci          # the test command: model checks; lock, design, bench, coverage and mutants;
                 # long bench runs; flow to placement; floorplan and scan check; equivalence;
                 # early sign-off of the constraints
make gds views   # the block to GDS and its hand-off views in build/flow/views
make release-views  # copies the abstract and timing models into views/ for a release
make signoff     # everything to GDS, the sign-off command, then the project's own checks
make drc-full    # the kit's DRC deck with its extra rules (over three hours)
make drc-latchup # the latch-up rules LU.c and LU.c1 tile by tile (about 20 minutes)
```

The project's own checks cover what the sign-off command does not measure:

| Target | Check |
|---|---|
| `check-floorplan`, `check-layout` | utilization, keep-out, pin sides, macro orientation, scan chains, layers; the abstract and the GDS against the keep-out and TopMetal2 |
| `check-overflow` | no global-route overflow, in the first route and each incremental one |
| `clock-report` | insertion delay and skew per clock, port registers and SRAMs against the mean |
| `compare-views` | each timing model's port slacks within 0.1 ns of the flat layout's, at every corner |
| `ir` | the flow's own static IR drop at the stated feed points |
| `xcheck` | a four-state simulation in which no control output is unknown after reset |
| `scan-shift` | a shift through every scan chain of the final netlist |
| `long-runs` | bench runs too long for the sign-off's list: every accumulator saturated, the largest noise sum |

`build/` may be a link to a folder on a cache disk. A stage is redone when the content of its
inputs changes.
