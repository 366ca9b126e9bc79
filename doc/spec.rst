Sarpsborg-RMU specification
===========================

Sarpsborg-RMU is the region-merging unit of a robot vision SoC. It segments 32 x 16-pixel RGB tiles by graph-based merging and returns a 16-bit label for every pixel.
The top (``rmu``) receives tiles from the ISP on a 32-bit AXI4-Stream, smooths them, computes 6-bit edge weights and streams each tile twice to one of four identical segmentation slices (``rmu_slice``, a hardened partition placed four times).
A slice sorts the tile's 1,906 edges by weight, merges regions with a union-find engine, absorbs small regions and reads out the labels.
A collector in the top sends the labels behind a tile header to the vision accelerator through an asynchronous FIFO.
The design is built on IHP SG13G2 and closes at 103 MHz at the slow corner.

What is seen at the ports, the packet formats and every arithmetic rule are in the interface note (doc/interface.rst). This document gives the structure, the budgets and the reasons behind them.

RTL freeze
----------

The RTL is frozen at commit 0cd8334, the last commit that changed ``rtl/``, after the first full pass of both levels through layout and sign-off. Coverage on the frozen RTL is 99.4% of lines and 98.8% of branches at the top (``signoff run signoff/rmu.toml --only coverage``) and passes at the slice. A later RTL change needs a reason from a report, a review or a failing test, and its commit names that reason.

Targets
-------

.. list-table::
   :header-rows: 1

   * - item
     - target
   * - core_clk
     - 103 MHz (9.708 ns), setup uncertainty 0.292 ns, hold 0.050 ns
   * - acc_clk
     - 83 MHz (12.048 ns), asynchronous, setup uncertainty 0.362 ns
   * - scan shift
     - 25 MHz (40 ns) on both clocks, uncertainty 1.2 ns
   * - corners
     - slow_1p08V_125C for setup and hold, fast_1p32V_m40C for hold, 5% derate early and late
   * - ports
     - s_axis 3.9 ns outside on core_clk, m_axis 5.4 ns outside on acc_clk, from the mean clock arrival
   * - skew within core_clk
     - 0.7 ns, flat over the top and the four slices
   * - throughput
     - 8,500 core_clk cycles a tile and slice or fewer, averaged over the workload
   * - slice utilization
     - 52%, channels between slices 30 um or less
   * - outline
     - 3.5:1, ISP on the north edge, accelerator on the south edge, slices in one row
   * - static IR drop
     - 3% per rail in total: 2.0% inside a slice and 1.0% in the top grid
   * - cells
     - about 15,000 a slice and 11,000 in the top

Architecture
------------

Top units
~~~~~~~~~

- Receiver. Parses s_axis packets, writes tile pixels into a free tile buffer, keeps the configuration staging register, the shadow set and one configuration set per tile buffer, and counts malformed packets.
- Tile buffers. Two RM_IHPSG13_1P_1024x32 SRAMs in ping-pong. The receiver fills one while the preprocessor reads the other twice.
- Preprocessor. Reads a buffer in raster order, one pixel a cycle, applies the gains, smooths with a 3 x 3 binomial kernel over flop line buffers, and emits one beat a pixel with its four forward edge weights.
- Dispatcher. Holds one tile credit per slice and sends the header and both passes to a free slice. Pass 2 is paced by beat credits from the slice.
- Collector. Takes whole label tiles from the slices in completion order and writes them into the output FIFO.
- Output FIFO. 16 words of 33 bits in flops, Gray-coded pointers, read side on acc_clk.

Slice units
~~~~~~~~~~~

- Histogram. 64 buckets of 11 bits in flops, four increments a cycle in pass 1, then an exclusive prefix sum.
- Scatter. In pass 2 each edge gets its sorted position and is written into one of two RM_IHPSG13_1P_1024x16 sort banks through a write queue per bank.
- Union-find engine. UF_SLOTS in-flight edge slots over two RM_IHPSG13_1P_256x32 node banks split by column parity, with path compression, in-order commits and write forwarding. It also runs the flatten sweep, the absorb pass and the readout.

The unit notes below give each unit's pipeline and resolution rules.

Memories and their timing
-------------------------

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - count
     - clock to Q, slow (ns)
     - use
   * - RM_IHPSG13_1P_1024x32_c2_bm_bist
     - 416.64 x 336.46
     - 2 (top)
     - 7.25
     - tile buffers
   * - RM_IHPSG13_1P_1024x16_c2_bm_bist
     - 236.80 x 336.46
     - 2 per slice
     - 7.12
     - sort banks
   * - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 416.64 x 118.78
     - 2 per slice
     - 5.13
     - union-find node banks

