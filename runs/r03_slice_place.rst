r03: slice placement after the engine timing changes
====================================================

The slice RTL of commit 137dc66 was placed as in r01 (``make slice-place``, 4 threads, work folder ``build/rmu_slice_r03``).

.. image:: img/slice_placed_r03.png

::

   worst setup slack -0.124 ns at slow, limit -0.485 ns
     -0.124  u_engine.u_table.valid[0]$_DFF_PN0_/Q          u_engine.bank_write_word[9]$_SDFF_PP0_/D
     -0.085  u_engine.u_table.forward_match[0]$_DFF_PN0_/Q  u_engine.bank_write_word[32]$_SDFF_PP1_/D
   PLACED TIMING PASS

The head pointer no longer appears among the worst paths. The remaining ones end at the node bank's write word, where the table's valid bits and the registered forward match select the word.

The project's checks on the placed database all passed: the CI gate (every SRAM supply pin reached by the grid, check_power_grid on VDD and VSS), the floorplan check (clock pin in the middle of the north edge, signal layers Metal2 to Metal5, four chains of 971 flops, no flop outside a chain), the manufacturability script (7,726 pin-dense cells padded, no shape on the 611 reserved Metal5 tracks) and the static IR drop on the placed grid (VSS 0.52% of 1.08 V at the slow corner, limit 2.0%; this is the flow's estimate at placement, not sign-off's).
``signoff run signoff/rmu_slice.toml --early`` on this database gave SIGNOFF PARTIAL with lock, sdc, constrained and exceptions passed and nothing failed.

.. list-table::
   :header-rows: 1

   * - figure
     - r01
     - r03
   * - synthesized cells (buffers)
     - 39,566 (8,447)
     - 40,573 (8,696)
   * - placed WNS, slow
     - -1.271 ns
     - -0.124 ns
   * - scan flops, chains
     - 3,861
     - 3,884, 4 x 971
   * - design utilization (ORFS)
     - 45%
     - 45%
   * - global placement overflow (final)
     - 80.8
     - 84.6

The global placement's routing overflow estimate stays at about 12.5% of the tiles, so global routing is the next thing to judge. Not run: clock tree, routing, hold at the fast corner.
