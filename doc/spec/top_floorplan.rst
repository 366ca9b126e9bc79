Top floorplan
=============

The top (``rmu``) holds the four hardened slices in one row, the input side in a north strip along the ISP's edge and the output side in a south strip along the accelerator's edge.
Every signal between the top and a slice passes one register stage, which sits at the slice's pins.
Signals route on Metal1 to Metal5, the grid uses TopMetal1 and TopMetal2, and one Metal5 track in five is kept free for the ISP's memory bus, as in the slice.

Outline
-------

The outline follows the slice's abstract, so a new slice size moves the top with it.
For a slice of w x h um the top is built as follows.

- The slices sit at x = 58.08 + (w + 28.8) i, y = 151.2 um, west to east in name order. The channels are 28.8 um (60 Metal2 tracks) and the row ends 48.48 um from the core edges, within the specification's 30 and 50 um.
- The die is 2 x 9.6 + 2 x 48.48 + 4w + 3 x 28.8 um wide and a 3.5th of that tall, rounded up to 0.21 um. The south strip is 151.2 um (eight periods of 18.9 um, so the slice row keeps the phase of rows and reserved tracks) and the north strip takes the rest, which must be at least the 402.2 um that global routing needed (run r07). The settings stop with an error otherwise.
- The core starts at x = 9.6 um and ends 9.6 um inside the east die edge. Rows start at y = 2.31 um, half a track past a reserved track.

.. list-table:: Outline for the slice of 1,482.24 x 1,198.26 um
   :header-rows: 1

   * - item
     - value (um)
   * - die
     - 6,131.52 x 1,752.03 (3.50:1), 10,742,600 um2 (goal at most 10,900,000)
   * - slice row
     - y 151.2 to 1,349.46, channels 28.8, row ends 48.48
   * - core
     - x 9.60 to 6,121.92
   * - north strip
     - 402.57, from y 1,349.46

The strips and the channels were set by the global router. With the planned 56.7 um south strip and 20.16 um channels (run r06) the collector, the FIFO and their clock tree did not fit in the south strip, the legalizer moved 1,335 cells up to 1.5 mm into the north strip after the clock tree, and global routing did not converge. Each later step removed one congested region (run r07):

.. list-table::
   :header-rows: 1

   * - step
     - congestion left after global routing
   * - south strip 113.4 um, anchors at a third of their rows
     - band under the tile SRAMs and the middle of the south strip
   * - south strip 151.2 um
     - band under the west SRAM, which stood over slice 1's pins
   * - SRAMs 3,000 um apart, 80.16 um channels
     - 7 nets straight over the slices (clock tree, repair and scan nets)
   * - such nets buffered at a channel
     - 245 overflows in the 44.6 um band under the SRAMs, at the channel entrances
   * - north strip 402.2 um (band 63.5 um), 93.12 um channels
     - none

Run r07 widened the channels to 93.12 um together with the north strip. Only the strip removed overflow there: the nets that cross the slice row are buffered at the nearest channel (``pre_global_route.tcl``), and a channel carries about ten of them on Metal2 and Metal4, so the channels went back to 28.8 um.

Rows stop 48.48 um short of a slice across (which removes them from the channels and from the row ends) and 2 um above and below it.

Macros and pins
---------------

The two tile SRAMs (RM_IHPSG13_1P_1024x32) are found by master and placed R0, pins facing south, flush with the north core edge, either side of a 3,000 um gap around the middle of the die where the s_axis pins are.
The input side after the scan swap is about 320,000 um2 of cells, which at the placement density of 0.6 needs about 1,450 um of the north strip's rows.
With a gap of 1,800 um the placer spread the preprocessor's line buffers west of the west SRAM, and their nets crowded the band under it. At 3,000 um the input side stays between the SRAMs, and the register stages of the two inner slices stand clear of the SRAMs' pin bands.
Rows stop 10 um short of each SRAM, and in front of its pins a 20 um band is held to 40% density for the hold buffers that the SRAM inputs need.
A 63.5 um band between the slice row and the SRAMs carries the dispatch lanes east and west.

Pins are on Metal4 at a 1.92 um pitch.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - north, middle
     - ``core_rst_n``, ``test_mode``, ``scan_en``, ``scan_in[3:0]``, ``s_axis_*``, with ``core_clk`` at the centre
   * - south, middle
     - ``acc_rst_n``, ``m_axis_*``, ``scan_out[3:0]``, with ``acc_clk`` at the centre
   * - north, above each slice
     - the ``scan_in`` ports of its chains, straight above the slice's own ``scan_in`` pins
   * - south, below each slice
     - the ``scan_out`` ports of its chains, straight below the slice's own ``scan_out`` pins

