Output side of the top
======================

The output side takes finished label tiles from the four slices and sends them to the vision accelerator on m_axis.
It consists of the label stages (``u_label_stage0`` to ``u_label_stage3``), the collector (``u_collector``) in core_clk, and the asynchronous output FIFO (``u_fifo``), whose read side runs on acc_clk and drives m_axis from a register.
The same notes cover the reset synchronizers and the handshake that empties the FIFO when one domain resets alone, because the FIFO pointers are the only state that both domains share.

Slice boundary
--------------

Every signal between the top and a slice passes one register stage in the top (``rmu_slice_stage``) and one flop inside the slice, so each crossing of the 2 mm route costs one cycle each way.
The tile stages (``u_tile_stage0`` to ``u_tile_stage3``) sit in the north band above their slice, the label stages in the south strip below it.

.. list-table::
   :header-rows: 1

   * - instance
     - towards the slice
     - towards the top
   * - ``u_tile_stage<s>``
     - ``t_valid``, ``t_type``, ``t_data`` (35 bits)
     - ``t_credit``, ``t_done``
   * - ``u_label_stage<s>``
     - ``l_credit``
     - ``l_request``, ``l_valid``, ``l_last``, ``l_data`` (35 bits)

All stage flops are reset by the synchronized core_clk reset.

Collector
---------

The collector serves one slice at a time.
It keeps the order in which the registered ``l_request`` lines rose as six pairwise age bits, one per pair of slices.
A slice whose request rises is made younger than every slice already waiting, and among requests that rise in one cycle the lower slice number is older.
When no tile is in progress and the FIFO write side is running, the oldest waiting slice is granted.
All four label stages have the same delay, so the order seen by the collector is the order at the slice ports.

Credits are given one pulse a cycle.
At most 8 are outstanding (given but not yet answered by a beat), and exactly 257 are given for a tile, so a slice never holds a credit after its last beat.
While the tile is written, a credit is given only if the FIFO has room for every beat that can still arrive:

``fill + outstanding + write_valid < 16``

where ``fill`` is the write pointer minus the synchronized read pointer, seen from core_clk.
The read pointer seen here is late, so the test is conservative and the FIFO cannot overflow.
With m_axis running, the first 8 credits go out on consecutive cycles and then one follows each beat, as the label stream rules describe.
While a tile is being dropped (see below) credits need no FIFO room.

Each beat becomes one FIFO word one cycle later.
The slice's header beat is replaced by the output header:

.. list-table::
   :header-rows: 1

   * - bits
     - content written by the collector
   * - 15:0
     - tile ID from the header beat
   * - 23:16
     - malformed count, from ``malformed_pulse`` of the front, saturating at 255
   * - 30:24
     - core-side dropped count, saturating at 127
   * - 31
     - 0 (set on the read side)

Both counts restart from zero when a header is written, and a malformed pulse in that same cycle counts for the next header.

When the FIFO write side stops running (the acc_clk side is in reset or flushing), the tile in progress is dropped.
The collector keeps receiving it and giving credits up to its last beat, writes none of it, and adds one to the dropped count at the last beat.
A tile counts as in progress from its grant, so a tile granted just before the stop is dropped even if none of its words were written.
No slice is granted again until the write side runs.

Output FIFO
-----------

The FIFO holds 16 words of 33 bits (data and tlast) in flops.
Each word has its own clock gate (``rmu_clock_gate``), enabled by the write to that word, and the words have no reset.
The pointers are 5 bits, Gray-coded where they cross, and every crossing goes through ``rmu_sync2``.

Write side (``u_fifo/u_write``, core_clk)
  The binary write count steps with each write.
  Its Gray value is published to acc_clk through two pipeline stages and the register ``write_pointer_gray``, so a word becomes visible three cycles after it is written.
  The reason is given under the core_clk reset below.

Read side (``u_fifo/u_read``, acc_clk)
  The m_axis register is loaded from the word at the FIFO head.
  A word counts as read only when m_axis accepts it, so the word in the register is still in the FIFO and the read pointer points at it.
  An accept sets ``advance_pending``, and the read pointer and its binary copy step one cycle later.
  The read side keeps a packet position (0 for the header, 256 for the word with tlast).
  When it loads a header it sets bit 31 from the restart flag and leaves ``m_axis_tvalid`` low for one cycle, in which it adds the carried counts (below) to bits 30:24 and 23:16 of the register, both saturating.
  The header therefore costs one extra cycle per packet. When the FIFO holds words, the others go out back to back.

