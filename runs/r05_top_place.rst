r05: top placement, cells out of the slice row
==============================================

The top was placed again with the r03 slice views of r04 (``make top-place SLICE_VIEWS=build/rmu/slice_early/out``), on the tree after commit bb58ae2, and checked with ``make top-timing``, ``top-gate`` and ``top-manufacturability``.

.. image:: img/top_placed_r05.png

Cause
-----

The r04 miss was not a net that repair skipped. After global placement, 171 cells sat in the slice row, where there are no rows, most of them in the channel between u_slice1 and u_slice2 at the die centre, where the placer starts every cell.
Design repair buffered their wires there, and the legalizer then moved 286 cells (with the new buffers) by more than 100 um, up to 665 um, each to the nearer strip.
The fetch pointer's gate went north and its load stayed south::

   3_4_place_resized  _12102_  3010.2  699.3  sg13g2_a221oi_1
   3_5_place_dp       _12102_  3018.2 1344.2  sg13g2_a221oi_1
   max displacement          664.6 u

The same happens to any buffer that repair places along a wire across the slice row, so that wire is left on one small driver.
With that fixed, the worst core_clk path in our first run of this record (-0.703 ns) was the collector's credit count, whose wire from the north strip crossed the row on an sg13g2_buf_4 (0.25 pF, 0.66 ns).

The scan_en paths into the slice pins (-1.337 ns in r04) were limited by the slice view, which puts 5.67 ns of setup on those pins and left 0.27 ns for the route.

The CI gate failed on the 28 label-stage flops of ``l_data[31:25]``, which the slice drives with constant zero, and on the two reset inputs, which have a ``set_max_delay`` in place of an input delay.

Fix
---

- Before repair, each cell left in the slice row is moved to the strip that holds most of its connections, and the design is legalized at once (``flow/top/post_global_place.tcl``). In this run 182 cells moved, all of them south, and the early legalization moved no cell more than 100.1 um.
- Design and timing repair run once more after detailed placement, and the cells that they add are legalized (``flow/top/post_detail_place.tcl``).
- ``scan_en`` and ``test_mode`` are bounded into the slice pins by ``set_max_delay`` 9.708 ns, as into the acc_clk flops (``flow/top/flow.sdc``).
- The label stages register bits 24:0 and the collector gets zeros for bits 31:25 (``rtl/top/rmu.sv``). The bench passes (``signoff run signoff/rmu.toml --only design,bench``, tile_cycles 8007).
- The gate accepts an input without delay when a ``set_max_delay -from`` names it. With that bound taken off ``acc_rst_n`` in a copy of the SDC, it failed as it should::

     inputs bounded by set_max_delay: 1 core_rst_n
     FAIL inputs_without_delay: 1 acc_rst_n
     CI GATE FAIL: 1

Result
------

::

   worst setup slack -0.306 ns at slow, limit -0.485 ns
     -0.306  test_mode  u_slice3/core_rst_n
     -0.242  test_mode  u_slice0/core_rst_n
   PLACED TIMING PASS
   CI GATE PASS
   MANUFACTURABILITY PASS

.. list-table::
   :header-rows: 1

   * - figure
     - r04
     - r05
   * - core_clk WNS, TNS (slow)
     - -1.337 ns, -5.35 ns
     - -0.306 ns, -0.64 ns
   * - acc_clk WNS, TNS (slow)
     - -3.631 ns, -12.89 ns
     - +0.15 ns, 0
   * - crossings (``set_max_delay``), recovery
     - not recorded
     - +0.33 ns, +4.73 ns
   * - cells at detailed placement
     - 17,780
     - 17,406, 2,451 of them buffers
   * - global placement overflow (final)
     - 2,372.1
     - 1,905.5
   * - CI gate
     - FAIL (2)
     - PASS

The r04 TNS figures are summed from the endpoints in its placed-timing report.

Open items:

- The remaining core_clk misses are ``test_mode`` into the slices' ``core_rst_n`` through the top's reset bypass, and two dispatcher lanes.
- The resizer reads the floorplan's SDC, which was written before the scan stitch added ``scan_lockup``, so its exception is missing there and repair works on the lockup path into ``u_fifo.u_read.m_axis_tdata[7]`` (SCD, -2.2 ns in the resizer only). The checks read the flow's SDC and see it met.
- A cluster of the collector's logic is still placed in the north strip, 1.3 mm from its flops.

Not run: clock tree, routing, IR drop, hold at the fast corner.