Placement
---------

Each register stage is placed by script in front of the slice pins that it serves, five rows deep and in pin order: the flops of a north-edge pin above the slice, those of a south-edge pin below it.
The stage flops are found by connection (a flop alone on a net with a slice pin), not by name.
Left to the global placer, a stage flop could go anywhere along its two-millimetre route, since its wire length is the same everywhere on it.

The global placer starts every cell at the die centre, which lies in the slice row nearer the north strip.
In our first runs it left the FIFO's read side and a third of its words in the north strip, 1.2 mm from their pins, and the acc_clk paths missed by 2 ns.
The flops of the collector, the output FIFO and the acc_clk reset synchronizer are therefore set out in the south strip before global placement.
They cover a third of the rows that they span.
At two thirds the logic that the placer keeps beside them filled the middle of the strip to 80%, and the clock tree and hold buffers then found no room there (run r06).
The FIFO words, the collector's write data and the m_axis data register go by bit, from bit 0 in the west to bit 32 in the east, so that the 16 words of one bit sit with their write data, their read multiplexer and its capture flop.
The other flops of these units sit in the middle, next to the m_axis pins.
Stage flops and these anchors are fixed only for global placement, and the resizer and the legalizer may move them afterwards.

Global placement still ends with a few hundred cells in the slice row, over the slices and in the channels, where there are no rows.
Left there, they were buffered in place by design repair and then sent by the legalizer to the nearer strip, up to 650 um away and often to the far side of their own logic.
Each of these cells is therefore moved, before repair, to the strip that holds most of its connections, and the design is legalized at once, so that design repair sees the wires that are kept.

Every cell with five or more signal pins keeps one free site on each side (pin-access rule).
Design repair buffers wires to 60% of Liberty's 2.5 ns slew limit, because a stage at the limit costs about 2 ns on the top's millimetre-long wires.
After the first timing repair, strings of four or more rebuffer cells are removed as at the slice. That and the repair's own buffer removal can leave long wires unbuffered, so design repair runs again, and the last timing repair keeps its buffers.
Without that, slews of 3.4 ns were left on the FIFO's read multiplexers and the worst slack was -4.5 ns.
Repair still puts buffers along a wire that crosses the slice row, and the legalizer moves them into the strips, which leaves the 1.3 mm between the strips on one driver.
Design and timing repair therefore run once more after detailed placement, on legal positions, and the cells that they add are legalized.

The slices block Metal1 to Metal5, so a net with pins in both strips must pass through a channel or a margin beside the slice row.
The global router searches only near a net's bounding box, so a net whose pins all lie above and below one slice was routed straight over it.
Before global routing, each such net therefore gets a buffer for its far-side loads at the near end of the closest channel (``flow/top/pre_global_route.tcl``). In run r07 these were 35 nets: clock tree and repair buffers, hold buffers and scan hops.

Scan
----

The top's own 4,431 flops form chains 0 to 3 of 1,107 or 1,108 flops (run r08).
The core_clk flops are split into bands from west to east and each band is walked from north to south in strips of four rows.
The 105 acc_clk flops form the tail of chain 3 behind a lockup latch (``scan_lockup``, sg13g2_dllrq_1).
The latch is clocked by the last core_clk flop's clock on ``GATE_N``, so it opens while that clock is low, and its ``RESET_B`` is tied high.
No chain ends on the first stage of a synchronizer.
Chains 4 to 19 are the slices' chains, wired port to port in the RTL.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch (um)
   * - Metal1
     - rails on every row boundary in the strips
     - 0.44
     - 3.78
   * - TopMetal1
     - vertical straps in the strips, 16 pairs a slice pitch, the first 10 um inside each slice outline, so none falls in a channel
     - 2.2
     - 73.77 for the current abstract, VDD and VSS half a pitch apart
   * - TopMetal1
     - one VDD and one VSS strap in the middle of each channel, over the full height
     - 2.2
     - one pair a channel, 6.6 apart
   * - TopMetal2
     - horizontal stripes over the whole die, centred midway between two reserved tracks; the supply pins
     - 4.0
     - 25.2, VDD and VSS 12.6 apart

