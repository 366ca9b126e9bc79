Union-find engine
=================

The engine ``uf_engine`` turns the sorted edge list of a tile into 512 labels.
It owns the two node banks and runs five phases in turn: node initialization, the union pass, the flatten sweep, the absorb pass and the readout.
The four passes share one machine of ``UF_SLOTS`` find slots, one arbiter per node bank, a write table and a commit unit.
Its boundary is given in the module boundaries note (section "Slice front and union-find engine"), and the results it must reproduce exactly are those of the interface note (section "Segmentation").

We count bank accesses rather than find latency.
Each node bank serves one access a cycle, and the engine keeps both banks busy for most of a tile.

Node banks
----------

Node n (the pixel index ``32 * y + x``) lives in bank ``n[0]`` at address ``n[8:1]``, which is the ``{y, x[4:1]}`` of the plan.
Both banks are ``rmu_sram_256x32`` wrappers inside the engine.

.. list-table:: Node word
   :header-rows: 1

   * - bits
     - field
     - in a root
     - in any other node
   * - 31:23
     - ``thr``
     - merge threshold, fixed point 6.3; in the readout, the label once ``size`` is 0
     - unused
   * - 22:13
     - ``size``
     - pixels in the region (1 to 512); 0 marks a labelled root in the readout
     - unused
   * - 12:9
     - ``rank``
     - union-by-rank height bound, saturating at 15
     - unused
   * - 8:0
     - ``parent``
     - the node itself
     - a node closer to the root

A node is a root exactly when its parent field equals its own index.
A node that is not a root never becomes one again, and its parent is always an ancestor.
Any write of an ancestor into the parent field of a node that is not a root is therefore safe at any time, which lets compression writes bypass the ordering rules below.

Phases
------

.. list-table::
   :header-rows: 1

   * - phase
     - starts on
     - work items
     - bank accesses
   * - init
     - ``tile_start``
     - 256 addresses, both banks at once
     - 512 writes, 256 cycles
   * - union
     - init done and ``sort_done`` seen, in either order
     - ``edge_count`` sort positions
     - 1 read per end, 1 more per step that the write table does not cover, 2 writes per merge, 1 per compression
   * - flatten
     - union drained
     - nodes 0 to 511
     - 512 reads, 1 more per node off its root that the table does not cover, 1 write per node at depth 2 or more
   * - absorb
     - flatten drained
     - rejected list, entries with a marked end only; skipped when no node is marked
     - as in the union pass, for the entries kept
   * - readout
     - absorb drained
     - nodes 0 to 511
     - as in the flatten sweep without compression, plus 1 label write per region

A phase is drained when every item has been fetched and retired, no table entry is dirty, pending or in its hold cycle, and the threshold pipeline is empty.
The front runs passes 1 and 2 (about 1,700 cycles) while init takes 256, so init never makes the front wait.

Find slots
----------

A slot holds one work item: an edge (union, absorb) or a node (flatten, readout).
Slots are filled in order at the tail pointer and retire in order at the head pointer, so the head slot holds the oldest item and the age of a slot is ``(slot - head) mod UF_SLOTS``.
Each slot has two find lanes, lane A for the edge's first end ``u = index`` and lane B for ``v``.
In node phases lane B is idle.
Each slot runs on its own gated clock, enabled while it is busy or being filled.

.. list-table:: Edge decode
   :header-rows: 1

   * - direction
     - ``v``
     - banks of ``u`` and ``v``
   * - 0 (E)
     - ``u + 1``
     - different
   * - 1 (S)
     - ``u + 32``
     - same
   * - 2 (SE)
     - ``u + 33``
     - different
   * - 3 (SW)
     - ``u + 31``
     - different

