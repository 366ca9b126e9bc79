# Sarpsborg-RMU

Sarpsborg-RMU is the graph-based region-merging unit of a robot vision SoC, built on IHP SG13G2 for 103 MHz.
It takes 32 x 16-pixel RGB888 tiles on a 32-bit AXI4-Stream, smooths them, weighs the edges between neighbouring pixels, and segments each tile in one of four identical slices (a hardened partition placed four times) by sorting the edges and merging regions with a union-find engine.
Labels leave behind a tile header on a second AXI4-Stream, on its own clock, through an asynchronous FIFO.

![routed top, run r23](runs/img/top_routed_r23.png)

## Release 1.0

Release 1.0 is the tag `v1.0`. It is **not signed off**: `signoff run` gives SIGNOFF FAIL at both levels. Its failures are in the table below with run r12's figures; `signoff/pending` now holds those of run r24 that the flow has not mended since.
Its figures come from run r12, one `make signoff` in a clean clone whose flow inputs are those of commit 5127228 (`runs/r12_release.rst`, which also says how the clone moved from 1003afc through 8bcbace to 5127228 before the top's flow began, and why `make signoff` was invoked twice in it).
The release commit adds only the run's records, `runs/signoff.csv` as the run wrote it, `signoff/pending` and the documents to 5127228.

| level | what fails at release 1.0 (figures in `signoff/pending`) |
|---|---|
| rmu_slice | setup -0.774 ns at slow on 48 endpoints, the union-find table into the node banks (three attempts missed it); slew 2.518 ns against 2.507 ns on one net and 66.1 fF against 64 fF on one SRAM output. Everything else passes, the die-area goal included |
| rmu | setup -0.120 ns at slow on 9 ISP stream inputs, behind hold delay cells of the ECO rounds; 314.6 fF against 300 fF on one hold delay cell; mutants 25 of 30 (26 needed); levels (the slice is not signed off). Hold, clocks (port skew and clock slew, both open in r10), IR drop, antenna, lvs and the die-area goal pass |
| own checks | flat core_clk skew 1.479 ns at slow and 0.907 ns at fast against 0.7 ns (flat setup is the slice's -0.774 ns, flat hold +0.008 ns); clock segments below Metal4, 66 on 35 slice clock nets and 853 at the top; the top Liberty model off flat timing by up to 0.37 ns on inputs and 1.29 ns on early clock insertion. The floorplan script passes at both levels, the scan shift simulation passes on all 20 chains, and the abstract check passes |

### Current build

Run r24 is one `make signoff` from a fresh clone at commit 2d531b2 (`runs/r24_release.rst`). Its flow inputs are those of run r23, its routed databases have r23's checksums, and the picture above, of r23, shows them. It is not tagged.

- `signoff run` gives SIGNOFF PASS for `rmu_slice` and for `rmu`, the die-area goals included.
- **The top is not signed off**, because its mutant count holds only through sign-off's analysis (`signoff/pending`). The bench catches 25 of the 30 mutants first drawn at the top. Sign-off reaches 26 of 30 because its analysis sets mutant 8 aside (a RAM's read enable while the macro is disabled) and draws others in its place. A run in which that analysis stays undecided within its limit gives SIGNOFF FAIL at the top on the same sources. No stimulus at the ports that the interface note allows shows any of the five survivors (`runs/r24_release.rst`).
- In the slice, too, the bench catches 25 of the first 30 mutants, and sign-off's 27 of 30 rests on its analysis setting mutants 10 and 17 aside (a sort bank's enable and a clock gate's test pin, both seen only in scan mode), as it has in every run so far.
- `signoff run --release` passes at both levels on the same build (29 checks on the slice, 30 on the top, `record` among them).
- The scan check's own test on planted faults (`make scan-bad`) fails on this build: its swapped-ends fault gives a netlist with two drivers on one scan output, which the simulator refuses (`runs/r24_release.rst`). The other checks of bad inputs pass.
- Flat timing across the top and the four slices passes, with core_clk skew 0.470 ns at slow and 0.301 ns at fast.
- Both abstracts carry the kit's antenna figures on every signal pin (gate area, diffusion area on the highest metal of the pin's net inside, partial metal and cut areas), and the antenna check of each abstract passes. The top is routed and repaired against the slice abstract's figures, and puts a diode beside each of its 100 gates on a slice output that the slice drives through Metal5. The stricter antenna deck on the merged top GDS finds no marker.
- Sign-off's antenna check is OpenROAD's check_antennas, which takes a pin's diffusion on every layer and reads no partial area. The deck stands beside it for the nets that this misses.
- The manufacturability script finds clock segments below Metal4, 14 in the slice and 54 at the top (`signoff/pending`), so the build as a whole is not signed off.