The slices' supply pins are their TopMetal1 straps, which TopMetal2 joins by TopVia2.
The tile SRAMs' Metal4 pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) are joined from TopMetal2 by stacks of one cut row per layer. With the stripe centre midway between two reserved tracks, the stack's Metal5 pad (0.62 um high) keeps 0.22 um to both.
The topmost VDD stripe runs off the top of the SRAMs' pins, and its 72 short stacks there are removed, because pdngen centres them off the midline.

The slices' TopMetal1 pins end inside their outlines, so without the channel straps the grid falls into three pieces per net (south strip, slice row, north strip). Each channel pair joins the three.

Rails meet the TopMetal1 straps as in the slice: stacks of single cuts, of which those on the two rail phases that come too close to a reserved track are removed, and each of those rails is joined to the rail of its net two rows away by a Metal2 jumper.
The reserved-track blockages are added after pdngen.

The strips' TopMetal1 straps stop at the slice halo, short of the rail of each net nearest the slice row, so that rail has no stack of its own.
In run r08 the first VSS rail of the north strip was fed only through its cells and the channels, and the sign-off ir check found 1.82% of drop on it.
Each such rail is now joined at every stack column to the next rail of its net further into the strip by a Metal2 jumper beside the column (``flow/top/edge_jumpers.tcl``, 134 jumpers in run r09). Its effect on the drop has not been measured by sign-off yet.

The top grid's share of the static drop is 1.0% of the supply.

Clock
-----

``core_clk`` enters at the middle of the north edge and ``acc_clk`` at the middle of the south edge.
The plan for core_clk is a trunk east and west on Metal5 in the band between the slice row and the SRAMs, which drops on Metal4 to each slice's clock pin at the middle of its north edge, with the top's own tree below it.
Clock nets above the leaf buffers route on Metal4 and Metal5 only.
The slice's insertion delay comes from its Liberty view (``max_clock_tree_path``), and the top's own flops must be clocked that much later than the slice pins, so that skew within core_clk stays within 0.7 ns over the top and the slices.

The tree builder reads that insertion delay and delays the top's register tree to match it (a register tree 20 levels deep in run r08).
The tile SRAMs' clock pins are taken off before the tree and hung afterwards on the nearest leaf with room.
In run r08 that search also found the slices' macro tree, so both SRAMs were clocked 1.4 ns early at the fast corner and the flat skew within core_clk was 3.0 ns at slow, against 0.7 ns.
At the top the search now keeps to leaf nets of the register tree with no slice among their sinks (``flow/top/post_cts.tcl``).

