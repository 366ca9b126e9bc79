Sarpsborg-RMU integration notes
===============================

The region-merging unit is a hard block (``rmu``) that sits between the ISP on its north edge and the vision accelerator on its south edge.
It takes tiles on a 32-bit AXI4-Stream on ``core_clk`` and returns labels on a second 32-bit AXI4-Stream on ``acc_clk``, through an asynchronous FIFO.
Inside, four copies of the hardened segmentation slice (``rmu_slice``) sit in one row between a north strip with the input side and a south strip with the output side.
What is seen at the ports, the packet formats and the reset rules are specified in the interface note (doc/interface.rst).

In run r24, one ``make signoff`` from a clean checkout at commit 2d531b2, sign-off gives SIGNOFF PASS for ``rmu_slice`` and ``rmu`` on the outline given here. The top is still not signed off, because its mutant count reaches the bar only through sign-off's own analysis (open misses, below). Release 1.0 is the earlier run r12 (flow inputs of commit 5127228), which is not signed off. Other figures name their run; those of r06 and r08 belong to the earlier outlines (slice 1,482.24 x 1,285.20 um, top 6,435.10 x 1,838.60 um).

Outline
-------

The outline follows the slice's size. The values below are those of the flow settings (``flow/rmu_slice/config.mk`` and ``flow/top/config.mk``), routed in runs r10 and r12, where the floorplan script measured them on both final databases.

.. list-table::
   :header-rows: 1

   * - item
     - value of the settings (um)
   * - slice die
     - 1,482.24 x 1,198.26
   * - slice origins in the top
     - x = 58.08 + 1,511.04 i (i = 0 to 3, ``u_slice0`` to ``u_slice3`` from west to east), y = 151.2
   * - channels between slices
     - 28.8
   * - row ends, core edge to the first and last slice
     - 48.48
   * - south strip
     - 151.2
   * - north strip
     - 402.57 (at least 402.2)
   * - top die
     - 6,131.52 x 1,752.03 (3.50:1), 10.74 mm2
   * - top core
     - x 9.60 to 6,121.92, y 3.78 to 1,749.83

The die width is two core margins of 9.6 um, two row ends, four slices and three channels. The height is the width over 3.5, rounded up to 0.21 um.

Ports
-----

Every signal pin is on Metal4 at a 1.92 um pitch. The pins of each group are centred on their edge, with ``core_clk`` at the middle of the north edge and ``acc_clk`` at the middle of the south edge.
Budgets are the delay outside the block, counted from the mean clock arrival at the block's port registers (see Clocks). Sign-off drives every input with sg13g2_buf_4 and loads every output with 20 fF.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - edge
     - clock
     - func, outside max / min (ns)
     - shift, outside max / min (ns)
   * - ISP stream
     - ``s_axis_tdata[31:0]``, ``s_axis_tvalid``, ``s_axis_tlast`` in, ``s_axis_tready`` out
     - north, middle
     - core_clk
     - 3.9 / 0
     - 16 / 0
   * - accelerator stream
     - ``m_axis_tdata[31:0]``, ``m_axis_tvalid``, ``m_axis_tlast`` out, ``m_axis_tready`` in
     - south, middle
     - acc_clk
     - 5.4 / 0
     - 16 / 0
   * - clocks
     - ``core_clk``, ``acc_clk``
     - north centre, south centre
     -
     -
     -
   * - resets
     - ``core_rst_n`` (north), ``acc_rst_n`` (south)
     - middle of their edge
     - asynchronous, in shift core_clk and acc_clk
     - ``set_max_delay`` 9.708 to the synchronizers, no hold check
     - 16 / 0
   * - test control
     - ``test_mode``, ``scan_en``
     - north, middle
     - static
     - held at 0
     - held at 1
   * - top scan chains
     - ``scan_in[3:0]`` (north), ``scan_out[3:0]`` (south)
     - middle of their edge
     - core_clk, and acc_clk for ``scan_out[3]``
     - 3.9 / 0, and 5.4 / 0 on acc_clk for ``scan_out[3]``
     - 16 / 0
   * - slice scan chains
     - ``scan_in[19:4]`` (north), ``scan_out[19:4]`` (south)
     - above and below the slice that holds the chain
     - core_clk
     - 3.9 / 0
     - 16 / 0

