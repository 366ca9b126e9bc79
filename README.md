# Sarpsborg-RMU

Sarpsborg-RMU is the graph-based region-merging unit of a robot vision SoC, built on IHP SG13G2 for 103 MHz.
It takes 32 x 16-pixel RGB888 tiles on a 32-bit AXI4-Stream, smooths them, weighs the edges between neighbouring pixels, and segments each tile in one of four identical slices (a hardened partition placed four times) by sorting the edges and merging regions with a union-find engine.
Labels leave behind a tile header on a second AXI4-Stream, on its own clock, through an asynchronous FIFO.

![placed top](runs/img/top_placed.png)

The design is **not signed off**. The state of each level is in the table below and in `signoff/pending`.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| tile_cycles, workload | 8,500 or fewer | not yet measured on the RTL | |
| placed WNS, slice, slow corner | -0.49 ns or better | not yet run | |
| placed WNS, top, slow corner | -0.49 ns or better | not yet run | |
| slice utilization | 52% | not yet run | |
| outline | 3.5:1 | not yet run | |
| static IR drop | 2.0% slice, 1.0% top | not yet run | |

Each figure names the run record under `runs/` that made it.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers, `slice/` the segmentation slice, `top/` the top |
| `tb/` | the self-checking top testbench |
| `model/` | Python reference model, slice cycle model, case generator, Murphi models |
| `tests/` | model tests, engine-level test, four-state check, bench cases (`tests/cases/`, generated) |
| `flow/` | constraints by level and mode, OpenROAD-flow-scripts settings and Tcl hooks, own checks |
| `signoff/` | sign-off configurations and the pending list |
| `doc/` | specification, interface, design review |
| `runs/` | run table and run records |

## Tools

The project needs the tools of this machine's `chip` image: Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts, Verilator, Icarus Verilog, KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, and the `signoff` command, which is the project's sign-off.
`make model` also needs Debian's `rumur`.
`.ci/run` installs `jq` and `pytest` where they are missing.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, engine-level test, four-state check, `signoff run --only lock,design,bench` at both levels, the slice flow through global placement with its floorplan check, and `signoff run --early` on each level |
| `make model` | the Murphi models of the union-find engine (outside CI) |
| `make slice-place`, `make top-place` | a level through placement into `build/` |
| `make signoff` | every level from a clean checkout to GDS, then the `signoff` command and the project's own scripts |

`build/` should be a link to a folder under `/var/cache`, made by hand.