.. list-table:: Lane registers
   :header-rows: 1

   * - register
     - width
     - meaning
   * - ``state``
     - 2
     - idle, request, wait, found
   * - ``delay``
     - 2
     - cycles left until the read data arrives
   * - ``node``
     - 9
     - node being read, or the root once found
   * - ``first``
     - 9
     - start node, the target of the compression write
   * - ``beyond``, ``deep``
     - 1, 1
     - the lane has left its start node; a node other than the start was not a root
   * - ``compress``
     - 1
     - a compression write of the start node is still to be granted
   * - ``thr``, ``size``, ``rank``
     - 9, 10, 4
     - the root's word, kept up to date by the broadcasts
   * - ``pending``
     - 1
     - ``thr`` is only a lower bound, because the threshold pipeline has not delivered yet

A lane starts in request with its start node and walks parent links.
It enters found when a returning word is a root, or when the parent it points to is held as a root by the write table (parent hit, below).
If ``deep`` is then set, the start node's parent is not the root, and the lane raises ``compress``.
The compression write stores ``{0, 0, 0, root}`` at the start node and is granted like a read.
The readout makes no compression writes, since nothing reads the nodes after it.
A slot can retire only when its found lanes have no compression outstanding.

Find step, cycle by cycle
~~~~~~~~~~~~~~~~~~~~~~~~~

Read data is used only from a flop, so one step of a find takes three cycles.

.. list-table::
   :header-rows: 1

   * - cycle
     - what happens
   * - 0
     - the lane's request wins its bank's arbiter; address and enable are loaded into the bank input register
   * - 1
     - the macro samples the input register at the end of the cycle
   * - 2
     - the macro drives ``read_data``, which is loaded into the bank data register at the end of the cycle
   * - 3
     - the write table forwards its word for the node if it holds one, compares the parent with the node and looks the parent up; the lane enters found or requests the parent in the same cycle, which is cycle 0 of the next step

Each bank keeps the node number of its read in a three-stage tag pipeline beside the input and data registers.
The table compares the tag with its entries in cycle 2, against the entries as that cycle's writes leave them, and registers the match.
In cycle 3 only the word select, the root compare and the parent lookup sit on the data path, and they are made once per bank, not once per lane.
A lane that loses arbitration stays in request and asks again the next cycle.

Bank arbitration
~~~~~~~~~~~~~~~~

Each bank grants one access a cycle.

.. list-table::
   :header-rows: 1

   * - priority
     - requester
     - reason
   * - 1
     - init writer (init phase only)
     - nothing else runs
   * - 2
     - write table, lowest dirty entry of that bank first
     - a full table stalls every merge
   * - 3
     - lanes, oldest slot first, lane A before lane B; a lane asks for either a read or its compression write
     - the head slot gates every commit

Two lanes that need the same node each get their own read.
Two compression writes to one node both store an ancestor, so their order is free.

Write table
-----------

The write table holds the newest word of every node that a commit has written recently, and of roots that reads have returned.
It has 8 entries, one at most per node.

.. list-table:: Table entry
   :header-rows: 1

   * - field
     - width
     - meaning
   * - ``valid``
     - 1
     - entry in use
   * - ``node``
     - 9
     - node index
   * - ``word``
     - 32
     - newest word of the node
   * - ``root``
     - 1
     - the word is a root word
   * - ``pending``
     - 1
     - ``thr`` waits for the threshold pipeline; the entry may not be written
   * - ``dirty``
     - 1
     - the word has not been granted to its bank yet
   * - ``hold``
     - 1
     - the entry was granted in the previous cycle

An entry that is valid and neither dirty, pending nor in its hold cycle is clean.
A clean entry equals the bank word and may be reused at any time.

The rules:

- A commit that writes node n updates the entry of n if there is one. Otherwise it takes a free entry, else a clean one, lowest index first, and never an entry of either node of that commit. It sets ``dirty`` and, for a merge winner in the union pass, ``pending``.
- A commit needs two entries that are free or clean, whether or not it uses them, to keep the count out of the commit path.
- An entry that is dirty and not pending requests its bank. The grant clears ``dirty`` and sets ``hold`` for one cycle.
- A read that returns a root word for a node the table does not hold fills the highest free entry as a clean root, one fill a cycle, bank 0 first. It is not filled when a commit of the same cycle writes that node, since the commit's word is newer, or takes that entry, which happens only when no other entry is free.
- Every read is forwarded in its cycle 3. If the table holds the node, the lane gets the table word instead of the bank word.
- If the forwarded word is not a root and the table holds its parent as a root, the lane takes that root word and enters found without a read (parent hit).
- ``tile_start`` empties the table, since init rewrites every node.

A clean entry can be reused only after its hold cycle, so an entry stays visible through cycle 2 of its own write, the last cycle in which a read sampled before that write is used.
Because the table always holds the newest word, forwarding may give a read a word newer than the one it sampled, which is always safe.
Compression writes do not enter the table, because a stale parent is still an ancestor.

Commit unit
-----------

The commit unit looks only at the head slot.
The head can retire when its lanes are found (lane B may be idle) with no compression outstanding, and none of the stall conditions below holds.

.. list-table:: Commit rules
   :header-rows: 1

   * - phase
     - roots ``a = b``
     - roots differ
   * - union
     - internal, retire
     - merge when ``8w <= thr(a)`` and ``8w <= thr(b)``, else reject and write the sort word to the rejected list
   * - absorb
     - retire
     - merge when ``size(a) < min_size`` or ``size(b) < min_size``, else retire
   * - flatten
     - shift ``size(a) < min_size`` into the mark vector
     -
   * - readout
     - if ``size(a) = 0`` the label is ``thr(a)``; else the label is the node's own index, and the root is written with ``thr = index`` and ``size = 0``
     -

A merge makes the root of higher rank the parent.
On equal rank the lower node index becomes the parent and its rank grows by one, saturating at 15.
The loser's entry gets its parent set to the winner, and the winner's entry gets the summed size and the new rank.
In the union pass the winner's ``thr`` is written as ``8w`` with ``pending`` set until the threshold pipeline delivers ``T(w, size)``.
``8w`` is a lower bound of ``T(w, size)`` (``8w <= 504``), so a later edge of the same weight passes the test on it exactly, and chains of merges at one weight do not wait for the multiplier.
A label is written through the same table port as a loser word.

.. list-table:: Commit stalls
   :header-rows: 1

   * - condition
     - reason
   * - a root of the head equals a node of the commit broadcast now valid
     - the head's lanes take that broadcast only at the end of this cycle
   * - union, roots differ, a root with ``pending`` fails ``8w <= thr`` on its lower bound and no root fails exactly
     - the exact threshold is still in the pipeline
   * - a merge or a label, and fewer than two free or clean table entries
     - no room for the writes
   * - readout, and the label buffer is full
     - no room for the label

Broadcasts
~~~~~~~~~~

A commit that writes a root loads the commit broadcast register at the end of its cycle with ``loser``, ``winner`` and the winner's new word.
A label broadcasts with ``loser = winner = root``.
In the next cycle every found lane whose root equals ``loser`` or ``winner`` takes the winner as its root and the new word.
This is the check against the other slots: a slot whose root was changed by an older commit continues from the new root without a bank access.

The threshold pipeline delivers ``(winner, size, thr)`` into the table entry and into the threshold broadcast register at the same clock edge.
In the next cycle every found lane with that root, ``pending`` set and the same ``size`` takes ``thr`` and clears ``pending``.
``size`` tags the result: if the winner merged again before its threshold arrived, its size has grown, and the stale result is ignored by the table and by the lanes.
Where both broadcasts match one lane, the commit broadcast wins, because it is newer.

Threshold pipeline
~~~~~~~~~~~~~~~~~~

``T(w, n) = min(511, 8w + ((k * R(n)) >> 9))`` takes three cycles after the commit cycle, one result a cycle, on its own gated clock.