The block's own share of a port path is what the period leaves: 9.708 - 0.292 - 3.9 = 5.516 ns on s_axis and 12.048 - 0.362 - 5.4 = 6.286 ns on m_axis.
Every stream port is registered inside the block. ``test_mode`` and ``scan_en`` must be 0 in functional use.

Clocks
------

.. list-table::
   :header-rows: 1

   * - mode
     - clock
     - period (ns)
     - setup / hold uncertainty (ns)
     - relation
   * - func
     - core_clk
     - 9.708 (103 MHz)
     - 0.292 / 0.050
     - asynchronous to acc_clk
   * - func
     - acc_clk
     - 12.048 (83 MHz)
     - 0.362 / 0.050
     - asynchronous to core_clk
   * - shift
     - core_clk, acc_clk
     - 40.0 (25 MHz)
     - 1.2 / 0.050
     - in phase, from the tester

The only paths between the two clocks in func are the FIFO's Gray pointers, its flush handshake, the FIFO words under the synchronized pointer and the reset synchronizers. Each is bounded by ``set_max_delay`` of one core_clk period with no hold check, so the chip needs no relation between the two clocks.

The chip's launching and capturing flops at each interface should be clocked at the block's insertion delay, since the budgets count from the mean arrival at the port registers.
The table gives that mean, and the largest distance of one port register from it, as the r12 sign-off measured them in func.

.. list-table::
   :header-rows: 1

   * - port registers
     - slow (ns)
     - typical (ns)
     - fast (ns)
   * - core_clk, registers on port paths (254), mean of all core_clk registers
     - 3.219
     - 2.092
     - 1.470
   * - core_clk, largest distance from the mean
     - 0.483
     - 0.444
     - 0.397
   * - acc_clk, registers on port paths (75), mean of all acc_clk registers
     - 0.860
     - 0.554
     - 0.388
   * - acc_clk, largest distance from the mean
     - 0.039
     - 0.026
     - 0.018


The core_clk distance is ``u_front.u_receiver.buffer_gains[25]``, on a leaf that the top's last ECO round delayed to bring the stream's input registers towards the mean; it is within the 0.5 ns of sign-off, by 17 ps at slow. The same round moved the end of top chain 2 off the late south strip (``doc/spec/top_floorplan.rst``, Clock). Run r09's chain of buffers at the acc_clk root is gone from run r10, since no shift path needs it under the shift protocol.

Skew within core_clk is limited to 0.7 ns over the top and all four slices, measured flat across both levels (``make flat-timing``).
Run r08 gave 3.017 ns at slow and 1.400 ns at fast, because the tile SRAMs were clocked from shallow leaves of the slices' macro tree, and run r12 1.479 ns and 0.907 ns, because the tree builder sent the register tree's east branch back over a 2.2 mm wire. With the top's tree set out and balanced after the tree stage (``doc/spec/top_floorplan.rst``, Clock), run r14 gives 0.450 ns at slow and 0.272 ns at fast.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - minimum asserted length
   * - ``core_rst_n``
     - core_clk, the four slices included
     - at least 100 ns, 10 core_clk cycles and 8 acc_clk cycles
   * - ``acc_rst_n``
     - acc_clk
     - at least 100 ns, 10 core_clk cycles and 8 acc_clk cycles

Both resets are active low, assert asynchronously and release through a two-flop synchronizer in their own domain. Both clocks must run while either reset is asserted.
The minimum length lets each domain see the other's reset and finish the flush handshake.

At power-up both resets must be asserted together, because only a reset of both domains clears the FIFO pointers. The order of release is free.
The two reset inputs must not change in opposite directions within 20 ns of each other. The FIFO pointer reset is an OR of both pins, and such a change can give it a short pulse that clears one FIFO pointer and not the other, so the counts of the next header can be wrong (``doc/spec/top_output.rst``, Races).
After the release of ``core_rst_n``, ``s_axis_tready`` rises as the interface note gives.

