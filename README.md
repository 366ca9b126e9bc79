# Sarpsborg-RMU

Sarpsborg-RMU is the graph-based region-merging unit of a robot vision SoC, built on IHP SG13G2 for 103 MHz.
It takes 32 x 16-pixel RGB888 tiles on a 32-bit AXI4-Stream, smooths them, weighs the edges between neighbouring pixels, and segments each tile in one of four identical slices (a hardened partition placed four times) by sorting the edges and merging regions with a union-find engine.
Labels leave behind a tile header on a second AXI4-Stream, on its own clock, through an asynchronous FIFO.

![routed top, run r10](runs/img/top_routed_r10.png)

The design is **not signed off**. Run r10 built both levels on the specification's outline (slice 1,482.24 x 1,198.26 um, top 6,131.52 x 1,752.03 um with 28.8 um channels) and ran the full `signoff run --record` at each level. Every failure is listed in `signoff/pending` with its cause and summarized below.

| level | checks that fail, with figures in `signoff/pending` |
|---|---|
| rmu_slice | setup -0.925 ns at slow on 57 endpoints, the union-find table into the node banks, missed by three attempts; everything else passes, the die-area goal included |
| rmu | clock pin slew 409 ps at typical on 2 pins and port-register skew 0.909 ns at slow on 1 register, both on a register-tree trunk of 2 mm into the south strip, on which the tree builder hung a flop; mutants 25 of 30 (26 needed); levels (the slice is not signed off). Setup, hold, IR drop, SRAM loads, antenna, drc, lvs and the die-area goal pass |
| own checks | flat skew 1.573 ns slow and 0.979 ns fast against 0.7 ns; clock segments below Metal4 on 17 slice and about 100 top clock nets; the top Liberty model off flat timing by up to 0.35 ns (no derate inside the block). The floorplan script passes at both levels, and the scan shift simulation passes on all 20 chains |

