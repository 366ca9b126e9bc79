r04: top placement with the placed slice's views
================================================

The top RTL of commit 137dc66 (with the restructured acc_clk read side of 7ea578e) was placed with views written from the placed slice of r03 (``make top-slice-early-views`` with ``SLICE_EARLY_STAGE=3_place``, one corner a session, then ``make top-place``).
The slice abstract is 1,482.24 x 1,285.20 um, so the derived top die is 6,038 x 1,725 um (3.5:1).

.. image:: img/top_placed_r04.png

::

   worst setup slack -3.631 ns at slow, limit -0.485 ns
     -3.631  m_axis_tready   u_fifo.u_read.fetch_index[3]$_DFFE_PN0P_/D
     -1.199  m_axis_tready   u_fifo.u_read.fetch_index_next[3]$_DFFE_PN0P_/D
   PLACED TIMING FAIL

The path is not deep in logic. It reaches 8.97 ns through eleven cells and buffers, then one sg13g2_a221oi_1 drives 0.229 pF with a 4.5 ns slew and takes 3.3 ns alone::

     1    0.229    4.455    3.299   13.462 ^ _12102_/Y (sg13g2_a221oi_1)

The FIFO read side is anchored in the south strip, and the fetch pointer's next-state gate drives a long wire that design repair after the anchoring left unbuffered. The previous read side (r02) missed by 0.84 ns in logic; this one moves the miss into one unrepaired net, so the next run repairs design rules after the south-strip anchoring and before timing repair.

The CI gate also failed at the top: 28 unconstrained endpoints, all the label stages' ``l_data[31:25]`` registers, whose slice outputs are constant (labels are below 512), and no input delay on ``core_rst_n`` and ``acc_rst_n``, which the SDC bounds by ``set_max_delay`` instead. The manufacturability script passed.

.. list-table::
   :header-rows: 1

   * - figure
     - r02
     - r04
   * - slice views
     - stand-in
     - r03 placed slice
   * - top cells (buffers)
     - 12,225 (616)
     - 12,007 (530)
   * - placed WNS, slow
     - -0.837 ns (acc_clk)
     - -3.631 ns (acc_clk)
   * - global placement overflow (final)
     - 1,366.7
     - 2,372.1
   * - die (um)
     - 4,774 x 1,364
     - 6,038 x 1,725

Not run: clock tree, routing, IR drop at the top, hold at the fast corner.