A reset of one domain alone is seen at the ports as follows. The interface note gives the full rules.

- ``core_rst_n`` alone. ``s_axis_tready`` goes low and every tile in the core_clk domain is lost. The m_axis side finishes the open packet with filler words (``0xFFFFFFFF``) up to word 257 and ``tlast``, then the FIFO is emptied. Discarded tiles are counted in the dropped field of the next header.
- ``acc_rst_n`` alone. ``m_axis_tvalid`` falls at once, because the accelerator shares this reset. The FIFO is emptied and the tile that the collector was writing is dropped, and both are counted in the next header. Tiles in the slices wait, and s_axis is not affected.

Test
----

The block has full scan with sg13g2_sdfrbpq_1 in 20 chains. Chains 0 to 3 hold the top's own flops, and chain 4 + 4s + c is chain c of slice s.
The lengths are those that the scan shift simulation measured on the routed databases (``make scan-top`` in run r08, ``make scan-slice`` in run r06).

.. list-table::
   :header-rows: 1

   * - chain
     - ports
     - flops
     - clock
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - 1,107
     - core_clk
   * - 1, 2
     - ``scan_in[1]``, ``scan_in[2]``, ``scan_out[1]``, ``scan_out[2]``
     - 1,108 each
     - core_clk
   * - 3
     - ``scan_in[3]``, ``scan_out[3]``
     - 1,108, of which the last 105 are on acc_clk behind ``scan_lockup``
     - core_clk, then acc_clk
   * - 4 to 19
     - ``scan_in[4+4s+c]`` above ``u_slice<s>``, ``scan_out[4+4s+c]`` below it
     - 971 each
     - core_clk

A full load takes 1,108 shift cycles. The shift protocol is:

- ``scan_en`` and ``test_mode`` are high for the whole of shift.
- The tester holds ``core_rst_n`` and ``acc_rst_n`` inactive (high) from at least one shift period before the first shift edge until after the last, because ``test_mode`` bypasses the reset synchronizers and hands the raw resets to the flops.
- Both clocks are driven in phase at 40 ns, and every scan port has 16 ns outside.
- While ``scan_en`` is high the SRAM enables are held off and every clock gate is open, so shift never fires the arrays.

No capture mode is in scope, so there is no capture timing and no pattern set. The shift simulation checks only that every chain shifts end to end.

The lockup latch ``scan_lockup`` (sg13g2_dllrq_1) joins the last core_clk flop of chain 3 to its acc_clk tail. Its ``GATE_N`` takes that flop's clock, so it is open while the clock is low, and its ``RESET_B`` is tied high.
It keeps chain 3 shifting correctly while the two trees arrive apart.

Power
-----

The block has two supply nets, ``VDD`` and ``VSS``. Its supply pins are horizontal TopMetal2 stripes over the whole die, 4.0 um wide at a 25.2 um pitch, VDD and VSS 12.6 um apart, each centred midway between two reserved Metal5 tracks.
Inside, the top grid joins the slices' TopMetal1 supply pins and the tile SRAMs' Metal4 pins (``VDD!``, ``VDDARRAY!``, ``VSS!``, all on ``VDD`` or ``VSS``).
The workload draws 142.4 mW at the typical corner (r08 sign-off, each slice counted with the 27.67 mW of its own r06 run).

The static IR drop limit of 3% per rail is shared between the two levels, since their drops add.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - VDD
     - VSS
     - run
   * - slice grid
     - 2.0%
     - 0.27%
     - 0.28%
     - r12
   * - top grid
     - 1.0%
     - 0.68%
     - 0.59%
     - r12
   * - total
     - 3%
     - 0.95%
     - 0.87%
     -

Sign-off takes every TopMetal2 pin shape as an ideal supply (219 shapes a net in r08; the figure of r12 was not read), so the chip must feed every stripe.
The two levels' shares take the whole 3%, so none of it is left for the chip. Their measured drops in r12 add to 0.95% on VDD and 0.87% on VSS. The drop of the chip's own grid up to the block's TopMetal2 pins comes on top of it and belongs to the chip's budget.
The top grid was over its share in r08 (1.16% on VDD, 1.82% on VSS). With the Metal2 jumpers on the rails beside the slice row (from run r09) it is within it in r12.