.. list-table::
   :header-rows: 1

   * - stage
     - register
   * - commit
     - winner, table entry, ``n``, ``w``
   * - 1
     - ``R(n)``, 13 bits, from a 31-entry table of ``floor(4096 / m)`` and the shift ``e``
   * - 2
     - ``k * R[6:0]`` and ``k * R[12:7]``
   * - 3
     - sum, shift right by 9, add ``8w``, saturate to 511; written into the table entry and the threshold broadcast

Init writes ``thr = min(511, 8k)``, which equals ``T(0, 1)`` because ``R(1) = 4096``.

Edge fetch and rejected list
----------------------------

The fetch reads one sort position a cycle into a four-entry edge queue, counting reads in flight against the queue space.
A sort read takes three cycles (address flop, macro, data flop), and each bank's ``read_data`` is loaded into its own flop every cycle.
Weight bit 5 is ``p >= split``.
A rejected edge is written back to sort position ``q``, the count of rejects so far, with its original sort word.
``q`` never passes the position of the edge itself, so the write never lands on an unread entry.
The reject write has priority over the fetch read on its bank, so the single reject register drains in the cycle after it is loaded.

Flatten and marks
-----------------

The flatten sweep finds the root of every node in index order with compression, so afterwards every node is at depth 1 at most.
It retires in index order and shifts one bit a node into the 512-bit mark vector, set when the node's region is smaller than ``min_size``.
The mark vector is a shift register on its own gated clock, so it has no write decoder, and after 512 shifts node n sits at bit n.
A flag records whether any bit was set.

Absorb pass
-----------

The absorb pass fetches the rejected list in order.
Each entry is looked up in the mark vector at both ends and dropped when neither end is marked.
Regions only grow, so such an entry can never merge.
The others go through the slots with the absorb rule.
When the flatten sweep marked nothing, the pass fetches nothing and ends at once.
Thresholds are not used after the union pass, so absorb merges leave ``pending`` clear.

Readout
-------

The readout finds the root of every node in index order, several in flight, retiring in index order.
The first node of a region to retire writes its own index into the root, and every later one reads it.
A later find that read the root before that write sees the new word either through the commit broadcast (it was already found) or through the table (its read returns later), and the head stall covers the cycle in between.
The label is therefore the lowest index of the region, whatever root the union pass chose.

Labels are packed two to a word, the even node in bits 15:0, into a two-word label buffer.
``l_request`` rises when the readout starts and is low from the cycle of the header beat.
Every beat, the header included, spends one credit.
Credits left from the previous tile are dropped when the readout starts.
``done`` pulses in the cycle after the beat with ``l_last``.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - meeting
     - outcome
   * - two requests for one bank in one cycle
     - the arbiter order above; the loser asks again next cycle
   * - two lanes reading one node
     - two reads, each lane uses its own
   * - a read returns a node that a commit wrote in the previous cycle or earlier and that is not yet in the bank, or was written after the read was sampled
     - the table word is used
   * - a read returns in the commit's own cycle
     - the lane takes the old word; if it becomes found, the broadcast updates it in the next cycle
   * - a found lane holds a root that the commit in the previous cycle changed
     - the lane takes the broadcast; the commit unit stalls one cycle if that lane is in the head slot
   * - a commit writes a node whose entry is dirty, pending, in its hold cycle or clean
     - the entry is updated in place and written again
   * - a commit needs an entry while the only reusable one belongs to the other node of the same commit
     - that entry is not reused; the room count of two guarantees another
   * - a root fill and a commit on one node in one cycle
     - the fill is dropped
   * - root fills from both banks in one cycle
     - bank 0 fills, bank 1 does not
   * - the threshold result meets a commit on the same entry
     - the commit's word is kept
   * - the threshold result arrives for a winner that merged again
     - sizes differ, the result is dropped
   * - a compression write and a table write to one node
     - either order; both store an ancestor
   * - a reject write and a fetch read on one sort bank
     - the reject write first
   * - two readout finds with one root
     - the older labels it, the younger takes that label (broadcast or table)

Model check
-----------

