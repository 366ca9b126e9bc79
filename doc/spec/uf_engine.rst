Union-find engine
=================

The engine ``uf_engine`` turns the sorted edge list of a tile into 512 labels.
It owns the two node banks and runs five phases in turn: node initialization, the union pass, the flatten sweep, the absorb pass and the readout.
All four passes share one machine of ``UF_SLOTS`` find slots, one arbiter per node bank, a pending-write table and a commit unit.
Its boundary is given in the module boundaries note (section "Slice front and union-find engine"), and the results it must reproduce exactly are those of the interface note (section "Segmentation").

We count bank accesses rather than find latency, because each node bank serves one access a cycle and the engine keeps both banks busy for most of a tile.

Node banks
----------

Node n (the pixel index ``32 * y + x``) lives in bank ``n[0]`` at address ``n[8:1]``, which is the ``{y, x[4:1]}`` of the plan.
Both banks are ``rmu_sram_256x32`` wrappers inside the engine.

.. list-table:: Node word
   :header-rows: 1

   * - bits
     - field
     - meaning in a root
     - meaning in any other node
   * - 31:23
     - ``thr``
     - merge threshold, fixed point 6.3; during readout, the label once ``size`` is 0
     - unused
   * - 22:13
     - ``size``
     - pixels in the region (1 to 512); 0 marks a labelled root during readout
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
A node that is not a root never becomes one again, and its parent is always an ancestor, so any write of an ancestor into its parent field is safe at any time.
That property is what lets compression writes bypass the ordering rules below.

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
     - 2 reads per edge, 1 more per step off a root, 2 writes per merge, 1 per compression
   * - flatten
     - union drained
     - nodes 0 to 511
     - 512 reads, 1 more per non-root, 1 write per node at depth 2 or more
   * - absorb
     - flatten drained
     - rejected list, entries with a marked end only
     - as union, for the entries kept
   * - readout
     - absorb drained
     - nodes 0 to 511
     - 512 reads, 1 more per non-root, 1 label write per region

A phase is drained when every item has been fetched and committed, the pending-write table is empty and the threshold pipeline is empty.
The front runs passes 1 and 2 (about 1,700 cycles) while init takes 256, so init never waits for the front.

Find slots
----------

A slot holds one work item: an edge (union, absorb) or a node (flatten, readout).
Slots are filled in order at the tail pointer and retire in order at the head pointer, so the head slot holds the oldest item and slot age is ``(slot - head) mod UF_SLOTS``.
Each slot has two find lanes, lane A for the edge's first end ``u = index`` and lane B for ``v``.
In node phases lane B is idle.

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

.. list-table:: Lane state
   :header-rows: 1

   * - field
     - width
     - meaning
   * - ``state``
     - 2
     - idle, request, wait, found
   * - ``node``
     - 9
     - node being read, or the root once found
   * - ``delay``
     - 2
     - cycles left until the read data arrives
   * - ``deep``
     - 1
     - a node other than the start was read and was not a root
   * - ``compress``
     - 1
     - a compression write of the start node is still to be granted
   * - ``thr``, ``size``, ``rank``
     - 9, 10, 4
     - the root's word, kept up to date by the broadcasts
   * - ``pending``
     - 1
     - ``thr`` is only a lower bound, the threshold pipeline has not delivered yet

A lane starts in request with its start node.
It walks parent links one read at a time.
When a read returns a word whose parent equals the node read, the lane enters found and keeps the word.
If ``deep`` is then set, the start node's parent is not the root, and the lane raises ``compress``.
The compression write stores ``{0, 0, 0, root}`` at the start node and is granted like a read.
The readout makes no compression writes, since nothing reads the nodes after it.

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
     - the macro drives ``read_data``; it is loaded into the bank data register at the end of the cycle
   * - 3
     - the bank data register is forwarded through the pending-write table; the lane compares the parent with the node read, enters found or requests the parent in the same cycle (this is cycle 0 of the next step)

The bank keeps the node number of each read in a three-stage tag pipeline beside the input and data registers, so the forwarding match of cycle 3 compares registered values and only the final word select sits on the data path.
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
     - pending-write table, lowest entry index first
     - a full table stalls every commit
   * - 3
     - lanes, oldest slot first, lane A before lane B; a lane asks for either a read or its compression write
     - the head slot gates every commit

Two lanes that need the same node each get their own read; nothing is merged.
Two compression writes to one node both store an ancestor, so their order is free.

Pending-write table
-------------------

Every write that changes a root (a merge or a label) goes through the pending-write table, which has 8 entries.
Each entry holds one node and its newest word, so a node appears at most once.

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
   * - ``pending``
     - 1
     - ``thr`` waits for the threshold pipeline; the entry may not be written
   * - ``dirty``
     - 1
     - the word has not yet been granted to the bank
   * - ``hold``
     - 2
     - cycles left after the last grant

