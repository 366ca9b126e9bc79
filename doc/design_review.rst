Design review
=============

The plan was reviewed twice before design work, by reading: once for ordinary traffic, limits and mode changes and the budgets against the kit's numbers (R1 to R11), and once more for resets, the output FIFO and the slice's storage (S1 to S4). S5 is a fault that the testbench found after the RTL freeze; its fix was reviewed by a reader with no part in it, who worked the reset combinations through the FIFO's read and write sides and found no failing case.
Each row gives the failing case, its severity, the fix, and the test or run that covers it with its state.
A state names the commit or run that showed it. "Open" means that the test exists in the plan but has not been run to a result yet.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by, state
   * - R1
     - A configuration packet between two buffered tiles changed the gains in the middle of a tile's pass 1, so pass 1 and pass 2 of that tile saw different weights and the scatter overran its bucket offsets.
     - serious
     - One configuration set per tile buffer, loaded from the shadow set by that tile's header and read by both passes and the dispatcher.
     - Bench run ``config``; passes at bd5460b.
   * - R2
     - Two slots on edges of one node: the second slot's read of node 0 was issued a cycle before the first slot's commit wrote it, returned the old root word, and the second slot rewrote node 0 as a root, splitting a region.
     - serious
     - Writes issued within the read latency are held with address and word and forwarded to every returning read.
     - Murphi model ``union.m`` (no error, 3.1 million states) and the engine-level test at UF_SLOTS 4, 5, 8 and 16 (case ``engine_r2``); both pass at bd5460b.
   * - R3
     - On a uniform tile, two readout finds read root r before the first label write landed, and every pixel after pixel 0 got label 1.
     - serious
     - Readout finds retire in raster order; a find whose root matches an older in-flight find takes that find's label.
     - Murphi model ``readout.m`` (no error) and bench run ``patterns`` (uniform, two-region, random); pass at bd5460b.
   * - R4
     - The absorb pass over all 1,906 edges and the reads of non-root nodes were left out of the budget; counted per bank access the tile took about 9,000 cycles.
     - serious
     - The cycle model counts bank accesses; a flatten sweep marks pixels of small regions; the union pass writes rejected edges back to the sort banks and the absorb pass walks only those with a marked endpoint.
     - Cycle model table in the specification; workload run gives tile_cycles 8,060 at UF_SLOTS = 5 (bd5460b), within 8,500.
   * - R5
     - Four edges of one pixel at offsets of one parity all went to one sort bank, and pass 1 is 612 beats with the apron, so pass 2 took about 1,330 cycles and the shared dispatcher neared the 2,125 cycles a tile that four slices need.
     - serious
     - A write queue per sort bank returning beat credits; pass 1 budgeted at 612 cycles.
     - Cycle model (pass 2 about 1,001 cycles); bench run ``patterns`` (same-parity tile) passes at bd5460b.
   * - R6
     - A core_clk reset dropped m_axis_tvalid in the middle of a packet, so the accelerator took the next header as a label word.
     - serious
     - The acc_clk side holds its word, completes the packet with filler labels and tlast, then empties the FIFO; the next header carries bit 31.
     - Bench run ``core_reset`` (tready low mid-packet) passes at bd5460b.
   * - R7
     - A configuration packet with tlast on its first payload word updated k and kept the rest; one extra word shifted every field; both were counted as malformed and still used.
     - serious
     - A staging register, copied to the shadow set only on tlast at exactly the last word.
     - Bench run ``config`` (short and long configuration packets) passes at bd5460b.
   * - R8
     - An acc_clk reset emptied a FIFO that held a complete tile while the collector was idle; the tile was lost and not counted.
     - serious
     - A tile is delivered only when m_axis accepts its tlast; every tlast discarded by the flush is counted as dropped.
     - Bench run ``acc_reset`` (complete tile waiting in the FIFO) passes at bd5460b.
   * - R9
     - With rows of nine Metal5 tracks and a reserved period of five, three rails in five could not reach TopMetal1 without a via pad on a reserved track.
     - serious
     - Rows offset by half a track against the reserved pattern, stacks only on rails that clear, Metal2 or Metal4 jumpers for the others.
     - check_power_grid and the manufacturability script pass on the placed slice (run r03) and top (run r04). On the routed databases (runs r06 and r08) the sign-off grid and drc checks pass at both levels, and the manufacturability script finds no wire or via on a reserved track at either level.
   * - R10
     - A TopMetal2 stack onto a tile SRAM's Metal4 pin needs two TopVia1 rows and a Metal5 pad wider than the 1.42 um between reserved tracks.
     - serious
     - One TopVia1 row; TopMetal2 stripe centres between reserved tracks.
     - Manufacturability script passes on the placed top (run r04). On the routed top (run r08) it finds no wire or via on a reserved track, and sign-off's grid check is in that run's report.
   * - R11
     - A 60 um south strip put the slice row 1.2 um off the reserved pattern.
     - medium
     - South strip on the 18.9 um grid: 56.7 um (3 x 18.9 um) as planned, 151.2 um (8 x 18.9 um) since run r07, where the FIFO, the collector and their clock tree did not fit in 56.7 um.
     - The CI floorplan check holds the slice's origin in the top (RESERVED_ORIGIN_Y, 151.2 um) to the 18.9 um grid and its rows to the half-track phase. The top places the slices at that origin (runs r07 and r08), which no script checks at the top yet.
   * - S1
     - A core_clk reset alone cleared the FIFO write pointer to 0 while the read pointer was 5. The pointer's synchronizer could settle one acc_clk cycle before the reset request's, so the read side saw a non-empty FIFO, sent a stale word and padded it into a tile that never existed.
     - serious
     - The FIFO pointers are reset only by both resets together. A reset of one side empties the FIFO by setting the read pointer to the synchronized write pointer after the write side has stopped, so no pointer jumps.
     - Bench run ``phantom`` passes at bd5460b.
   * - S2
     - An acc_clk reset while the collector had written 100 of 257 words: the collector went on with word 101, which the accelerator took as the header of a short packet, and the tile was not counted. A tile whose tlast waited in the m_axis register was not counted either.
     - serious
     - The collector discards the open tile through its last word and counts it as dropped. A FIFO word is read only when m_axis accepts it, so a word in the m_axis register is still in the FIFO and its tlast is counted by the flush.
     - Bench run ``acc_reset`` (mid-tile, and tlast waiting in the m_axis register) passes at bd5460b.
   * - S3
     - A sort word of 16 bits cannot hold an 11-bit edge ID and a 6-bit weight. With the plan's overlap of the next tile's pass 1 with the union pass, the bucket ends that held the weights were overwritten and the union pass merged with wrong weights.
     - serious
     - Weight bits 4:0 are stored in the five spare bits of the sort word, and bit 5 follows from the position against the start of bucket 32, kept in its own register. A slice also takes a new tile only after its readout, so no histogram register is shared between tiles.
     - Engine-level test and bench run ``workload``; pass at bd5460b.
   * - S4
     - After a core_clk reset in mid-tile, the tail of the tile could parse as a configuration packet whose length and tlast matched, and set wrong parameters without an error count.
     - medium
     - Packet types are nonzero codes in bits 31:24 (0xA5 tile, 0xC3 configuration), and pixel words must carry zero there, so a pixel is never a header.
     - Bench runs ``malformed`` and ``core_reset``; pass at bd5460b.
   * - S5
     - An acc_clk reset stopped the collector in mid-tile, so the flush walk ended on a word without tlast and left ``head_is_header`` low. A second flush then took the next header for a label word and lost its dropped and malformed counts (1 of 2 dropped tiles reported with m_axis held off, 6 of 31 in a restart sweep).
     - medium (counts lost without warning, data and framing correct)
     - A flop ``flush_clear`` in the pointer-reset domain sets ``head_is_header`` from the second cycle of FLUSHED unless an advance is pending, because the collector writes a header first after every flush. The decision passes one flop, as for the other registers kept through an acc_clk reset.
     - Bench run ``acc_reset`` (seed 7), rows "two flushes with m_axis held off" (2 of 2) and "an acc_clk reset in each cycle of the restart" (31 of 31); pass with the change, run r10.