Two Rumur models check the slot pipeline before the RTL (``make -C model/murphi``, 4 threads).
They use the RTL's cycle structure: arbitration, input register, macro, data register, forwarding and parent lookup in the cycle of use, the write table with fills, clean entries and the hold cycle, the broadcast registers, the head stall and the threshold pipeline.

.. list-table::
   :header-rows: 1

   * - model
     - size
     - checks
     - result
   * - ``union.m``
     - 4 nodes (2 a bank), 2 slots, 4 edges of free ends and free arrival times, 3 table entries, 3 threshold stages
     - at every commit the head's roots, sizes and ranks equal the newest node words, and its decision equals the sequential union-find's; commits in edge order; the newest node words (table over banks) always form a forest of the committed partition with correct sizes; final bank contents; deadlock
     - 3,137,359 states, no error, 64 s
   * - ``readout.m``
     - every forest of 5 nodes, 3 slots, 3 table entries
     - every retired label equals the lowest index of the region; retirement in index order; every run can finish
     - 461,866 states, no error, 9 s

The merge rule is abstracted.
Each edge carries a free accept bit, used by the engine and by the sequential reference alike, and a free "slow" bit, which stalls the commit while a root of the head has ``pending`` set.
That covers every merge outcome and every wait for the threshold pipeline without the arithmetic.
Deadlock is found by Rumur's stuttering check in ``union.m``: apart from the bounded arrivals the pipeline is deterministic, so a stuck pipeline ends in a state that only leads to itself.
``readout.m`` also states that every run can finish.
``union.m`` with 5 edges takes 282 s on 4 threads, too close to the five-minute limit for routine runs, so the default is 4 edges.
The 5-edge run gave 12,459,269 states and no error.

Left out, with the reason:

- the sort banks, the fetch queue and the reject writes, which share no state with the node words (free arrival times cover every fetch timing);
- the flatten and absorb passes, which run the same pipeline with other commit rules, and init;
- label packing and credits;
- 8 table entries (3 are modeled, and a full table is reached) and rank saturation at 15 (modeled at 3).

What the models decided
~~~~~~~~~~~~~~~~~~~~~~~

Each rule below was removed from a model in turn, and each removal fails.

.. list-table::
   :header-rows: 1

   * - variant
     - failure
     - so the design
   * - no forwarding from the table
     - stale root at commit: a read of a loser sampled before its write returns it as a root (R2)
     - forwards every returning read
   * - no hold cycle after the grant
     - stale size at commit: the entry is reused before a read sampled ahead of its write is used
     - keeps a granted entry for one more cycle; a hold of 1 passes, 0 fails
   * - no head stall on the broadcast
     - stale size at commit: the head commits on a root that the previous commit just changed
     - stalls the head for that cycle
   * - broadcast not applied to found lanes
     - stale root at commit
     - updates found lanes from the broadcast
   * - table takes the threshold one cycle after the broadcast register
     - deadlock: a read returning in that cycle gets ``pending`` from the table and misses the broadcast, so the head waits for ever
     - writes the table entry and the broadcast register at the same edge
   * - a clean entry of one root of a commit reused for the other root
     - the table loses the loser word and the forest breaks
     - never reuses an entry of either root of the commit
   * - a root fill in the cycle a commit writes the same node
     - two entries for one node, and the forest breaks
     - drops that fill
   * - parent hit on an entry that is not a root
     - stale root at commit
     - hits only on root entries
   * - readout without the label broadcast, the head stall or forwarding
     - a later node of the region retires with its own index (R3)
     - uses all three

One entry per node, updated in place, was chosen before the model: with two entries for one node the forwarding would need an age order.
Before the root fill and the parent hit were added, a hold of 2 cycles was needed, because an entry was freed at the end of its last hold cycle rather than reused at the end of a later commit cycle.

Directed tests
--------------