Reserved Metal5 tracks
----------------------

Metal5 runs horizontally at a 0.42 um pitch, counted from the top die origin. Track k is reserved where k mod 5 = 0, so one track every 2.1 um is kept empty for the ISP's memory bus, over the full width of the die.
That gives 834 reserved tracks in the outline of the settings (875 in the r08 floorplan).
The slices' rows and origins are placed so that the pattern is the same in slice and top coordinates.

The bus crosses the block from edge to edge on these tracks, one minimum-width wire (0.2 um) centred on each track that it uses.
The block keeps every Metal5 shape 0.21 um from such a wire, or 0.24 um where the shape is at least 0.39 um wide and runs more than 1 um along the track. That clearance holds for a straight wire of minimum width only.
A bus wire therefore stays on its track across the whole outline and changes layer outside it.
The manufacturability script found no wire or via of the block on a reserved track at either level (runs r06 and r08).

The top abstract (LEF, written by ``flow/views/abstract.tcl`` from the routed top) holds:

- one obstruction on each of Metal1, Metal2, Metal3, Metal4, Metal5 and TopMetal1 over the whole outline, the slices included,
- one Metal5 blockage on each reserved track, as wide as a bus wire and as long as the outline,
- an obstruction on every TopMetal2 supply wire that is not a pin,
- the signal pins on Metal4,
- the supply pins on TopMetal2, which are the stripes given under Power.

Each signal pin also carries the antenna figures of the kit's rules, taken from the routed databases: the gate area that its net reaches inside the top and the slices, the diffusion area of its driver or diodes on the highest metal of the net inside, and the net's metal and cut area inside the block on each layer.

The reserved-track blockages lie inside the Metal5 obstruction of the whole outline, so the chip's router sees no Metal5 track free across the block.
The chip therefore draws its memory bus over the block as fixed Metal5 wires, one minimum-width wire centred on each reserved-track blockage that it uses, and routes nothing else there.

Timing model
------------

The timing model is a Liberty view of the top at each of the slow (slow_1p08V_125C), typical and fast (fast_1p32V_m40C) corners. Each corner is written in an OpenROAD session of its own, because with several corners loaded every view gets the slow corner's clock-to-output.
It is written from the final database and its SPEF at that corner in func mode, with the clocks propagated, and it carries each clock's insertion delay (``min_clock_tree_path`` and ``max_clock_tree_path``). The functional SDC is read without its driving cells, since the tool would otherwise count the driving cell into every arc.

The input setup and hold checks and the clock tree paths carry the block's 5% derate (0.95 early, 1.05 late). write_timing_model sets the SDC's derate aside and ends the insertion delay at the slices' clock pins, and a chip's STA derates neither checks nor clock tree paths of a model. ``flow/views/liberty.tcl`` therefore takes these figures again from the routed top with the derate in force, by the tool's own rule (data delay minus capture clock delay plus the check time, worst over the endpoints), and writes them over the tool's. The insertion delay then reaches the registers inside the slices. The clock-to-output arcs keep the tool's figures without derate.

The chip should time the model as follows:

- Derate the model's delay arcs as the chip's own cells (5% early and late), because its output arcs carry none.
- Never derate its timing checks (``set_timing_derate -cell_check``), because the block's derate is already inside them.
- Take ``min_clock_tree_path`` and ``max_clock_tree_path`` as derated figures and add no derate to them.

The model has these known limits:

- It holds only the port arcs of func mode. Scan shift is timed with the shift SDC, the netlists and the SPEF.
- Paths inside the block, the crossings between the two clocks and the slices' own paths are not in it.
- The reset ports are bounded by ``set_max_delay`` in the SDC, which a Liberty arc cannot express, so their arcs are checks against the clock pins.
- It gives one insertion delay for each clock and corner. The spread of the port registers around it (see Clocks) shows only in the arcs.
- The slices' own models carry no derate inside the slices, so the slice part of an insertion delay is taken without derate. At slow that part is 1.336 to 1.664 ns, and 5% of it is 0.067 ns early and 0.083 ns late. Only the early insertion on the falling edge of core_clk ends in a slice (u_slice0), so that figure is up to 0.067 ns later than a derated slice model would give.
- OpenSTA counts the slices' clock pins among the sinks of the falling edge of core_clk only. On the rising edge the earliest slice register is 0.083 ns (slow), 0.090 ns (typical) and 0.074 ns (fast) later than the earliest top register, so the rising figures are not changed by this.
- The clock-to-output arcs differ from flat timing by up to 3.2 ps. The m_axis outputs are driven by small buffers over long nets (m_axis_tdata[1] has 0.140 pF and 0.89 ns slew at slow), and the difference stays at 3.7 ps with the load on a table point (0.0234 pF), so it is not the table interpolation.

The model is compared at each corner with timing of the block's netlist and SPEF (``flow/views/model_check.tcl``). The comparison takes the worst slack at every port for each check, edge and capturing clock, and each clock's minimum and maximum insertion delay, with the SDC's derate on both sides.
A difference of more than 0.010 ns fails. The reset ports are left out of the comparison, because the two sides time their ``set_max_delay`` bound differently.
Note that the input checks of the model are taken from the same STA session type that times the flat side, so for inputs the comparison proves the writing and the Liberty round trip rather than an independent calculation.

On run r12's databases the models as the tool writes them differ by up to 0.373 ns on input setup, 0.325 ns on input hold and 1.285 ns on the early insertion at slow. The derate accounts for all of it except the early falling insertion, where the tool stops at u_slice0's clock pin (1.233 ns) and leaves out the slice's own 1.347 ns. With the derated figures written in (commit 784124b, views built from r12's databases outside a full run, ``runs/r13_eco_trials.rst``), every figure agrees at every corner:

.. list-table::
   :header-rows: 1

   * - corner
     - input setup
     - input hold
     - outputs
     - insertion
   * - slow
     - 0.0001 ns
     - 0.0001 ns
     - 0.0032 ns
     - 0.0000 ns
   * - typical
     - 0.0001 ns
     - 0.0001 ns
     - 0.0028 ns
     - 0.0001 ns
   * - fast
     - 0.0001 ns
     - 0.0001 ns
     - 0.0029 ns
     - 0.0000 ns

Open misses
-----------

These misses come from run r24 (``make signoff`` at 2d531b2; release 1.0 is run r12) and are the next work. The two manufacturability rows are the project's own script. The third is the top's mutant count, which sign-off passes only through its own analysis.

.. list-table::
   :header-rows: 1

   * - level
     - check
     - figure
   * - slice
     - manufacturability script
     - 14 clock segments below Metal4
   * - top
     - manufacturability script
     - 54 clock segments below Metal4
   * - top
     - sign-off's mutants
     - 25 of the 30 mutants first drawn are caught by the bench. Sign-off counts 26 of 30 once its analysis sets mutant 8 aside, and fails the top where that analysis stays undecided

The survivors and the reasons that no stimulus at the ports shows them are in ``runs/r24_release.rst``. The slice's count rests on the same analysis as well, since its bench catches 25 of its first 30 and sign-off sets aside two mutants that show only in scan mode.

Views
-----

``make views`` rebuilds every view from the routed databases of both levels, and it is part of ``make signoff``. The outputs are written to ``build/views/``.

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - the top with the four slices and all SRAMs merged in
   * - LEF
     - the top's abstract, with the blockages above
   * - Liberty
     - the timing model of the top at slow, typical and fast
   * - netlists
     - the top and the slice, after routing
   * - SPEF
     - the top and the slice at each corner
   * - SDC
     - ``sdc/LEVEL_MODE_CORNER.sdc``: one file for each level (rmu, rmu_slice), mode (func, shift) and corner (slow, typ, fast), each written in a session with only that corner loaded (``flow/views/sdc.tcl``), so that each port delay counts from the reference register that sign-off takes at that corner

The views of runs r19 and r20 were built by ``make views``. The abstract check passes, and the model check passes at slow, typical and fast, within 3.7 ps of flat timing.