The tree builder can leave a flop on a net that also drives clock buffers. In run r10 it hung ``u_collector.write_data[0]`` on a trunk of 2 mm into the south strip, where the flop saw 409 ps of clock slew at typical.
After the tree, every register clock pin on such a net gets a ``sg13g2_buf_4`` of its own beside it (``flow/top/post_cts.tcl``), and a buffer whose output drives nothing (the tree builder's dummy load) does not count as a branch.
The tree builder also reaches the south strip by about a dozen core_clk nets that cross the slice row, each from a buffer just north of it.
The channel buffering gives each of them a ``sg13g2_buf_16`` at both mouths of its channel, so that the south leaf buffers are driven over a short wire and not at the end of the channel's 1.2 mm.

On run r12 the flat skew within core_clk was 1.479 ns at slow, and the cause lay in the tree builder's topology.
It moves the buffers of its H-tree out of the slices, and it left the eight buffers of the register tree's east branch 1.5 mm west of the root.
That branch then came back east over one 2.2 mm wire, so the east half of the top's registers (the stage registers of slices 2 and 3 among them) was clocked 0.5 ns after the west half at placement and 0.85 ns after it once routed.
The channel buffers, added only before global routing, put another 0.3 ns on the south strip that the tree builder never saw.
After the tree, ``flow/top/post_cts.tcl`` therefore:

- sets every chain of single-load tree buffers out evenly from its driver towards the centre of its last buffer's loads, except chains that cross the slice row;
- buffers the clock nets that cross the slice row at a channel (``flow/top/channels.tcl``), which global routing's hook repeats for nets made later;
- balances the core_clk tree from the top down: each buffer or clock gate whose latest sink arrives 0.1 ns or more before the tree's latest sink gets ``sg13g2_buf_8`` in series ahead of it, about 0.1 ns each, where a slice counts as its clock pin plus the insertion delay of its slow view.
- sets each chain of those balance buffers in one row, abutting each other and the cell that they delay, on free sites beside it, else in the row above or below, else over movable cells that legalization then moves aside, so that the hops between them lie inside the cells they join and need no clock wire below Metal4. On a trial of run r15's top (with the clock spacing rule taken off, as since 09e9b03), 42 of the 69 chains were set so, and the routed top had 83 clock segments below Metal4 against 104, 20 of them on balance nets against 39; on run r16's placed top, 29 of 76 chains were set so, and the routed top had 102 segments against r16's 147 (``runs/r16_release.rst``). The top's rows are split at the macros, and a chain's row was at first looked up by its height alone, which found the wrong piece of most rows. Looked up by position, 71 of the 76 chains on r16's placed top are set in one row.

Before global routing, the clock cells that stand close on each net above the leaf buffers are set side by side, at both levels (slice floorplan, section Clock). Metal5 is nearly full over the FIFO's word clock trees in the south strip, and with those cells set closer one GCell there kept one track of overflow after the stock 30 rip-up iterations of global routing, and none after 33, so the top's global route may take up to 100.

On a copy of r12's placed top this put the top's register arrivals within 0.25 ns of each other at global route (1.30 ns in r12), with the slices' registers about 0.6 ns of spread in all, at the cost of 109 buffers and about 0.4 ns more mean insertion (trial recorded with run r14).

Where Metal3 and Metal5 are full, global routing can send a clock net far round the crowded tiles.
After global routing, and after the incremental global route of each ECO round, a clock net above the leaf buffers whose guides cover more than twice its pins' half perimeter plus 200 um gets straight guides in their place: a Metal5 trunk three GCells high along the middle row of its pins, a Metal4 branch down each pin's column and the via stack over each pin, within which the detailed router routes it (``straighten_clock_detours`` in ``flow/common/clock_nets.tcl``, at both levels).
Straight guides that would cross a slice or an SRAM are not made, and the flow warns (FLW-0919) with the net's name.
The channel buffering bounds no distance: on run r23's tree a far channel buffer's leaf buffers lie up to 813 um from it (Manhattan, placed), and what keeps their wire short is the bound on the route above.

Port registers are held within 0.5 ns of the mean clock arrival over all registers of their clock, the figure that the port budgets count from.
On run r11's trial top two groups missed it at slow: the stream's input registers, on shallow leaves up to 0.67 ns ahead of the mean, and the ends of top chains 0 to 2, which the chain walk leaves in the south strip up to 0.69 ns after it (in func a chain's last flop is a port register, since ``scan_out`` keeps the stream's budget).
Both are mended on the routed tree, in the top's last ECO round, ahead of its hold repair (``flow/top/clock_eco.tcl``, run by ``flow/top/eco3.tcl``), from the second round's extracted arrivals:

- a chain end more than 0.35 ns from the mean changes places in its chain with the flop within 600 um of its ``scan_out`` buffer whose clock is nearest the mean, if that gains 0.15 ns; a first synchronizer stage, a flop that drives one, and the flop just ahead of the end are never taken, and chain lengths stay as they are;
- a leaf that clocks a port register more than 0.35 ns ahead of the mean gets ``sg13g2_buf_8`` in series ahead of its leaf buffer, about 0.1 ns each, enough to bring its earliest port register to 0.25 ns ahead of the mean, but never so many that a port register on it comes more than 0.3 ns after the mean;
- a register clock pin over 0.17 ns of slew at slow (about 140 ps at typical) gets a ``sg13g2_buf_4`` of its own beside it.

On the r11 trial top this moved two chain ends, put 87 buffers ahead of 24 leaves and gave two clock pins their own buffer, and ``signoff run --only clocks,slack`` then passed port skew at every corner and clock slew, with setup +0.119 ns and hold +0.009 ns (run record ``runs/r12_release.rst``).

In shift both clocks come from the tester in phase (specification, scan shift).
The only shift path between the two trees is the hop of top chain 3 from its last core_clk flop through ``scan_lockup`` into the first acc_clk flop.
The latch passes data while core_clk is low, so the hop starts half a period after the core_clk edge and ends at the next acc_clk edge, and it takes almost half a period of difference between the trees either way.
The FIFO's crossings and the raw resets, which missed hold and removal in shift by up to 2.14 ns in run r08, are not shift paths: the crossings end on D pins that ``scan_en`` deselects, and the tester holds the resets inactive.

The flow of run r09 put a chain of 25 ``sg13g2_buf_4`` at the acc_clk root after the tree was built, which brings the acc_clk registers to the mean arrival of the core_clk register tree, and one ``sg13g2_dlygate4sd3_1`` on the data input of each FIFO synchronizer's first stage and on each reset port (``flow/top/post_cts.tcl``).
With the shift SDC above, none of these serves a shift path, and the chain costs 0.33 ns of setup on ``m_axis_tready`` (table below), so the flow no longer adds them (from run r10).
We timed the routed top of run r09 (second ECO round, corner-extracted parasitics) with the chain, as sign-off does, and again with the chain removed in the timing session only, which leaves the acc_clk port net without parasitics, so those figures are estimates.
The routed top of run r08, built without the chain, gives sign-off's own timing of a top without it, with the shift SDC above.

.. list-table::
   :header-rows: 1

   * - figure (ns)
     - slow
     - typical
     - fast
   * - core_clk mean register arrival, r09
     - 3.565
     - 2.297
     - 1.607
   * - acc_clk mean register arrival, r09 with the chain
     - 4.161
     - 2.590
     - 1.760
   * - acc_clk mean register arrival, r09 without the chain
     - 0.854
     - 0.546
     - 0.383
   * - acc_clk mean register arrival, r08
     - 0.864
     - 0.556
     - 0.390
   * - lockup hop in shift, setup and hold slack, r09 with the chain
     - 17.215, 20.357
     - 17.732, 20.279
     - 18.100, 20.159
   * - lockup hop in shift, setup and hold slack, r09 without the chain
     - 14.073, 23.830
     - 15.790, 22.426
     - 16.792, 21.606
   * - lockup hop in shift, setup and hold slack, r08
     - 13.889, 23.969
     - 15.689, 22.489
     - 16.752, 21.623
   * - m_axis outputs in func, setup and hold slack, r09 with or without the chain
     - 4.417, 0.506
     - 5.190, 0.294
     - 5.632, 0.175
   * - ``m_axis_tready`` in func, setup slack, r09 with and without the chain
     - 0.266, 0.597
     - 2.657, 2.861
     - 4.008, 4.145

Without the chain the lockup hop keeps more than 13 ns of slack either way, in r08 as in r09.
The m_axis outputs count from the registers' mean clock arrival, so the chain does not move their slack.
On ``m_axis_tready`` it costs 0.33 ns at slow, a tenth of its 3.3 ns, because the timer gives the input delay's reference register and the capturing register no credit for their common path, and the early and late derates both act on the chain.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - path
     - budget
   * - s_axis inputs to the first flop, last flop to ``s_axis_tready``
     - 9.708 - 0.292 - 3.9 = 5.516 ns
   * - ``m_axis_tready`` to the first flop, m_axis register to the outputs
     - 12.048 - 0.362 - 5.4 = 6.286 ns
   * - top stage flop to slice pin, slice pin to top stage flop
     - 9.708 - 0.292 - 5.058 = 4.358 ns, the slice's own budget being 5.058 ns outside
   * - FIFO crossings, both directions, and the lockup latch into the acc_clk tail
     - ``set_max_delay`` 9.708 ns, no hold check
   * - ``core_rst_n``, ``acc_rst_n`` to the reset synchronizers
     - ``set_max_delay`` 9.708 ns, no hold check
   * - scan ports in func
     - 3.9 ns outside on core_clk, ``scan_out[3]`` 5.4 ns on acc_clk
   * - every port in shift
     - 16 ns outside on the clock of the flops behind it, 40 ns period

The crossings bounded by ``set_max_delay`` are the Gray pointers into their synchronizers, the ``hold``, ``core_active``, ``flushed`` and ``stop_request`` flags into theirs, and the FIFO words into the m_axis register and the header counts.
In the netlist the flush flags are named after the module outputs that they drive (``flushed`` and ``stop_request``, which are ``state_flushed`` and ``state_wait`` in the RTL).

``core_rst_n`` reaches the slices straight from the top's reset synchronizer, not through a stage, so its route of up to 2.4 mm uses the top's half of the slice budget.

Flow
----

The top runs OpenROAD-flow-scripts into ``build/rmu`` with four threads (``flow/top/top.mk``).

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``top-synth``
     - ``build/rmu/out/synth.v``
   * - ``top-floorplan``, ``top-place``, ``top-cts``, ``top-route``
     - each stage's database in ``build/rmu/results``
   * - ``5_4_eco.odb``
     - first ECO round on the routed database (``flow/common/eco.tcl``): the input extracted in a session of its own (``extract_stage.tcl``), repair against those parasitics, only the nets of changed cells routed again, antenna repair on the detailed routes
   * - ``5_5_eco2.odb``
     - second ECO round, the same script on the first round's database, which also routes the clock nets that still run below Metal4 again (``flow/common/clock_reroute.tcl``)
   * - ``5_6_eco3.odb``
     - third ECO round, which first mends the port registers' clock arrivals and the clock pins' slew (``flow/top/eco3.tcl``, ``flow/top/clock_eco.tcl``), then repairs hold after the second round's clock rerouting
   * - ``5_7_electrical.odb``
     - last round, which only buffers the nets that the third round's extraction shows over a slew or capacitance limit, and writes its input unchanged when there are none
   * - ``top-final``
     - ``build/rmu/out/final.odb`` and ``final.gds``
   * - ``top-slice-early-views``
     - slice views from an early slice database, one corner a session, in ``build/rmu/slice_early/out``

The slice's views are read from ``build/rmu_slice/out`` unless ``SLICE_VIEWS`` names another folder.
The flow's SDC is the functional one with ``scan_en`` and ``test_mode`` free and timed on core_clk with no share outside.
Every ECO round reads its parasitics before the SDC, and the flow adds to each port delay the difference between the reference register that its two-corner session finds and the ones that sign-off takes at the slow and the fast corner (``flow/common/port_offsets.tcl``, as for the slice).
Run r12 read them the other way round: its ECO rounds timed the ISP inputs against a register 0.146 ns earlier at slow than sign-off's, and their hold delay cells left 9 input paths 0.120 ns short at sign-off.
Long wires on failing paths get repeaters as in the slice's rounds. It reads the crossing exceptions only after the scan swap, because an exception loses every flop that is replaced after it has been read.

The tile SRAMs' outputs allow 64 fF at the slow corner. Their longest nets came out about a quarter above the placement estimate once extracted (86 fF on ``A_DOUT[2]`` in run r08), so repair_design at the top runs with a capacitance margin of 30% (``CAP_MARGIN``).

Antennas
--------

The top reads the antenna figures of the slice abstract (slice floorplan note, Macros and pins), so the antenna repair at global routing and in the first ECO round sees the gate area behind every slice input.
Every net into a slice input is driven by a top cell, because the flow buffers every input port at the port, and the driver's diffusion raises the kit's cumulative limit on such a net from 200 to 3,200 or more.

OpenROAD's check_antennas takes a pin's diffusion on every layer and reads no partial area, so two cases escape it:

- A slice output whose driver reaches the pin through Metal5 leaves the top's wire on its gates without diffusion until Metal5 is made. Before global routing the flow puts a diode beside every top gate on such a net, as the abstract gives them (``flow/top/pre_global_route.tcl``, 100 diodes).
- The slices' own metal on a net from the top is not in the ratios.

The merged top GDS is therefore also run through the kit's KLayout antenna deck (``make antenna-deck``), in a copy that counts a diode only where the layer being checked already joins it to the gate. Both levels' metal is flat there.

Status
------

Run r10 built the top on the outline above and ran the full sign-off. Setup (+0.069 ns at slow), hold (+0.002 ns at fast, func and shift), the tile SRAM loads, the top grid's drop (0.89%), antenna, drc, lvs and the die-area goal pass.
Clock pin slew (409 ps on 2 pins) and one port register's skew (0.909 ns) fail on a register-tree trunk of 2 mm into the south strip, on which the tree builder hung a flop, and the flat skew within core_clk is 1.573 ns at slow against 0.7 ns. These and the other misses are listed in ``signoff/pending`` and in the run record.
Run r12, the release run, built the top again from a clean checkout with the clock fixes of the last ECO round above. Hold (+0.008 ns), clocks (port-register skew 0.483 ns at slow, worst clock pin slew 108.3 ps), the top grid's drop (0.68%), antenna, drc, lvs and the die-area goal pass. Setup misses by 0.120 ns on 9 of the ISP stream's input paths, which carry hold delay cells of the ECO rounds, one delay cell drives 314.6 fF against 300 fF, and flat skew within core_clk is 1.479 ns at slow, spread over the top's own registers (``runs/r12_release.rst``).
