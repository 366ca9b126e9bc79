r02: first top placement
========================

The top RTL of commit a25881f was synthesized with the four slices as hardened blocks and placed at 9.708 ns (core_clk) and 12.048 ns (acc_clk).
The slice views came from an early slice database with the right pins but a port-compatible stand-in inside, so every figure that touches a slice pin is an estimate.

.. image:: img/top_placed_r02.png

Synthesis gave 12,225 cells, of which 616 are buffers, 2 are ties and 6 are macros (two tile SRAMs, four slices).

::

   worst setup slack -0.837 ns at slow, limit -0.485 ns
     -0.837  u_fifo.u_read.read_count[0]$_DFFE_PN0P_/Q   u_fifo.u_read.m_axis_tdata[15]$_DFFE_PN0P_/D

core_clk met (+0.09 ns). acc_clk missed by 0.84 ns on 30 endpoints: the FIFO read cycle held two incrementers, the 16:1 read mux and the saturating header adders, and the FIFO words lay along about 1.7 mm of the south strip.
The manufacturability script and check_power_grid passed on the placed database.

Fix: the stage flops are placed at the slices' pins and the south-strip logic is anchored before global placement (``flow/top/stages.tcl``, ``flow/top/south_anchors.tcl``). The acc_clk read side is restructured in the RTL so that the header sum and the pointer increments are precomputed in registers.

.. list-table::
   :header-rows: 1

   * - figure
     - r02
   * - logic cells (buffers, ties)
     - 11,607 (616, 2)
   * - placed WNS core_clk / acc_clk, slow
     - +0.09 / -0.837 ns
   * - acc_clk TNS, slow
     - -8.49 ns
   * - die
     - 4,774 x 1,364 um, from the early slice view

Not run: clock tree, routing, IR drop, hold at the fast corner, and any timing with the real slice views.