A word reaches m_axis about 4 core_clk and 4 acc_clk cycles after its beat arrives at the collector, and a header one acc_clk cycle later.
A read is seen by the write side about 3 acc_clk and 3 core_clk cycles after the accept, so the loop from a write to the space its read frees is about 14 core_clk cycles.
m_axis can take about 12 words in that time, so when the FIFO holds words, 16 of them keep it busy.

The FIFO sits in the long south strip, so the read path is kept short in logic.
Every acc_clk path between registers of the read side passes at most one of these, plus a few gates of control: an increment, a 5-bit compare, the 16:1 multiplexer or an 8-bit saturating add.

- The fetch index (the word that the next load takes) is a register with its one-hot copy ``fetch_select``, which drives the 16:1 multiplexer as an AND-OR. Outside RUN it follows the read count. In RUN it steps with each load to a precomputed ``fetch_index_next``.
- The read count, the read pointer and the one-hot head select ``head_select`` step to precomputed registers (``read_count_next``, ``read_pointer_gray_next``) when ``advance_pending`` is set.
- The header counts are added in place in the m_axis register, one cycle after the load, and the walk adds a discarded word's counts through two addend registers (below).

Resets
------

There are four reset nets on the output side.

.. list-table::
   :header-rows: 1

   * - net
     - from
     - clears
   * - ``core_reset_n``
     - ``u_core_reset_sync`` on ``core_rst_n``
     - front, stages, slices, collector, write-side handshake state
   * - ``acc_reset_n``
     - ``u_acc_reset_sync`` on ``acc_rst_n``
     - m_axis register, packet position, read-side handshake state
   * - ``core_pointer_rst_n``
     - ``u_fifo/u_core_pointer_reset`` on ``core_rst_n | acc_rst_n``
     - write count and its publication stages, synchronizers into core_clk
   * - ``acc_pointer_rst_n``
     - ``u_fifo/u_acc_pointer_reset`` on ``core_rst_n | acc_rst_n``
     - read pointer, head flag, carried counts, restart flag, synchronizers into acc_clk

The pointer nets are low only while both reset inputs are low together.
Every reset asserts asynchronously and releases after two flops of its own clock, and ``test_mode`` bypasses all four synchronizers.
All control flops are reset, so no control output (``m_axis_tvalid``, ``m_axis_tlast``, ``s_axis_tready``) is unknown after reset.

Reset handshake
---------------

A reset of one domain alone must not change the pointers that the other domain reads.
The domain that did not reset keeps its pointer, and the FIFO is emptied by moving the read pointer up to the write pointer once the write side has stopped.
Four flags cross between the domains.

.. list-table::
   :header-rows: 1

   * - flag
     - register
     - direction
     - meaning when high
   * - ``core_active``
     - ``u_fifo/u_write/core_active``
     - core to acc
     - the core_clk domain is out of reset
   * - ``hold``
     - ``u_fifo/u_write/hold``
     - core to acc
     - the write side is in HOLD and its published pointer is final
   * - ``stop_request``
     - ``u_fifo/u_read/state_wait``
     - acc to core
     - the read side asks the write side to stop
   * - ``flushed``
     - ``u_fifo/u_read/state_flushed``
     - acc to core
     - the read side has emptied the FIFO

Both state machines are one-hot, so every flag comes straight from a flop.

.. list-table:: Write side states (core_clk)
   :header-rows: 1

   * - state
     - writes
     - leaves for
   * - HOLD (core_clk reset state)
     - none
     - RELEASE when ``hold``, ``flushed`` and no ``stop_request`` are seen
   * - RELEASE
     - none
     - RUN after three cycles with neither ``flushed`` nor ``stop_request`` seen; HOLD on ``stop_request``
   * - RUN
     - yes
     - HOLD on ``stop_request``

``hold`` is raised in HOLD once the collector's write register is empty and the published pointer equals the write count.

