Slice cycle model
=================

The cycle model (``model/slice_cycles.py``) estimates ``tile_cycles`` for the workload before the engine RTL can be simulated.
It follows the slice front note and the union-find engine note, and it counts every access to the four slice SRAMs cycle by cycle.
All figures below are model estimates. The workload run of the testbench replaces them once the engine RTL runs.

Method
------

Each workload tile is segmented by the reference model first. The cycle model then replays the tile through the slice and the top's share of the work.

- Pass 1. The dispatcher sends header A and B, then one beat for each of the 512 tile pixels as the preprocessor produces them, reading one apron pixel a cycle (612 reads). A pixel's beat leaves once the apron row below its lower neighbours has been read.
- Prefix sum. 64 cycles after the last pass-1 beat has been counted.
- Pass 2. The preprocessor reads the buffer again and stalls while the dispatcher holds no credit. The slice scatters each beat in two steps (E and S, then SE and SW) from an 8-beat input buffer into one write queue per sort bank. A step goes ahead only when each queue has room for all of its edges, and each bank writes one edge a cycle. ``t_credit`` returns a credit when a beat's last step has gone.
- Engine passes. ``UF_SLOTS`` slots with two find lanes each, filled in order and retired in order from the head. Each bank grants one access a cycle: pending-write table writes first, then lanes, oldest slot first. A read is granted in cycle 0 and compared in cycle 3. A lane that finds its root after a deeper walk writes the root into its start node (compression). A commit needs two free table entries, stalls one cycle when the previous commit changed one of its roots, and in the union pass waits for the threshold pipeline (4 cycles) only when the edge fails on the lower bound ``8w``. Rejected edges are written back into the sort banks ahead of the fetch, which reads one sort position a cycle with 3 cycles of latency into a 4-entry queue.
- Flatten, absorb and readout use the same slots with their own commit rules. The absorb pass drops rejected entries with no marked end as they arrive from the sort bank. The readout writes each region's label into its root.
- Top. One dispatcher serves the four slices in turn and sends a tile to the lowest idle slice. The receiver fills the two tile buffers at one word a cycle. The collector grants one slice at a time in request order, and m_axis reads the 16-word FIFO at the acc_clk rate (one word every 1.241 core_clk cycles) and never stalls.

``tile_cycles`` is taken at the ports as in the specification (Throughput).

Two checks guard the model itself. Every commit raises an error if one of its roots is no longer a root, and every tile's labels from the slot engine must equal the reference model's. The tests run every tile of every case through both checks at ``UF_SLOTS`` 4 and 16, in both variants below, and a test with the commit broadcast removed sees the first check fail.

.. list-table:: Latencies and sizes assumed
   :header-rows: 1

   * - item
     - value
   * - top to slice and back, each way
     - 3 cycles (top flop, band register, slice flop)
   * - preprocessor, apron read to beat
     - 6 cycles
   * - histogram, beat to count
     - 2 cycles
   * - scatter queue per sort bank
     - 8 edges
   * - engine phase to phase
     - 2 cycles
   * - pending-write table
     - 8 entries, an entry held 2 cycles after its write
   * - label credits
     - 8, one pulse a cycle, then one a word written into the FIFO
   * - FIFO pointer synchronization
     - 3 core_clk cycles

Results
-------

Produced by ``python3 model/slice_cycles.py`` on the ``workload`` case (24 tiles, reset configuration). Model estimate.

"Roots read" is the engine as its note specifies it: every find ends with a read of the root. "Roots shared" is one change to it: a lane that is about to read a node that another lane holds as its found root takes that lane's word and reads nothing. The found lanes' words are kept current by the commit broadcasts in either case.

.. list-table:: tile_cycles against UF_SLOTS (target 8,500 or fewer)
   :header-rows: 1

   * - UF_SLOTS
     - roots read
     - roots shared
     - slice mean, roots read
     - slice mean, roots shared
   * - 4
     - 9,049
     - 7,082
     - 9,215
     - 6,572
   * - 8
     - 8,453
     - 6,849
     - 8,500
     - 5,756
   * - 12
     - 8,375
     - 6,850
     - 8,324
     - 5,636
   * - 16
     - 8,345
     - 6,852
     - 8,292
     - 5,591

.. list-table:: Mean per tile at UF_SLOTS = 8
   :header-rows: 1

   * - phase
     - cycles, roots read
     - cycles, roots shared
     - node reads, roots read
     - node reads, roots shared
     - node writes
   * - header, pass 1, prefix sum
     - 721
     - 721
     -
     -
     -
   * - pass 2 scatter
     - 1,001
     - 1,001
     -
     -
     -
   * - union pass
     - 5,273
     - 2,916
     - 7,078
     - 4,219
     - 1,117 and 1,014
   * - flatten sweep
     - 758
     - 564
     - 1,065
     - 694
     - 47
   * - absorb pass
     - 29
     - 27
     - 15
     - 11
     - 1
   * - readout to ``t_done``
     - 718
     - 528
     - 1,019
     - 647
     - 5

The slice mean is the time from header A to ``t_done``. The dispatcher is busy 1,716 cycles a tile.

What the figures say
--------------------

- As specified, the engine meets the target at 8 slots by 0.5% and misses it at 4. The union pass is bound by one node bank. Nearly every find ends with a read of its region's root, and the root of a large region sits in one bank, so in the union pass that bank is busy 93% of the cycles and the other 63%. More slots hardly help, because they only queue on that bank.
- With roots shared, union reads drop by 40% and both banks are busy (94% and 86%). The slice then needs about 5,800 cycles a tile, and the dispatcher becomes the limit: four slices at 1,716 cycles a tile give about 6,850 at any ``UF_SLOTS`` from 8 up. At 4 slots the figure is 7,082.
- The workload has few small regions at the reset configuration (``min_size`` 8), so the absorb pass is short. The flatten sweep and the readout cost about 750 cycles each because every non-root node needs a second read.
- Pass 2 takes 1,001 cycles against 999 to 1,001 measured for images in the slice front note. With 4-entry queues the workload mean rises to 1,051 and the ramp tile of the patterns case to 1,291.
- A slice that holds one tile at a time, as the interface requires, meets the target without overlapping tiles.

Left out
--------

- Node initialization (256 cycles), which runs under passes 1 and 2.
- The two-word label buffer. The readout finds are not held back by a late collector grant, which flatters a tile that waits for another slice's labels.
- Clock gating, scan and resets.
- The preprocessor and histogram pipelines are fixed latencies, not simulated stage by stage.
