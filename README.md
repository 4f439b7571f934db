# Altair-BSE

Altair-BSE is the bit-synchronization and weak-signal detection engine of a spaceborne GPS L1 C/A
receiver. For each of up to 256 search cells it keeps twenty 20 ms coherent partial sums, one for
each bit-edge offset, squares each window as it closes and accumulates its energy. At each dump it
reports the peak cell and noise floor of every offset and the winning offset and cell. It is a flat
hard macro in IHP SG13G2 at 120 MHz with eight 512x64 SRAMs.

![Placed block](doc/layout.png)

The design is **not signed off**. Open items are listed in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Compute clock | 8.333 ns (120 MHz), slow corner, 5% OCV | placed setup WNS +0.484 ns, TNS 0 (ideal clocks) | r03 |
| Throughput | at most 4.0 cycles per cell | 4.0 cycles per cell | bench `workload`, r03 |
| Cells | about 30,000 (planned) | 18,332 synthesized with `LANES` = 20 | r03 |
| Dump lanes | 20 planned, 5 to 20 accepted | 20 | r01 |
| Outline | about 1.3:1 at 46% starting utilization | die 2138.88 x 1648.08 um, 45.91% | r03 |
| Keep-out | northeast, 1/5 width x 1/4 height | empty of cells, pins and straps | r03 |
| Static IR drop | at most 3% per rail | not yet measured | |
| Global-route overflow | none at any stage | not yet routed | |

Figures name the run in `runs/` that produced them.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `altair_bse` |
| `tb/`, `tests/cases/` | self-checking testbench and its vectors |
| `model/` | bit-exact reference model in Python |
| `constraints/` | SDC for the `func` and `shift` modes and for the flow |
| `flow/` | floorplan, power grid, scan and placement scripts for OpenROAD-flow-scripts |
| `tools/` | synthesis script and the tool commands; see `tools/README.rst` |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | plan, interface specification, design review, integration notes |
| `runs/` | run table and records of the runs that decided something |

## Tools needed

- the `signoff` command (sign-off; only its SIGNOFF PASS signs the block off)
- OpenROAD-flow-scripts in `$FLOW_HOME` with the IHP SG13G2 kit in `$PDK_ROOT`
- OpenROAD, Verilator, KLayout, Python 3
- the team's synthesis, layout, simulation and equivalence tools listed in `tools/README.rst`

## Use

```
make ci            # the test command: lock, design and bench checks, flow to placement, checks
make place         # synthesis, floorplan, grid, scan flops and placement into build/flow
make picture       # picture of the placed block
```

`build/` may be a link to a folder on a cache disk. Every stage is redone when the content of its
inputs changes.