.. list-table:: Read side states (acc_clk)
   :header-rows: 1

   * - state
     - m_axis
     - leaves for
   * - RUN
     - words from the FIFO
     - DRAIN when the core_clk domain is seen in reset
   * - DRAIN
     - completes a header being loaded, holds its word until accepted, then filler up to word 257
     - WAIT when no packet is open
   * - WAIT (acc_clk reset state)
     - idle, ``stop_request`` high
     - SETTLE when ``hold`` is seen and core_clk is out of reset
   * - SETTLE
     - idle
     - WALK after three cycles; WAIT if ``hold`` falls or core_clk resets
   * - WALK
     - idle
     - FLUSHED when the head reaches the write pointer; WAIT if core_clk resets
   * - FLUSHED
     - idle, ``flushed`` high
     - RUN when ``hold`` falls; WAIT if core_clk resets

SETTLE waits because ``hold`` and the write pointer cross on separate synchronizers.
``hold`` is launched one core_clk cycle after the pointer's last change, and both paths are bounded by one core_clk period, so the pointer can be at most one acc_clk cycle late at the synchronizer output, plus one cycle for the binary register behind it.

The walk discards one word a cycle by stepping the read pointer.
Every discarded word with tlast adds one to the carried dropped count.
If the discarded word is a header, its malformed and dropped fields are added to the carried counts, so counts already written into a header are not lost with it.
The read side knows whether the head word is a header from ``head_is_header``. It takes the tlast of each word stepped over, and it is set from the second cycle of FLUSHED, because the collector writes a header first after every flush. Without this, a walk that ends inside a tile cut by the stop would leave it low over the next header, and a second flush would lose that header's counts.
The counts of a discarded word are first taken into ``carried_dropped_addend`` and ``carried_malformed_addend`` as the pointer steps, and are added to the carried counts one cycle later.
The walk is done only when ``advance_pending`` is low, which is the cycle of the last addition, so FLUSHED always sees the final counts.
The carried counts go into the next header that is loaded and clear when that header is accepted.

Reset of core_clk alone
~~~~~~~~~~~~~~~~~~~~~~~

The write side enters HOLD and the collector, front and slices clear.
The read side sees ``core_active`` fall, finishes the open packet in DRAIN, and flushes once the core_clk domain is back and shows ``hold``.
The restart flag is set while core_clk is seen in reset, and it is cleared only when a header carrying it is accepted in RUN with core_clk running.
A header that was loaded before the reset and is accepted in DRAIN therefore leaves the flag set, and the first header loaded after the flush carries bit 31.

The reset falls on the collector at an arbitrary point of a clock cycle, so in that cycle the write register's valid can change next to the clock edge.
The word written in that cycle, and the step of the write count, cannot be trusted.
For this reason the pointer is published three cycles late.
``u_active_sync`` brings ``core_active`` back into core_clk as ``reset_pending``, which is high at the latest two edges after the reset.
While it is high the published pointer is frozen and the write count and both stages are rewound to it, so the suspect word is never published and is overwritten later.
Words written in the two or three cycles before the reset are dropped with it, and like every tile in flight they are not counted.

Reset of acc_clk alone
~~~~~~~~~~~~~~~~~~~~~~

The m_axis register clears and the read side starts in WAIT with ``stop_request`` high.
The write side sees it and enters HOLD, and the collector drops the tile in progress.
Words already in the collector's write register and the publication stages still reach the FIFO before ``hold`` rises, so a tile whose last word was written is counted by the walk and not by the collector.
The walk starts at the read pointer, which still points at the word that was in the m_axis register, so a tlast waiting there with tready low is counted as dropped.

Both resets
~~~~~~~~~~~

The pointer nets clear the pointers, the carried counts, the head flag and the synchronizers, and set the restart flag, so the first header after power-up has bit 31 set.
Both state machines start in their reset states and run the handshake over an empty FIFO, which took 20 acc_clk cycles after release in the bench.
Tiles wait in the slices meanwhile.

Races
-----

We worked through a reset of either domain arriving in every state of the other side and during a handshake already in progress.
The bench runs each row below with both resets at 100 ns.