Each failure above becomes an engine-level test.
The edges are listed in sorted order as ``edge ID (weight)``, with ID ``4 * index + direction``.
Every edge not listed has weight 63, ``k = 0`` so that ``T(w, n) = 8w`` and every weight-63 edge is rejected, and ``min_size = 1`` so that nothing is absorbed, unless stated.
Each runs at ``UF_SLOTS`` 4, 8 and 16, and the labels are compared with the reference model.

.. list-table::
   :header-rows: 1

   * - test
     - edges
     - expected regions
     - covers
   * - forwarding
     - 1 (0), 7 (0), 0 (0)
     - {0, 1, 32}
     - R2, forwarding
   * - broadcast
     - 0 (0), 5 (0), 2 (0)
     - {0, 1, 33}
     - broadcast, head stall
   * - loser chain
     - the 31 E edges of row 0 (IDs 0, 4, ..., 120) at weight 0
     - row 0 is one region
     - hold cycle, table reuse
   * - flat tile
     - every edge at weight 0, ``k = 256``, ``min_size = 8``
     - one region, label 0 everywhere
     - table full, chains at one weight, parent hits
   * - threshold race
     - ``k = 4095``; 0 (0), 1 (1), 2 (1), 4 (1), 5 (1), every other edge at weight 63
     - one region; the run must finish
     - threshold broadcast
   * - label race
     - 5 (0), 0 (0)
     - {0, 1, 33} with root 1, label 0
     - R3
   * - absorb all
     - any tile with ``min_size = 513``
     - one region, label 0 everywhere
     - absorb

Measured results
----------------

The figures below come from a self-checking simulation of the engine alone (Verilator 5.046 and Icarus Verilog 13.0, the kit's SRAM model with ``FUNCTIONAL``), with a behavioural model of the sort banks and a sequential union-find reference.
It ran 22 tiles a configuration: the directed tests above, a striped tile in each direction, four tiles of random weights and eight synthetic natural tiles (6 to 30 colour regions with noise, 212 to 559 rejected edges).
All labels matched under Verilator at ``UF_SLOTS`` 4, 5, 8 and 16, with the collector's credits delayed at random and with ``sort_done`` before and after init ends, and over five more random seeds at 8 slots.
Under Icarus they matched at 4, 8 and 16 slots.
The same test fails when forwarding, the head stall or the threshold broadcast is removed from the RTL.

.. list-table:: Cycles per phase, mean over the eight natural tiles
   :header-rows: 1

   * - ``UF_SLOTS``
     - union
     - flatten
     - absorb
     - readout
     - engine total
     - worst tile
   * - 4
     - 5,348
     - 1,117
     - 272
     - 1,040
     - 7,778
     - 8,225
   * - 8
     - 4,272
     - 685
     - 264
     - 662
     - 5,882
     - 6,351
   * - 16
     - 4,156
     - 573
     - 263
     - 556
     - 5,549
     - 5,828

The flat tile takes 3,680 cycles at 8 slots (union 2,637).
At 8 slots a natural tile makes about 6,100 reads and 1,200 writes in the union pass, against 3,812 reads for the ends alone, and parent hits save about 1,000 more.
With the front's 620, 70 and about 1,000 cycles the slice comes to about 7,600 cycles a tile at 8 slots, within the 8,500 budget but above the 7,000 aimed at.
The union pass is bound by bank accesses to roots that the table does not hold, and the absorb pass by its scan of one rejected entry a cycle.

.. list-table:: Size after synthesis (Yosys with ABC, typical library, no scan or clock tree; an estimate)
   :header-rows: 1

   * - ``UF_SLOTS``
     - cells
     - area (um2)
   * - 4
     - 13,892
     - 226,118
   * - 8
     - 18,008
     - 284,373
   * - 16
     - 26,094
     - 403,011

At 8 slots the lanes take about 7,000 cells (16 of about 440), the write table 5,200, the mark vector 1,300 and the threshold pipeline 1,000.
This is about twice the plan's allowance for the engine, and the floorplan estimate of the slice must be redone with it.
