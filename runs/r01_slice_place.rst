r01: first slice placement
==========================

The slice RTL of commit bd5460b (UF_SLOTS = 5) was synthesized and placed on the floorplan of ``flow/rmu_slice/config.mk`` (die 1,482.24 x 1,285.20 um) with scan flops swapped in, at 9.708 ns, slow and fast corners, 4 threads.

.. image:: img/slice_placed_r01.png

Synthesis gave 39,566 cells, of which 8,447 are buffers and 2 are ties, so 31,117 logic cells including the four SRAMs. That is about twice the planned 15,000. The histogram (about 6,500 cells) and the engine's write table (about 5,200) are the largest single units.

The team's placed-timing check failed::

   worst setup slack -1.271 ns at slow, limit -0.485 ns
     -1.271  u_engine.data_node[11]$_DFF_P_/Q   u_engine.bank_write_word[32]$_SDFF_PP1_/D
     -1.141  u_engine.head[2]$_DFFE_PN0P_/Q      u_engine.u_table.word[0][120]$_DFFE_PP_/D

Grouped by start and end, 256 of the 700 worst endpoints ran from the engine's binary ``head`` pointer into the write table, and the worst ones from the returned node word into the bank write and address muxes.
Global placement ended with a routing overflow estimate of 80.8 (12.5% of the tiles).

Fix: the RTL was changed at the cause (commit 137dc66): a one-hot ``head`` with a registered age mask, the root compares done ahead of the merge choice, and the returned word's table match registered a cycle early. The bench's ``tile_cycles`` went from 8,060 to 8,007. Run r03 places the changed RTL.

.. list-table::
   :header-rows: 1

   * - figure
     - r01
   * - logic cells (buffers, ties)
     - 31,117 (8,447, 2)
   * - placed WNS, slow
     - -1.271 ns
   * - placed TNS, slow
     - -372.8 ns
   * - design utilization (ORFS)
     - 45%

Not run: clock tree, routing, hold at the fast corner.