.. list-table::
   :header-rows: 1

   * - first event
     - second reset arrives in
     - result
   * - core_clk reset
     - DRAIN, acc_clk reset
     - the open packet is cut at the accelerator, which shares the reset; the walk follows as after an acc_clk reset
   * - core_clk reset
     - DRAIN, core_clk reset
     - DRAIN continues; the write side stays in HOLD; one flush follows
   * - core_clk reset
     - WAIT, SETTLE or WALK, acc_clk reset
     - the read side restarts in WAIT; the read pointer and counts already stepped are kept, so the walk resumes where it stopped
   * - core_clk reset
     - SETTLE, WALK or FLUSHED, core_clk reset
     - the read side returns to WAIT and flushes again after the second reset; the pointer was frozen throughout
   * - core_clk reset
     - FLUSHED or RELEASE, acc_clk reset
     - ``stop_request`` returns the write side to HOLD; the three quiet cycles keep it out of RUN even if ``flushed`` is seen falling first
   * - core_clk reset
     - RELEASE, core_clk reset
     - the write side returns to HOLD; the read side, in FLUSHED or RUN, sees the reset and flushes again
   * - acc_clk reset
     - WAIT, SETTLE, WALK or FLUSHED, core_clk reset
     - the read side goes back to WAIT until core_clk is out of reset and ``hold`` is raised again
   * - acc_clk reset
     - SETTLE, WALK or FLUSHED, acc_clk reset
     - the read side restarts in WAIT; no state that the walk needs is in the acc_clk reset
   * - acc_clk reset
     - RELEASE, either reset
     - the write side returns to HOLD before it can reach RUN

Three further cases need no state of their own.

- If ``hold`` falls at the read side one cycle before ``core_active`` (core_clk reset while FLUSHED), the read side enters RUN for a cycle or two and then DRAIN. The FIFO is empty at that point, so nothing is sent.
- The registers kept through an acc_clk reset are updated one cycle after the acc_clk logic that decides them, through ``advance_pending``, ``discard_pending``, ``header_clear``, ``restart_clear`` and ``flush_clear``. An acc_clk reset next to a clock edge can leave one of these flops metastable for that cycle. It resolves like a synchronizer flop, and the pointer, head flag and counts behind it then step together or not at all.
- The pointer reset input is an OR of the two reset pins. If one reset is released as the other is asserted, the gate can give a short low pulse, and one pointer reset synchronizer can then clear and not the other. Each domain is in reset or in HOLD and WAIT anyway, and the walk moves the read pointer to whatever write pointer results, so the FIFO still restarts empty. The counts can be wrong in either direction, though. For example, with ``core_rst_n`` low from 0 to 100 ns and ``acc_rst_n`` falling at 99.9 ns, the write pointer can clear while the read pointer stays at 5, and the walk then runs round over 27 stale words and adds their tlast bits and header fields to the carried counts. The interface note therefore forbids such changes of the two reset inputs (clocks and resets).

Review cases
~~~~~~~~~~~~

Phantom tile after a core_clk reset
  With the FIFO empty and both pointers at 5, a core_clk reset alone changes neither pointer.
  The read side sees no word, sends nothing, and the first header after the flush carries bit 31.
  The bench checks that m_axis_tvalid stays low for 2,000 acc_clk cycles after the reset.
  With the write pointer cleared by the core_clk reset and the reset seen one acc_clk cycle later than the pointer, the same check finds a stale word sent and padded.

acc_clk reset in mid-tile
  With 100 of 257 words written, the write side stops and the collector drops the remaining 157 beats and counts the tile.
  The walk discards the written words, and if the header was among them its counts are carried.
  The next packet starts with a header, and the dropped field of a later header includes the tile.
  A tile whose tlast waits in the m_axis register with tready low is counted by the walk.

Minimum reset lengths
---------------------

With Tc = 9.708 ns, Ta = 12.048 ns and every crossing bounded by Tc, the handshake needs the following.

.. list-table::
   :header-rows: 1

   * - requirement
     - path
     - minimum
   * - the acc_clk side sees every core_clk reset
     - ``core_active`` is low for at least the reset length plus one Tc and must span one Ta at the synchronizer
     - about 12 ns
   * - after a core_clk reset the write side never takes an old ``flushed``
     - ``core_active`` falls, crosses (Tc), two synchronizer edges and the state change (3 Ta), ``flushed`` falls and crosses back (Tc, 2 Tc) in 75.0 ns; the write side acts on ``flushed`` at least 5 Tc (48.5 ns) after release
     - 26.5 ns
   * - the write side sees every acc_clk reset
     - ``stop_request`` stays high until the read side has seen ``hold``, at least 3 Ta
     - none
   * - the suspect word of a core_clk reset is never published
     - publication is three cycles late and ``reset_pending`` rises within two
     - none

