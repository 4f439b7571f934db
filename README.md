# Altair-BSE

Altair-BSE is the bit-synchronization and weak-signal detection engine of a spaceborne GPS L1 C/A
receiver. For each of up to 256 search cells it keeps twenty 20 ms coherent partial sums, one for
each bit-edge offset, squares each window as it closes and accumulates its energy. At each dump it
reports the peak cell and noise floor of every offset and the winning offset and cell. It is a flat
hard macro in IHP SG13G2 at 120 MHz with eight 512x64 SRAMs.

![Routed block](doc/layout.png)

The block is signed off. `make signoff` in a clean checkout of commit `120ac97` rebuilt it to GDS
and gave **SIGNOFF PASS**, and the project's own checks passed on the same layout (run r11). With
the directed bench cases of a second design review added, the whole sign-off passed again on the
same layout (run r12). The one project row left in `signoff/pending`
notes that the locked planned size of 60,000 cells is twice the specification's estimate; nothing
fails under it.

## Targets and results

Figures come from run r10 (`runs/r10_signoff.rst`), the whole sign-off run on commit `b696056`, unless
another run is named. SRAM timing and power rest on the kit's SRAM Liberty models, so those figures
are estimates of the memories' behaviour.

| Target (specification) | Measured | Run |
|---|---|---|
| Compute clock 120 MHz at 1.08 V, 125 C, 5% OCV, setup uncertainty 250 ps | setup slack +0.499 ns | r10 |
| Hold, uncertainty 50 ps, slow and fast corners | hold slack +0.059 ns (fast), +0.159 ns (slow) | r10 |
| Ring clock and scan shift at 20 MHz | shift setup +7.317 ns, hold +0.059 ns | r10 |
| Correlation inputs 3.75 ns outside, west edge | met in `func`; pins on the west edge | r10 |
| Result outputs 3.3 ns outside, south edge | met in `func`; pins on the south edge below the hub | r10 |
| Ring ports 20 ns, west half of the north edge | met; pins on the west half of the north edge | r10 |
| Throughput at most 4.0 cycles per cell | 4.0 | r10 |
| Full scan and clock gating | 3,347 scan flops on 9 chains, 16 clock gates | r10 |
| Outline about 1.3:1 at 46% starting utilization | 2146.08 x 1651.86 um (1.30:1), 45.96% | r09 |
| Keep-out, northeast, 1/5 width x 1/4 height | no cell, wire or strap of ours | r10 |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | nothing above Metal5 but the grid, nothing on TopMetal2 | r10 |
| Static IR drop at most 3% per rail | 0.062% (sign-off, workload), 0.378% (flow, vectorless) | r10 |
| No global-route overflow at any stage | 0 in every global route | r10 |
| DRC and LVS | 0 markers, clean | r10 |
| About 30,000 cells (an estimate) | 19,774 synthesized, 22,922 placed, with 20 lanes | r10 |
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
| `doc/` | plan, interface specification, design review, integration notes |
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
make signoff     # everything to GDS, the sign-off command, then the project's own checks
```

The project's own checks cover what the sign-off command does not measure:

| Target | Check |
|---|---|
| `check-floorplan`, `check-layout` | utilization, keep-out, pin sides, macro orientation, scan chains, layers |
| `check-overflow` | no global-route overflow, in the first route and each incremental one |
| `clock-report` | insertion delay and skew per clock, port registers and SRAMs against the mean |
| `ir` | the flow's own static IR drop at the stated feed points |
| `xcheck` | a four-state simulation in which no control output is unknown after reset |
| `scan-shift` | a shift through every scan chain of the final netlist |
| `long-runs` | bench runs too long for the sign-off's list: every accumulator saturated, the largest noise sum |

`build/` may be a link to a folder on a cache disk. A stage is redone when the content of its
inputs changes.