A read from a 1024-word macro leaves 9.708 - 0.292 - 1.05 x 7.25 = 1.80 ns for wire and the capture flop's setup, so every SRAM output goes straight into a flop placed at its pins, with no logic between.
The node banks leave 3.9 ns, which is why the union-find engine may compare a returned word in the cycle after the read and not in the read cycle.
SRAM input hold is about 0.9 ns on the address at the slow corner and 0.35 ns at the fast one, so every SRAM input is buffered for hold near its pins and the floorplan keeps a halo around each macro for those buffers.
The SRAM clock pins are balanced with their capture flops.
``A_DLY`` is tied high, the BIST inputs are inactive, and the memory enable is held off while ``scan_en`` is high, so scan shift never fires the arrays.

Clocks, resets and test
-----------------------

- core_clk and acc_clk are asynchronous in func. The only crossings are the FIFO's Gray pointers, the FIFO words read under the synchronized pointer, the reset synchronizers and the flush handshake of the output side. Each is bounded by ``set_max_delay`` of one core_clk period with ``set_false_path -hold``.
- Each reset asserts asynchronously and releases through a two-flop synchronizer. ``test_mode`` bypasses the synchronizers, so in test mode a domain leaves reset with its pin and needs no clock edge for it (interface note, clocks and resets).
- The reset of one domain alone is handled as the interface note says. The minimum reset length given there is more than the two synchronizer stages and one capture cycle that either side needs to see the other's reset.
- Full scan with sg13g2_sdfrbpq_1. Four chains per slice and four of the top's own flops, each level's chains balanced within 2%. acc_clk flops sit at the tail of top chain 3 behind a lockup latch. Scan ports stand in the RTL with outputs tied low and are inserted by the flow.
- Clock gating with sg13g2_slgcp_1 behind ``rmu_clock_gate``, with its test enable on ``scan_en``. Gated groups are at least the histogram, each union-find slot, the line buffers, the FIFO words and an idle slice.

Scan shift
~~~~~~~~~~

Shift is the only test mode in scope. The chains are loaded and unloaded by shifting, and no capture cycle is specified or timed.
The tester keeps to this protocol for the whole shift:

- ``scan_en`` and ``test_mode`` are high.
- ``core_clk`` and ``acc_clk`` run at 40 ns (25 MHz), in phase.
- ``core_rst_n`` and ``acc_rst_n`` are held high. They are released at least one shift period before the first shift edge, and they stay high until after the last one. With ``test_mode`` high they reach the flops past the synchronizers, so a reset edge during shift would not be synchronized.
- Inputs are driven and outputs sampled with 16 ns outside, on the clock of the flops behind each port.

The shift SDC (``flow/sdc/rmu_shift.sdc``) constrains exactly this. Both clocks are timed together, and the test pins and resets are held by case analysis.
Every path that a shift cycle captures is timed at every corner: each scan input and output, each chain hop, and the hop of top chain 3 from its last core_clk flop through the lockup latch into its first acc_clk flop.
That hop is the only shift path between the core_clk and acc_clk trees. The latch is open while core_clk is low, so the hop has half a period in hand against the difference between the trees, in either direction.
The FIFO's crossings end on the D pins of scan flops, which take the scan input while ``scan_en`` is high, so no shift cycle captures them. Each is named, keeps its functional bound of one core_clk period and has no hold check in shift. No exception in the shift SDC covers a whole clock.

Throughput
----------

The top must deliver a tile every 8,500 / 4 = 2,125 cycles to keep four slices busy at the target. Its dispatcher is busy about 1,660 cycles a tile: 612 for pass 1, about 1,000 for pass 2 at the scatter's pace, headers and credit round trips.
The slice's own budget is set by bank accesses, since each single-port bank serves one access a cycle. The cycle model's figures and the measured figures are in the cycle model note and in runs/.

The workload figure ``tile_cycles`` is measured at the ports: 4 x (core_clk cycles between the 5th and the last tile completion on m_axis) / (completions after the 5th), with s_axis never starved and m_axis never stalled.

Sizing of UF_SLOTS
~~~~~~~~~~~~~~~~~~

UF_SLOTS is the smallest number of union-find slots that meets the tile budget, because every slot costs about 1,000 cells and the slice is already twice the planned 15,000 cells at any value.
We measured ``tile_cycles`` with the top testbench's workload run (24 tiles, ``signoff run signoff/rmu.toml --only bench``) on the committed RTL with only the default of UF_SLOTS changed, and took the engine's cell counts from a Yosys mapping of the engine alone (typical library, before scan).

.. list-table::
   :header-rows: 1

   * - UF_SLOTS
     - tile_cycles (workload run)
     - engine cells
   * - 4
     - about 9,400 (engine cycles plus the front, from the engine test)
     - 13,892
   * - 5
     - 8,060
     - not mapped
   * - 6
     - 7,525
     - not mapped
   * - 8
     - 7,135
     - 18,008
   * - 16
     - not run
     - 26,094