The rules:

- A commit that writes node n updates the entry of n if there is one, else takes a free entry. It sets ``dirty`` and, for a merge winner in the union pass, ``pending``. A commit needs two free entries, whether or not it will use them, to keep the check out of the commit path.
- An entry that is dirty and not pending requests its bank. On the grant ``dirty`` clears and ``hold`` is set to 2.
- ``hold`` counts down each cycle. The entry is freed when ``hold`` reaches 0 while it is neither dirty nor pending, so it stays visible through cycle 2 of its own write, the last cycle in which a read sampled before that write is used.
- Every read is forwarded in its cycle 3: if the table holds the node, the lane gets the table word and not the bank data.

Because the table always holds the newest word, forwarding may give a read a word newer than the one it sampled, which is always safe.
Compression writes do not enter the table. A stale parent seen by a read is still an ancestor, so they need no forwarding and no order against the table.

Commit unit
-----------

The commit unit looks only at the head slot.
The head can retire when its lanes are found (or idle) with no compression outstanding, and none of the stall conditions below holds.

.. list-table:: Commit rules
   :header-rows: 1

   * - phase
     - roots ``a = b``
     - roots differ
   * - union
     - internal, retire
     - merge when ``8w <= thr(a)`` and ``8w <= thr(b)``, else reject: the sort word is written to the rejected list
   * - absorb
     - retire
     - merge when ``size(a) < min_size`` or ``size(b) < min_size``, else retire
   * - flatten
     - shift ``size(a) < min_size`` into the mark vector
     -
   * - readout
     - if ``size(a) = 0`` the label is ``thr(a)``; else the label is the node's own index, and the root is written with ``thr = index``, ``size = 0``
     -

A merge makes the root of higher rank the parent.
On equal rank the lower node index becomes the parent and its rank grows by one, saturating at 15.
The loser's entry gets its parent set to the winner, the winner's entry gets the summed size and the new rank.
In the union pass the winner's ``thr`` is written as ``8w`` with ``pending`` set until the threshold pipeline delivers ``T(w, size)``.
``8w`` is a lower bound of ``T(w, size)`` (``8w <= 504``), so a later edge of the same weight passes the test on it exactly, and chains of merges at one weight do not wait for the multiplier.

.. list-table:: Commit stalls
   :header-rows: 1

   * - condition
     - why
   * - a root of the head equals a node of the commit broadcast now valid
     - the head's lanes take that broadcast only at the end of this cycle
   * - union, roots differ, a root with ``pending`` fails ``8w <= thr`` on its lower bound
     - the exact threshold is still in the pipeline
   * - a merge or label and fewer than two free table entries
     - no room for the writes
   * - readout and the label buffer is full
     - no room for the label

Broadcasts
~~~~~~~~~~

A commit that writes a root loads the commit broadcast register at the end of its cycle: ``loser``, ``winner`` and the winner's new word.
A label write broadcasts with ``loser = winner = root``.
In the next cycle every found lane whose root equals ``loser`` or ``winner`` takes the winner as its root and the new word.
This is the check against the other slots: a slot whose root was changed by an older commit continues from the new root without a bank access.

The threshold pipeline delivers ``(winner, size, thr)`` into the table entry and the threshold broadcast register at the same clock edge.
In the next cycle every found lane with that root, ``pending`` set and the same ``size`` takes ``thr`` and clears ``pending``.
``size`` tags the result: if the winner merged again before its threshold arrived, its size has grown, and the stale result is ignored by the table and by the lanes.
Where both broadcasts match one lane, the commit broadcast wins, because it is newer.

Threshold pipeline
~~~~~~~~~~~~~~~~~~

``T(w, n) = min(511, 8w + ((k * R(n)) >> 9))`` takes four cycles after the commit cycle, one result a cycle.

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
     - sum, shift by 9, add ``8w``, saturate to 511; written into the table entry and the threshold broadcast

Init writes ``thr = min(511, 8k)``, which equals ``T(0, 1)`` because ``R(1) = 4096``.

Edge fetch and rejected list
----------------------------

The fetch reads one sort position a cycle into a four-entry edge queue, counting reads in flight against the queue space.
The sort bank read takes three cycles (address flop, macro, data flop) like a node read.
Weight bit 5 is ``p >= split``.
A rejected edge is written back to sort position ``q``, the count of rejects so far, with its original sort word.
``q`` never passes the position of the edge itself, so the write never lands on an unread entry.
The reject write has priority over the fetch read on its bank, so the single reject register drains every cycle it is loaded.

Flatten and marks
-----------------