The manufacturability script, the floorplan script, flat timing, the scan shift simulation and the hand-off views' checks are the project's own scripts and stand beside the sign-off command, which traces neither scan chains nor timing across the levels.
Release 1.0 has not been made. The design is not signed off, and the first full `make signoff` from a clean checkout (run r11, at f6a6908 and ccc4c27, which differ only in the target's `--record`) did not finish: the slice's first ECO round spent almost three hours in detailed routing on 8 to 12 Metal2 spacing faults against `VDD` that rerouting the signal nets did not clear, and the run was stopped before either level reached `signoff run`. The figures below are therefore still those of run r10, which was built stage by stage. Run r11's own figures up to routing (slice setup -0.940 ns routed and extracted, against -1.931 ns in r10) and a partial `signoff run --only clocks,slack` on a trial top built from pre-ECO slice views (slack passes, worst clock slew 157 ps, core_clk port-register skew 0.694 ns at slow) are in `runs/r11_signoff_attempt.rst`.

## RTL freeze

The RTL was frozen at commit 0cd8334. One change followed, at d775b2d: the FIFO read side sets its header flag after every flush (design review row S5, found by the bench's reset sweeps and reviewed).

## Targets and results

Figures of run r10: `signoff run --record` at both levels (rows in `runs/signoff.csv`), the slice's on the files of commit 335adc2 and the top's on those of 47434dd, and the project's scripts on the same databases.

| target | limit | measured | run |
|---|---|---|---|
| tile_cycles, workload | 8,500 or fewer | 8,007 | r10, bench |
| bench runs | all pass | 16 of 16 (top), 15 of 15 (slice) | r10 |
| RTL coverage, lines and branches | 90% | top 99.6% and 99.0%, slice 99.4% and 99.0% | r10 |
| mutants caught | 26 of 30, 14 of 20 in control | top 25 of 30 and 19 of 20; slice 27 of 30 and 17 of 20 | r10 |
| slice setup slack, slow | 0 | -0.925 ns, 57 endpoints | r10 |
| slice hold slack, fast | 0 | +0.045 ns | r10 |
| top setup slack, func, slow | 0 | +0.069 ns | r10 |
| top hold slack, func and shift, fast | 0 | +0.002 ns | r10 |
| flat skew within core_clk, top and all slices | 0.7 ns | 1.573 ns slow, 0.979 ns fast | r10, `make flat-timing` |
| clock pin slew, typical | 150 ps | slice 105 ps, top 409 ps on 2 pins | r10 |
| static IR drop, slice | 2.0% | 0.28% | r10 |
| static IR drop, top grid | 1.0% | 0.89% | r10 |
| die area, slice | 1,785,000 um2 | 1,776,109 um2 (1,482.24 x 1,198.26) | r10 |
| die area, top | 10,900,000 um2 | 10,742,607 um2 (6,131.52 x 1,752.03) | r10 |
| slice utilization | 52% | 51.5% | r10, floorplan script |
| channels between slices, row ends | 30 um, 50 um | 28.8 um, 48.48 um | r10, floorplan script |
| outline | 3.5:1 | 3.4997:1 | r10, floorplan script |
| scan chains | 4 a level, balanced within 2% | slice 4 x 971, top 1,107 to 1,108; shift simulation passes on all 20 chains | r10 |
| manufacturability script, routed | no violation | clock segments below Metal4: 25 (slice), 514 (top); no reserved-track or padding miss | r10 |
| hand-off views | abstract and model checks pass | abstract check passes; model check fails (0.35 ns) | r10, `make views` |

The derivation of the outline is in `doc/spec/floorplan.rst` and `doc/spec/top_floorplan.rst`, and the run record `runs/r10_outline_closure.rst` gives the flow's slack at each stage against sign-off's.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers, `slice/` the segmentation slice, `top/` the top |
| `tb/` | the self-checking top testbench |
| `model/` | Python reference model, slice cycle model, case generator, Murphi models |
| `tests/` | model tests, engine-level test, four-state check, bench cases (`tests/cases/`, generated by `model/gen_cases.py` and `tests/engine/gen_engine.py`), scan shift simulation (`tests/scan/`) |
| `flow/` | constraints by level and mode, OpenROAD-flow-scripts settings and Tcl hooks, the ECO stage, the project's own checks, flat timing (`flow/flat/`) |
| `signoff/` | sign-off configurations and the pending list |
| `doc/` | specification (`spec.rst`), interface, integration notes (`integration.rst`), design review |
| `runs/` | run table (`runs.rst`), run records and `signoff.csv`, the figures that the sign-off command compares against |

## Tools

The project needs the tools of this machine's `chip` image: Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts, Verilator, Icarus Verilog, KLayout, ImageMagick's `convert` for run pictures, the IHP SG13G2 kit in `$PDK_ROOT`, and the `signoff` command, which is the project's sign-off.
`make model` also needs Debian's `rumur`.
`.ci/run` installs `jq` and `pytest` where they are missing.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, engine-level test, four-state check, `signoff run --only lock,design,bench` at both levels, mutants at the top, the slice flow through global placement with its CI gate and floorplan check, the outline check of the settings, and `signoff run --early` on each level |
| `make signoff` | both levels from a clean checkout to GDS (slice views one corner a session), `signoff run --record` on the slice beside the top's flow and then on the top, the manufacturability script, the floorplan script and the scan shift simulation on both routed databases, the hand-off views beside the top's sign-off, and flat timing across the levels (about four hours at 8 threads, estimated from the stage times of run r10) |
| `make slice-final`, `make slice-views`, `make top-final` | a level to GDS in `build/`, or the slice's LEF and Liberty views |
| `make scan-slice`, `make scan-top`, `make scan-bad` | scan shift simulation of a level's routed database, and its check on planted faults |
| `make flat-timing`, `make flat-timing-bad` | flat timing from both levels' sign-off outputs, and its check on bad inputs |
| `make views` | the hand-off views from the routed databases into `build/views/`: merged top GDS, top LEF abstract, Liberty model at three corners, netlists, SPEF and mode SDCs, with the abstract and model checks |
| `make slice-floorplan-check`, `make top-floorplan-check`, `make outline-check` | the floorplan script on a level's database, and CI's check of the outline settings |
| `make model` | the Murphi models of the union-find engine (outside CI) |

`build/` should be a link to a folder under `/var/cache`, made by hand.
Every stage depends on a stamp of its inputs' content, so a stage is redone only when the content of its scripts, settings or sources changes.