The specified minimum length (interface note, clocks and resets) therefore covers the handshake with a margin of almost four on the tightest row at the rated clocks.
At slower clocks that row needs at most 2 Tc + 3 Ta', with Tc the crossing bound and Ta' the acc_clk period in use, which stays below the specified minimum at any pair of clock periods.

Timing exceptions
-----------------

Every crossing below is bounded by ``set_max_delay`` of one core_clk period (9.708 ns) with ``set_false_path -hold``.
The bound keeps the skew between the Gray pointer bits, and between a pointer and the flags, under one core_clk period, which SETTLE and the three-cycle publication rely on.

.. list-table::
   :header-rows: 1

   * - from
     - to
   * - ``u_fifo/u_write/write_pointer_gray[4:0]``
     - ``u_fifo/u_read/u_write_pointer_sync``, first flops
   * - ``u_fifo/u_write/hold``
     - ``u_fifo/u_read/u_hold_sync``, first flop
   * - ``u_fifo/u_write/core_active``
     - ``u_fifo/u_read/u_core_active_sync``, first flop
   * - ``u_fifo/u_memory/gen_word[*].word[32:0]``
     - ``u_fifo/u_read/m_axis_tdata[*]``, ``m_axis_tlast``, ``head_is_header``, ``carried_dropped_addend[*]``, ``carried_malformed_addend[*]``
   * - ``u_fifo/u_read/read_pointer_gray[4:0]``
     - ``u_fifo/u_write/u_read_pointer_sync``, first flops
   * - ``u_fifo/u_read/state_flushed``
     - ``u_fifo/u_write/u_flushed_sync``, first flop
   * - ``u_fifo/u_read/state_wait``
     - ``u_fifo/u_write/u_stop_sync``, first flop

The FIFO words are read combinationally in acc_clk, only into these registers.
The constraint names them by prefix (``carried_dropped*``, ``carried_malformed*``), which also takes in the carried counts, but the words reach the carried counts only through the addends.
A word is published three core_clk cycles after it is written and then passes two synchronizer flops, so the bound of one core_clk period leaves it stable long before it is loaded.

The reset inputs ``core_rst_n`` and ``acc_rst_n`` reach only the asynchronous clears of ``u_core_reset_sync``, ``u_acc_reset_sync``, ``u_fifo/u_core_pointer_reset`` and ``u_fifo/u_acc_pointer_reset``, through the OR gate for the last two.
They are asynchronous by definition and are re-timed by those synchronizers. In func the paths from the two ports to these eight clear pins are bounded by ``set_max_delay`` of one core_clk period (9.708 ns), with no hold check.
The synchronized resets are timed normally (recovery and removal) in their own clock.

Verification
------------

We checked the output side with a block-level bench built around ``rmu`` with the slices and the front replaced by label sources, at the two clock periods above, in Verilator and Icarus.
It covers traffic with m_axis backpressure, the grant order, saturation of the malformed field, each reset alone in mid-traffic, both resets, a reset in each state of the handshake, 40 random resets at 100 ns (alone, together and overlapping), and the two review cases.
After every phase it drains the unit, sends one tile to carry the remaining counts, and requires that every tile a slice finished is delivered once or reported dropped, and that every malformed pulse is reported.
Over a core_clk reset the check only bounds the loss, because tiles in flight are lost uncounted.
Bad versions of the RTL were run to see each check fail: the write pointer cleared by a core_clk reset, the collector writing while the FIFO is held, a walk that does not count tlast, an unreset ``m_axis_tvalid``, and a reversed tie order.
The real slices and front were not part of this bench.
Dropped-field saturation at 127 was not reached there, because at most two tiles are dropped per reset.
The top testbench reaches it in its ``acc_reset`` run, where 132 back-to-back ``acc_clk`` resets lose 133 tiles between two headers and the next header reports 127. Its reset tests are listed in the interface note.