UF_SLOTS = 5 is the default. It meets the 8,500-cycle budget with 5% to spare and is the value nearest 15,000 slice cells among those that meet it.

Cell counts at first synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first synthesis of each level at full size (ORFS with ABC_AREA and REMOVE_ABC_BUFFERS, slow library, before scan) gave these counts. Buffers and tie cells are counted apart, and the macros are in the logic count.

.. list-table::
   :header-rows: 1

   * - level
     - commit, run
     - all cells
     - buffers
     - ties
     - logic cells
     - flops
   * - rmu_slice (UF_SLOTS = 5)
     - bd5460b, r01
     - 39,566
     - 8,447
     - 2
     - 31,117
     - 3,861
   * - rmu_slice (UF_SLOTS = 5)
     - 137dc66, r03
     - 40,573
     - 8,696
     - 2
     - 31,875
     - 3,884
   * - rmu (slices as blocks)
     - a25881f, r02
     - 12,225
     - 616
     - 2
     - 11,607
     - 4,408

The top is near its estimate of 11,000 cells. The slice is about twice its estimate of 15,000: the histogram with four increments a cycle and its two offset read ports takes about 6,500 cells, and the union-find engine about 15,000 at five slots, of which the pending-write table is about 5,200.

Floorplan geometry
------------------

Metal5 is horizontal at a 0.42 um pitch. Track k, counted from the top die origin, is reserved where k mod 5 = 0, so one track in every 2.1 um stays empty for the ISP's memory bus.
A standard-cell row is 3.78 um, nine tracks. Rows and the reserved pattern repeat together every 18.9 um (five rows, nine reserved periods), so every slice origin and the south strip height are multiples of 18.9 um and the pattern is the same in slice and top coordinates.
The rows are offset by half a track (0.21 um) against the reserved pattern, so the Metal1 rails take phases whose via stacks clear the reserved tracks where the grid places them.

.. list-table::
   :header-rows: 1

   * - region
     - size (um)
     - contents
   * - die
     - 6,132 x 1,752 (3.50:1)
     -
   * - north strip
     - full width x 402.6
     - tile SRAMs flush with the north edge 3,000 um apart around the s_axis pins; receiver, preprocessor and dispatcher between them; a 63.5 um band under the SRAMs carrying the dispatch lanes, with a register stage above each slice
   * - slice row
     - 4 x (1,482.24 x 1,198.26), 28.8 um channels
     - slice origins at x = 58.08 + 1,511.04 i, y = 151.2
   * - south strip
     - full width x 151.2
     - collector, FIFO, acc_clk logic, m_axis pins in the middle of the south edge

Inside a slice the two sort banks sit on the north edge beside the ``t_`` pins, with histogram and scatter under them. The two node banks sit on the south edge, facing north, with the engine between them and the readout beside the ``l_`` pins.
The floorplan note gives the sizes derived from the first synthesis, the grid and the pin placement.

Power
-----

The static drop limit of 3% per rail is shared between the levels, because their drops add: 2.0% inside a slice and 1.0% in the top grid.
A slice has Metal1 rails, horizontal Metal5 stripes at most 1.4 um wide between reserved tracks and crossing the SRAMs' Metal4 supply pins, and vertical TopMetal1 stripes that are its supply pins.
The top has Metal1 rails and TopMetal1 in its strips and horizontal TopMetal2 over everything, which joins the slices' TopMetal1 pins and the tile SRAMs' Metal4 pins.

Verification
------------

- A Python reference model, bit-exact at the AXI ports for each tile, is the oracle of the testbench. A cycle model of the slice counts every bank access.
- The union-find slot protocol is model-checked in Murphi at the smallest size at which requests collide (``make model``).
- A self-checking top testbench, written from the interface note, runs the workload, configuration changes, stalls and backpressure, malformed packets, tile patterns, extremes of the parameters and the resets.
- An engine-level test runs the union-find engine at UF_SLOTS 4, 8 and 16 against the model.
- A four-state simulation in Icarus checks that no control output is unknown after reset.
- Sign-off is the ``signoff`` command at each level (signoff/rmu_slice.toml, signoff/rmu.toml).

Unit notes
----------

.. include:: spec/modules.rst

.. include:: spec/top_front.rst

.. include:: spec/top_output.rst

.. include:: spec/slice_front.rst

.. include:: spec/uf_engine.rst

.. include:: spec/model.rst

.. include:: spec/cycle_model.rst

.. include:: spec/floorplan.rst

.. include:: spec/top_floorplan.rst