The flatten sweep finds the root of every node in index order with compression, so afterwards every node is at depth 1 at most.
It retires in index order and shifts one bit a node into the 512-bit mark vector, set when the node's region is smaller than ``min_size``.
The mark vector is a shift register on its own gated clock, so it has no write decoder.

Absorb pass
-----------

The absorb pass fetches the rejected list in order.
Each entry is looked up in the mark vector at both ends and dropped when neither end is marked.
Regions only grow, so such an entry can never merge.
The others go through the slots with the absorb rule.
Thresholds are not used after the union pass, and absorb merges leave ``pending`` clear.

Readout
-------

The readout finds the root of every node in index order, several in flight, retiring in index order.
The first node of a region to retire writes its own index into the root, and every later one reads it.
A later find that read the root before that write sees the new word either through the commit broadcast (it was already found) or through the table (its read returns later), and the head stall covers the cycle in between.
So the label is the lowest index of the region, whatever root the union pass chose.

Labels are packed two to a word, the even node in bits 15:0, into a two-word label buffer.
``l_request`` rises when the readout starts and falls with the header beat.
Every beat, the header included, spends one credit.
``done`` pulses the cycle after the beat with ``l_last``.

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
   * - a commit writes a node whose table entry is still dirty, pending or in its hold window
     - the entry is updated in place and written again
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
They use the RTL's cycle structure: arbitration, input register, macro, data register, forwarding in the cycle of use, the pending-write table with its hold window, the broadcast registers, the head stall and the threshold pipeline.

.. list-table::
   :header-rows: 1

   * - model
     - size
     - checks
     - result
   * - ``union.m``
     - 4 nodes (2 a bank), 2 slots, 5 edges of free ends and free arrival times, 3 table entries, 3 threshold stages
     - at every commit the head's roots, sizes and ranks equal the newest node words and the sequential union-find's decision; commits in edge order; the newest node words always form a forest of the committed partition with correct sizes; final bank contents; deadlock
     - 4,594,663 states, no error, 89 s
   * - ``readout.m``
     - every forest of 5 nodes, 3 slots, 3 table entries
     - every retired label equals the lowest index of the region; retirement in index order; every run can finish
     - 703,765 states, no error, 16 s

The merge rule is abstracted.
Each edge carries a free accept bit, used by the engine and by the sequential reference alike, and a free "slow" bit, which stalls the commit while a root of the head has ``pending`` set.
That covers every merge outcome and every wait for the threshold pipeline without the arithmetic.
Deadlock is found by Rumur's stuttering check, since apart from the bounded arrivals the pipeline is deterministic and a stuck pipeline ends in a state that only leads to itself.

Left out, with the reason:

- the sort banks, the fetch queue and the reject writes, which share no state with the node words (free arrival times cover every fetch timing);
- the flatten and absorb passes, which run the same pipeline with other commit rules, and init;
- label packing and credits;
- 8 table entries (3 are modeled, and the full table is reached) and rank saturation at 15 (modeled at 3).

What the models decided
~~~~~~~~~~~~~~~~~~~~~~~

Each rule below was removed in turn from the model, and each removal fails.

.. list-table::
   :header-rows: 1

   * - variant
     - failure
     - so the design
   * - no forwarding from the table
     - stale root at commit: a read of a loser sampled before its write returns it as a root (R2)
     - forwards every returning read
   * - hold of 1 cycle after the grant
     - stale size at commit: a read sampled in the cycle of the grant misses the entry
     - keeps an entry through cycle 2 of its write
   * - no head stall on the broadcast
     - stale root at commit: the head commits on a root that the previous commit just replaced
     - stalls the head for that cycle
   * - broadcast not applied to found lanes
     - stale root at commit
     - updates found lanes from the broadcast
   * - table takes the threshold one cycle after the broadcast register
     - deadlock: a read returning in that cycle gets ``pending`` from the table and misses the broadcast, so the head waits for ever
     - writes the table entry and the broadcast register at the same edge
   * - readout without the label broadcast, the head stall or forwarding
     - a later node of the region retires with its own index (R3)
     - uses all three

One entry per node, updated in place, was chosen before the model: with two entries for one node the forwarding would need an age order.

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
     - hold window
   * - flat tile
     - every edge at weight 0, any ``k``
     - one region, label 0 everywhere
     - hold window, table full, chains at one weight
   * - threshold race
     - ``k = 4095``; the E edges of even pixels of row 0 (IDs 0, 8, ..., 120) at weight 0, then the S edges of row 0 (IDs 1, 5, ..., 125) at weight 1
     - from the reference model; the run must finish
     - threshold broadcast
   * - label race
     - 5 (0), 0 (0)
     - {0, 1, 33} with root 1, label 0
     - R3
   * - absorb all
     - any tile with ``min_size = 513``
     - one region, label 0 everywhere
     - absorb

Measured cycles
---------------

To be completed with the simulation figures.
