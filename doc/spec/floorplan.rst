Slice floorplan
===============

The segmentation slice (``rmu_slice``) is a hardened block with four SRAMs on two edges and the logic between them.
The sort banks sit on the north edge, either side of the tile-stream pins, and the node banks on the south edge, either side of the label pins, with the union-find engine above them.
Signals route on Metal1 to Metal5, the grid uses Metal1, Metal5 and TopMetal1, and one Metal5 track in five is kept free for the ISP's memory bus.

Size
----

The first floorplan estimate (1,160 x 923 um) assumed 0.30 mm2 of standard cells. The first synthesis of the slice RTL is far larger, so we size the slice from it.

.. list-table::
   :header-rows: 1

   * - item
     - um2
     - source
   * - standard cells after the scan swap
     - 569,800
     - floorplan stage, ABC buffers removed, 4,218 flops as sg13g2_sdfrbpq_1
   * - clock tree and repair, 20% of the cells
     - 114,000
     - as seen on IHP blocks of this kind
   * - four SRAMs
     - 258,300
     - 2 x 236.80 x 336.46 and 2 x 416.64 x 118.78
   * - total
     - 942,100
     -
   * - core at 52% utilization
     - 1,811,700
     - utilization counts cells and macros over the core, fill excluded

The first routed slice (run r06) held 888,600 um2 of cells and SRAMs in a core of 1,841,600 um2 (48.3%).
At 52% that is a core of 1,708,800 um2. We keep the width of r06 (1,482.24 um, which sets the pin rows and the top's slice pitch) and take the height in whole rows with two rows to spare.
The first route of run r10 then held 894,400 um2 after global routing, 1.1% more than r06 at that stage, because repair with the fitted wire capacitance (``flow/common/layer_rc.tcl``) buffers more. Within the same die, the core therefore reaches 4.8 um from the east and west edges and 7.56 um from the north edge.

.. list-table::
   :header-rows: 1

   * - item
     - value (um)
   * - die
     - 1,482.24 x 1,198.26 (1,776,100 um2, goal at most 1,785,000)
   * - core
     - x 4.80 to 1,477.44, y 11.34 to 1,190.70 (312 rows, 1,736,800 um2)
   * - utilization after global routing (run r10)
     - 51.5%

The top's height then follows from its width (top floorplan note), and the north strip keeps the 402.2 um that global routing needed.

The slice has 35,100 cells without the ABC buffers, more than twice the planned 15,000, and the histogram alone is about 30% of the logic.
A smaller RTL shrinks the slice by the same rule, and the top must follow the slice size.

Macros and pins
---------------

The macros are found by master, not by instance name, and placed flush with the core edge on the row and site grid.

.. list-table::
   :header-rows: 1

   * - macro
     - place
     - orientation
   * - RM_IHPSG13_1P_1024x16_c2_bm_bist (two sort banks)
     - north edge, either side of a 120 um channel at the middle
     - R0, pins facing south
   * - RM_IHPSG13_1P_256x32_c2_bm_bist (two node banks)
     - south edge, either side of a 200 um channel at the middle
     - MX, pins facing north

The node banks first stood in the south corners. Their write word then came from the union-find table in the middle of the slice over up to 730 um, and that path missed setup by 0.299 ns at sign-off in run r06, with 160 fF of wire on its last gate. Either side of a 200 um channel, no write-data pin of a node bank lies more than about 520 um from the middle, and the channel keeps the label pins and their 77 um row clear.

Rows stop 10 um short of every macro. In front of each macro's pin edge a 20 um band is held to 40% density, which leaves room for the hold buffers that the SRAM inputs need (about 0.9 ns of hold on the address at the slow corner).

Pins are on Metal4 at a 1.92 um pitch, centred on their edge, in this order.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - north
     - ``core_rst_n``, ``test_mode``, ``scan_en``, ``scan_in[3:0]``, ``t_valid``, ``t_type``, then ``core_clk`` at the middle of the edge, then ``t_data``, ``t_credit``, ``t_done``
   * - south
     - ``l_request``, ``l_credit``, ``l_valid``, ``l_data``, ``l_last``, ``scan_out[3:0]``

Every signal pin of the abstract carries the antenna figures of the kit's rules, taken from the routed slice (``flow/views/antenna.tcl``): the gate area of the cells that its net reaches, the diffusion area of its driver or diodes, and the net's metal and cut area in the slice on each layer. The diffusion is given on the highest metal of the net in the slice, because a driver that reaches its pin through Metal5 protects the top's wire only once Metal5 is made. 25 of the 41 outputs are driven that way.
The top's antenna repair and its check_antennas read the gate and diffusion areas, but OpenROAD takes a pin's diffusion on every layer and reads no partial area (top floorplan note, Antennas).

Reserved tracks
---------------

Metal5 tracks lie every 0.42 um from the die origin, and track k of the top die is reserved where k mod 5 = 0.
The slice's die origin sits at y = 151.2 um of the top die, 360 tracks up, so the reserved tracks of the slice are those at y = 2.1 m um in its own coordinates.
The floorplan puts a Metal5 routing blockage, as wide as a minimum wire (0.2 um), on every reserved track across the whole die.
In the abstract these blockages are what the top and the ISP's bus see.

A Metal5 shape keeps the Metal5 spacing of the technology to a minimum wire on a reserved track: 0.21 um, or 0.24 um where the shape is at least 0.39 um wide and runs more than 1 um along the track.
The manufacturability check holds every wire, via pad, strap and pin to this rule.

Rows are 3.78 um (nine tracks) and the reserved period is 2.1 um (five tracks), so the Metal1 rails take all five phases against the reserved tracks.
The row grid starts 0.21 um (half a track) above a reserved track, which puts the rail centres at 0.21, 0.63, 1.05, 1.47 and 1.89 um past the nearest reserved track below.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch (um)
   * - Metal1
     - rails on every row boundary
     - 0.44
     - 3.78
   * - Metal5
     - horizontal straps over each SRAM, centred between two reserved tracks, crossing its Metal4 pins ``VDD!``, ``VDDARRAY!`` and ``VSS!``
     - 1.3
     - 8.4 (VDD and VSS alternate every 4.2)
   * - TopMetal1
     - vertical straps over the whole core, the block's supply pins
     - 2.2
     - 37.8 (VDD and VSS alternate every 18.9)

Each rail meets a TopMetal1 strap through a stack of single cuts from Via1 to TopVia1.
Its Metal5 pad is 0.62 x 0.62 um, short enough for the 0.21 um spacing, so it clears a reserved track when its centre is at least 0.62 um away.
That holds for the rails at 0.63, 1.05 and 1.47 um, three in five.
The stacks on the other two rails are removed after pdngen, and each of those rails is joined to the rail of its net two rows away by a Metal2 jumper 0.2 um wide, 0.6 um beside the stack column under the same TopMetal1 strap (VDD to the west, VSS to the east), with a Via1 at each end.
The script stops if a rail has no such neighbour within four rows.

The SRAM straps connect to the SRAM pins by Via4 and to the TopMetal1 straps by TopVia1.
The reserved-track blockages are added after pdngen, because with the blockages in place pdngen built no rail stack at all.

The slice's share of the static drop is 2.0% of the supply. It is estimated on the placed design with the straps fed over the TopMetal1 pins, an activity of 0.2 and the slow corner, so the figure is an estimate until the workload gives the activity.
On the first placement of the slice RTL the worst drop was 0.44% on VDD and 1.09% on VSS, both grids connected by check_power_grid.

Clock
-----

``core_clk`` enters at the middle of the north edge. The tree is built by the flow with clusters of at most 8 sinks, because the Liberty fanout limit of 8 binds clock nets too.
Clock nets route on Metal4 and Metal5 only. The global router gets ``set_routing_layers -clock Metal4-Metal5`` at the floorplan and again in the routing session.
Its guides still reach down to Metal1 over the whole routing tile of each pin, and the detailed router then runs pin access on Metal2 and Metal3 across that tile.
After global routing, the guides below Metal4 of every clock net above the leaf buffers are therefore cut back to the cells that the net connects.
Where the global router gave such a net Metal4 guides alone, Metal5 guides are added over the same tiles, because its horizontal runs otherwise leave the guides on Metal3.
The manufacturability check judges the routed clock nets above the leaf buffers. A net that drives a buffer, an inverter, a clock gate or a partition may have segments below Metal4 only inside the cells it connects.
The tree builder gives the upper nets of each tree a rule of double spacing, and their Metal1 pin vias then stand closer than that to the neighbouring cells' pins. The detailed router accepts them while it routes but marks them each time it reads the routed database again, as every ECO round does, and reroutes those nets on Metal2 and Metal3. One router pass on run r15's databases before ECO round 3 marked 496 violations at the top, and 278 in the slice by 60% of the pass, and none at either level with the rule taken off, so the rule is taken off ahead of global routing (``flow/common/pre_global_route.tcl``) and the clock nets route at the default width and spacing. Run r16, the first so routed, had 34 clock segments below Metal4 in the slice and 147 at the top, against 82 and 468 in run r15.

Most of the segments left in run r16 were hops of 1 to 14 um between two tree cells of one net that stood close without abutting, usually in neighbouring rows, and the detailed router joined them on Metal2 and Metal3 outside both cells.
Before global routing, every pair of tree cells on a net above the leaf buffers whose pins lie within 20 um is therefore set side by side in one row, or one over the other with each pin inside the other cell (``flow/common/clock_abutment.tcl``).
A pair is set on free sites where it can be, and otherwise over movable cells that legalization then moves aside while the clock cells stay locked.
Sites under the supply grid's Metal2 jumpers are left alone, since the legalizer fails a cell there (DPL-0010).
Pairs are taken from the root down, nearest first, and a cell that has been set is not moved again, so a second round takes only the pairs that the first could not set.
On trials from run r16's databases the slice had 26 segments after detailed routing against r16's 58, and the top 32 after its last ECO round against 102 with the balance chains alone and 147 in r16. Run r17, the first with the pass, had 14 in the slice and 54 at the top, 28 of those in the FIFO's word clock trees in the south strip.

The tree builder would give the SRAMs a macro tree of their own and clock them early. Their clock pins are therefore taken off before the tree is built and then joined to the nearest leaf net below the same clock net that has fewer than eight sinks, so each SRAM is clocked with its capture flops.

Port budgets count from the mean clock arrival of the slice's registers, so the SDC is read again once the tree is built, before timing repair.

Scan
----

Every flop is synthesized as sg13g2_dfrbpq_1 and swapped to sg13g2_sdfrbpq_1 before the power grid is built.
``SCE`` joins ``scan_en``, and ``SCD`` loops back to the flop's own ``Q`` until the chains are stitched after global placement.

The stitch splits the scan flops into four bands of equal count from west to east.
Each band is walked from north to south in strips of four rows, alternating direction, from ``scan_in[c]`` to ``scan_out[c]``, which replaces the tie cell that held ``scan_out[c]`` low.
Chain lengths differ by one flop at most, within the 2% limit. A flop that is the first stage of a synchronizer never ends a chain (the slice has none).
Every cell with five or more signal pins, the scan flop included, keeps one free site on each side.

Port budget
-----------

Every slice port is a flop on both sides, so a boundary path is a flop and a wire in each level.
The path from a top register to a slice register, or back, has the period less the setup uncertainty.
The delays at the slice ports count from the mean clock arrival of the slice's registers, and the register on the top's side may be clocked up to 0.7 ns away from that mean (the skew allowed within core_clk), so the skew is charged to the outside part.
The rest is split evenly between the two levels.

.. list-table::
   :header-rows: 1

   * - item
     - ns
   * - period
     - 9.708
   * - setup uncertainty
     - 0.292
   * - skew allowed within core_clk, top to slice
     - 0.700
   * - left for the two sides
     - 8.716
   * - each side's share
     - 4.358
   * - input and output delay outside the slice (share plus skew)
     - 5.058
   * - minimum input and output delay
     - 0

The functional SDC of the slice sets 5.058 ns on every boundary port, and the slice's sign-off configuration requires at least that much outside in func.
An outside part of 2.0 ns, a stage flop and a short wire, would leave the slice 7.4 ns that the top can't give up.
On the routed top of run r09 at the slow corner, ``core_rst_n`` reaches the slice pins about 4.2 ns after the slice registers' mean clock arrival, because it comes straight from the top's reset synchronizer over up to 2.4 mm, and ``l_credit`` from its stage flop about 2.1 ns after it (top timed with the slice's Liberty view, the registers' mean taken midway between the view's shortest and longest clock tree path).

The budget splits each boundary path between two sign-off runs: the slice is timed against the delays above, and the top against the slice's Liberty view, which stands in for the inside of the path.
Flat timing (``flow/flat``, ``make flat-timing``) links the routed netlists of the top and all four slices with their extracted parasitics and times every boundary path in full, from the top register to the slice register and back, for setup and hold, together with the skew within core_clk over both levels.
With a minimum delay of 0 the slice's own run keeps no hold margin outside, so hold across the boundary rests on flat timing.

Ports are driven by sg13g2_buf_4 and loaded with 20 fF.
The functional SDC holds ``scan_en`` and ``test_mode`` low, and the shift SDC holds them high at 40 ns with 16 ns outside on every port.
The flow's SDC leaves both free, with no delay outside, so that shift paths get hold repair. Both are static in functional use and have 24 ns in shift.

Flow
----

The flow is OpenROAD-flow-scripts with the project's hooks, run from the top Makefile into ``build/rmu_slice``.

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``make slice-synth``, ``slice-floorplan``, ``slice-place``, ``slice-cts``, ``slice-route``, ``slice-final``
     - each stage's database, run again when its own scripts or an earlier stage change
   * - ``make slice-ci``
     - the slice through global placement, then the CI gate and the floorplan check
   * - ``make slice-gate``, ``slice-floorplan-check``, ``slice-manufacturability``, ``slice-timing``, ``slice-ir``
     - one check on ``CHECK_STAGE`` (default ``3_place``)
   * - ``make slice-views``
     - the abstract and one Liberty view for each of slow, typical and fast, each written in a session of its own, in ``build/rmu_slice/out``, and the antenna check of the abstract

Cells with five or more signal pins keep one free site on each side for pin access. The detailed placement optimizer ignores that padding (in run r10 it moved one cell into a neighbour's padding, which stopped the stage's placement check), so every call of it is followed by a legalization with the padding (``flow/common/padding.tcl``). Without the optimizer, the table-to-bank paths of run r10 missed setup at global routing by 0.920 ns; with it, the same paths of run r11 missed by 0.398 ns.

After routing, ECO rounds repair the routed database against parasitics extracted from its own wires (``flow/common/eco.tcl``), and route again only the nets of the cells that they change.
Each round reads the parasitics before the constraints, as sign-off does, because the SDC takes each port's reference register from the clock arrivals when it is read.
A flow session loads the slow and the fast corner together, where sign-off loads one a run, so the flow adds to each port delay the difference between the reference register that it finds and the one that sign-off takes at the slow corner (setup) or the fast one (hold) (``flow/common/port_offsets.tcl`` through ``flow/sdc/port_budget.tcl``; sign-off adds nothing).
With extracted parasitics the setup repair can resize but not buffer, so in the first round, after the repair, each net on the worst path of an endpoint that still fails, driven by a cell below drive strength 8 over more than 150 um (half perimeter of its pins), gets an sg13g2_buf_8 halfway to its loads (``flow/common/repeaters.tcl``), which the second round then times on its extracted wires.
The path from the union-find table into the node bank's address had two such nets in run r12, each about 0.85 ns at slow. The span was 300 um up to run r17, whose failing paths held weak gates that drove one load 210 to 260 um away at 0.33 to 0.58 ns; from its routed slice, the rounds with 150 um ended at -0.131 ns against -0.183 ns (trial recorded with run r17).
On run r12's final slice database, two such rounds took setup at slow from -0.768 to -0.179 ns by the flow's extraction (trial on that database, recorded with run r13).
The second round also reroutes the clock nets on Metal4 and Metal5, which moves the clock arrivals after its repair, so a third round repairs against the rerouted clock. On run r12's routed slice the second round ended at -0.640 ns, and a third round, which resized 10 cells and found no long wire to buffer, at -0.201 ns (hold +0.047 ns), by the flow's extraction (trial recorded with run r14).
A last round (``5_7_electrical``) only buffers the nets that the third round's extraction shows over a slew or capacitance limit. It reads them from the report of the worst pins, because with ``-violators`` the report left out an SRAM output of run r17 at 64.5 fF against 64 fF that sign-off then failed.
A net whose driver breaks a limit gets a buffer beside the driver, and a load pin over its slew limit gets a buffer beside the pin, outside the halo for a macro pin.
In run r14 three buffers beside the driver left 1.6 mm of routed wire in front of an SRAM data pin (0.912 ns against 0.595 ns at slow). On that database a buffer at the pin gave 0.084 ns, and the round routed two nets again (trial recorded with run r15).
While the antenna repair places its diodes, the supply's Metal2 shapes and the site on each side of every pin-dense cell are blocked, because the repair ignores the padding.

The CI gate fails on an unconstrained endpoint, an SDC query that matches nothing, an illegal macro or an unconnected supply.
The floorplan check holds the design and the settings to this note: utilization, keep-outs, pin edges, macro orientation, reserved-track blockages, routing layers and the scan chains.

Status
------

Run r12, the release run (``make signoff`` from a clean checkout), took the slice on this outline through routing, two ECO rounds, views and ``signoff run --record``; run r10 did the same stage by stage.

.. list-table::
   :header-rows: 1

   * - check
     - run r10
     - run r12
   * - floorplan check on the final database
     - pass: utilization 51.5%, die area 1,776,109 um2 against 1,785,000
     - pass: utilization 51.6%, die area 1,776,109 um2 against 1,785,000, every macro, pin, reserved track and scan chain item
   * - setup at the slow corner, sign-off
     - -0.925 ns on 57 of 7,921 endpoints
     - -0.774 ns on 48 of 7,921 endpoints, the table's forward match into the node bank's address and write word
   * - hold, sign-off
     - +0.045 ns at fast
     - +0.047 ns at fast
   * - static IR drop (limit 2.0%)
     - 0.28%
     - 0.28%
   * - electrical
     - pass
     - fail: slew 2.518 ns against 2.507 ns on one net, 66.1 fF against 64 fF on one SRAM output
   * - antenna, drc, lvs, clocks
     - pass
     - pass
   * - manufacturability check
     - 25 clock segments below Metal4 on 17 nets (at most 11.2 um)
     - 66 clock segments below Metal4 on 35 nets (at most 19.4 um); reserved tracks and padding clean
   * - scan shift simulation
     - 4 chains of 971 flops, pass
     - 4 chains of 971 flops, pass

The misses are listed in ``signoff/pending`` with their causes, and the run records ``runs/r10_outline_closure.rst`` and ``runs/r12_release.rst`` give the flow's slack at each stage against sign-off's.