The manufacturability script, the floorplan script, flat timing, the scan shift simulation, the hand-off views' checks, the antenna check of the abstracts and the antenna deck are the project's own scripts and stand beside the sign-off command, which traces neither scan chains nor timing across the levels.

## RTL freeze

The RTL was frozen at commit 0cd8334. One change followed, at d775b2d: the FIFO read side sets its header flag after every flush (design review row S5, found by the bench's reset sweeps and reviewed).

## Targets and results

Figures of run r24 (`make signoff` from a fresh clone at 2d531b2): `signoff run --record` at both levels (rows in `runs/signoff.csv`) and the project's scripts on the same databases.

| target | limit | measured | run |
|---|---|---|---|
| tile_cycles, workload | 8,500 or fewer | 8,007 | r24, bench |
| bench runs | all pass | 16 of 16 (top), 15 of 15 (slice) | r24 |
| RTL coverage, lines and branches | 90% | top 99.6% and 99.0%, slice 99.4% and 99.0% | r24 |
| mutants caught | 26 of 30, 14 of 20 in control | top 26 of 30 and 19 of 20 with mutant 8 set aside by sign-off, **25 of the first 30 drawn (miss, `signoff/pending`)**; slice 27 of 30 and 17 of 20 with mutants 10 and 17 set aside | r24 |
| slice setup slack, slow | 0 | +0.011 ns | r24 |
| slice hold slack, fast | 0 | +0.046 ns | r24 |
| slice electrical (slew, capacitance) | Liberty and SDC limits | pass | r24 |
| top setup slack, func, slow | 0 | +0.112 ns | r24 |
| top hold slack, func and shift, fast | 0 | +0.042 ns | r24 |
| top electrical | Liberty and SDC limits | pass | r24 |
| flat skew within core_clk, top and all slices | 0.7 ns | 0.470 ns slow, 0.301 ns fast | r24, `make flat-timing` |
| flat setup and hold, func and shift | 0 | setup +0.024 ns, hold +0.042 ns | r24, `make flat-timing` |
| clock pin slew, typical | 150 ps | slice 120.1 ps, top 57.4 ps | r24 |
| port-register skew, core_clk | 0.5 ns | top 0.202 ns slow, 0.174 ns typical, 0.152 ns fast; slice 0.150 ns slow | r24 |
| static IR drop, slice | 2.0% | 0.29% | r24 |
| static IR drop, top grid | 1.0% | 0.80% | r24 |
| die area, slice | 1,785,000 um2 | 1,776,109 um2 (1,482.24 x 1,198.26) | r24 |
| die area, top | 10,900,000 um2 | 10,742,607 um2 (6,131.52 x 1,752.03) | r24 |
| slice utilization | 52% | 51.7% (51.663%) | r24, floorplan script |
| channels between slices, row ends | 30 um, 50 um | 28.8 um, 48.48 um | r24, floorplan script |
| outline | 3.5:1 | 3.4997:1 | r24, floorplan script |
| scan chains | 4 a level, balanced within 2% | slice 4 x 971, top 4 x 1,108; shift simulation passes on all 20 chains | r24 |
| manufacturability script, routed | no violation | **slice 14 clock segments below Metal4, top 54 (miss, `signoff/pending`)**; no padding or reserved-track fault | r24 |
| hand-off views | abstract and model checks pass | both pass; model within 4.5 ps of flat timing at slow, typical and fast | r24, `make views` |
| antenna figures in both abstracts | every signal pin | slice 85 pins (5 inputs reach no gate), top 116 pins | r24, `make slice-views`, `make views` |
| antennas, merged top GDS, kit's deck made stricter | no marker | 0 | r24, `make antenna-deck` |
The derivation of the outline is in `doc/spec/floorplan.rst` and `doc/spec/top_floorplan.rst`. The run record `runs/r24_release.rst` gives this run's sign-off lines and the reasons for the mutants that survive; `runs/r19_release.rst` gives the flow's slack at each stage against sign-off's. `runs/runs.rst` lists every run.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers, `slice/` the segmentation slice, `top/` the top |
| `tb/` | the self-checking top testbench |
| `model/` | Python reference model, slice cycle model, case generator, Murphi models |
| `tests/` | model tests, engine-level test, four-state check, bench cases (`tests/cases/`, generated by `model/gen_cases.py` and `tests/engine/gen_engine.py`), scan shift simulation (`tests/scan/`), engine equivalence against an earlier revision (`tests/equiv/`) |
| `flow/` | constraints by level and mode, OpenROAD-flow-scripts settings and Tcl hooks, the ECO stage, the project's own checks, flat timing (`flow/flat/`) |
| `signoff/` | sign-off configurations and the pending list |
| `doc/` | specification (`spec.rst`), interface, integration notes (`integration.rst`), design review |
| `runs/` | run table (`runs.rst`), run records and `signoff.csv`, the figures that the sign-off command compares against; `runs/trials/` the scripts of trials that are not in the flow, which run on r20's databases at bbc7c39 |

## Tools

The project needs the tools of this machine's `chip` image: Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts, Verilator, Icarus Verilog, KLayout, ImageMagick's `convert` for run pictures, the IHP SG13G2 kit in `$PDK_ROOT`, and the `signoff` command, which is the project's sign-off.
`make model` also needs Debian's `rumur`.
`.ci/run` installs `jq` and `pytest` where they are missing.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, engine-level test, four-state check, `signoff run --only` with lock, design and bench, with coverage and with mutants at both levels (three runs side by side; the whole took 19 min 14 s on a clean clone of 2d531b2, beside a flow run), the slice flow through global placement with its CI gate and floorplan check, the outline check of the settings, and `signoff run --early` on each level |
| `make signoff` | both levels from a clean checkout to GDS (slice views one corner a session), `signoff run --record` on the slice beside the top's flow and then on the top, the manufacturability script, the floorplan script and the scan shift simulation on both routed databases, the hand-off views and the antenna deck on the merged top GDS beside the top's sign-off, and flat timing across the levels (2 h 27 min in run r24 at 8 threads, 1 h for the slice to its views) |
| `make slice-final`, `make slice-views`, `make top-final` | a level to GDS in `build/`, or the slice's LEF and Liberty views |
| `make scan-slice`, `make scan-top`, `make scan-bad` | scan shift simulation of a level's routed database, and its check on planted faults |
| `make flat-timing`, `make flat-timing-bad` | flat timing from both levels' sign-off outputs, and its check on bad inputs |
| `make views` | the hand-off views from the routed databases into `build/views/`: merged top GDS, top LEF abstract, Liberty model at three corners, netlists, SPEF and mode SDCs, with the abstract and model checks |
| `make antenna-deck`, `make antenna-deck-bad` | the kit's KLayout antenna deck, made stricter, on the merged top GDS (about 25 minutes at 4 threads), and its report reader on bad reports |
| `make antenna-check-bad` | the antenna check of the abstracts on a copy of the slice abstract with one gate area taken out |
| `make slice-floorplan-check`, `make top-floorplan-check`, `make outline-check` | the floorplan script on a level's database, and CI's check of the outline settings |
| `make model` | the Murphi models of the union-find engine (outside CI) |
| `tests/equiv/run.sh REVISION` | combinational equivalence of the slice's union-find engine against the RTL of an earlier revision, by Yosys (outside CI, about 3 minutes) |

`build/` should be a link to a folder under `/var/cache`, made by hand.
Every stage depends on a stamp of its inputs' content, so a stage is redone only when the content of its scripts, settings or sources changes.
