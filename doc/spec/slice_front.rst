Slice front
===========

The slice front takes a tile's edge stream from the dispatcher, counts the edge weights, turns the counts into sort offsets and scatters every edge ID into the two sort banks in weight order.
It then hands the banks to the union-find engine and passes the engine's label stream out to the collector.
Every slice port is registered on both sides, so the front sees each beat one cycle after the port and drives every output from a flop.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - contents
   * - ``rmu_slice``
     - front clock gate, histogram input select, sort bank select, sort banks (two ``rmu_sram_1024x16``), ``uf_engine``, tied-off ``scan_out``
   * - ``slice_input``
     - receive flops for ``t_valid``, ``t_type``, ``t_data[27:0]``, the ``t_credit`` flop, the eight-beat pass-2 input buffer
   * - ``slice_control``
     - tile phase, tile parameters, ``tile_start``, ``sort_done``, bank ownership, clock gate enables
   * - ``slice_histogram``
     - 64 buckets, increments, prefix sum, ``split`` and ``edge_count``, two offset read ports, its own clock gate
   * - ``slice_scatter``
     - step sequencing, admission, place stage, two bank write queues, bank write registers
   * - ``slice_label_port``
     - ``l_request``, ``l_valid``, ``l_data``, ``l_last`` and ``t_done`` flops, the ``l_credit`` flop towards the engine

``test_mode`` and ``scan_in`` are not read in the RTL and ``scan_out`` is tied low. The chains are inserted by the flow.
``t_data[31:28]`` carries nothing in any beat and is not registered.

Phases
------

A tile runs through the phases below. Header A is only taken in ``IDLE`` and header B only in ``HEADER``.
The phase flags that drive wide selects (``prefix_enable``, ``scatter_enable``, ``engine_owns_banks``) are registered from the next phase, so no bucket bit sees a state decode.

.. list-table::
   :header-rows: 1

   * - phase
     - entered on
     - work
   * - ``IDLE``
     - reset, engine ``done``
     - nothing, front clocks stopped
   * - ``HEADER``
     - header A (tile ID, ``min_size``)
     - buckets and the scatter's beat counter cleared
   * - ``HISTOGRAM``
     - header B (``k``), ``tile_start`` to the engine
     - pass-1 counting
   * - ``PREFIX``
     - 512th pass-1 beat received
     - exclusive prefix sum, 64 cycles
   * - ``SCATTER``
     - last prefix step
     - pass-2 scatter and queue drain
   * - ``ENGINE``
     - scatter drained, ``sort_done`` to the engine
     - engine owns the sort banks until its ``done``

Histogram
---------

The 64 buckets are 11-bit flops. In pass 1 every received beat adds its valid edges to their buckets in the cycle after the port, up to four increments a cycle.
Each bucket adds the number of matching edges of the beat, so edges of one beat that share a weight and beats that hit one bucket back to back need no forwarding.

The prefix sum rotates the buckets down one place a cycle while a running sum is written into bucket 63.
Bucket 0 therefore always holds the next count, and after 64 steps bucket w holds the start offset of weight w.
No 64-way read is needed for the prefix.
``split`` is the running sum at step 32 and ``edge_count`` the running sum after step 63.
Both are held until the next tile's prefix, which covers the engine's need to hold them until ``done``.

In pass 2 the same increment logic moves the offsets on, two edges a step, and two read ports give the offsets of the step's edges.

Scatter
-------

A pass-2 beat is scattered from the head of the input buffer in two steps, E and S first, then SE and SW.
The second step is skipped when it holds no valid edge (bottom row), so a tile takes 15 x 32 x 2 + 32 = 992 steps.
Two edges a step match the two bank writes a cycle, and it halves the offset read ports against a four-edge step.

In a step the first valid edge takes position ``offset[w]`` and the second ``offset[w] + 1`` if both have weight w, else its own bucket's offset.
Both buckets move on at the end of the step, so the next step reads the new offsets directly.
Edges leave in beat order and, within a beat, in direction order, so the sort is stable.

The step registers its edges in the place stage with position p and sort word.
The next cycle it pushes each edge into the queue of bank ``p[0]`` and the queue head moves into the bank write register, which writes at address ``p[10:1]``.

.. list-table::
   :header-rows: 1

   * - sort word bits
     - field
   * - 15:11
     - weight bits 4:0
   * - 10:2
     - pixel index (the pass-2 beat count)
   * - 1:0
     - direction code

A beat leaves the input buffer, and ``t_credit`` pulses one cycle later, when its last step goes ahead.

Write queue sizing
~~~~~~~~~~~~~~~~~~

Each bank has an 8-entry queue of 26 bits (address and sort word).
A per-bank counter holds the entries held and the edges admitted but not yet pushed, and room is the depth less that count.
The counter resets to zero, because the front clock is stopped in reset and a reset held low from power-up has no falling edge in a two-state simulation.
A step goes ahead only when both rooms can take all of its valid edges, because the bank split needs the 64-way offset read and the step decision already gates every bucket.
Room is then charged with the exact split, so only the check is conservative.

We size the queue as follows.

- Each bank writes one edge a cycle and receives about 953 of the 1,906 edges of a tile, so a bank is busy nearly every cycle of the 992 steps.
- An edge holds room from its step through the place stage until the write register takes it, at least three cycles, so about three entries are held in steady state.
- The check asks for two free entries in each bank for every step.
- Consecutive steps that send both edges to one bank build a short backlog on that bank, and the queue must absorb it without stopping the other bank.

That gives five entries and a margin for backlogs, and we round to 8 so that the pointers wrap freely.
In simulation a depth of 4 stretched pass 2 to 1,085 and 1,201 cycles on image and uniformly random tiles, against 999 and 1,042 at a depth of 8.
The deepest fill seen at a depth of 8 was 6.

Sort bank ownership
-------------------

The scatter drives both banks (write only) until it has drained.
``sort_done`` pulses in the second cycle after the edge of the last bank write. From that cycle until the engine's ``done`` the bank inputs select the engine's ``sort_*`` outputs.
The bank outputs go straight to the engine.

A bank is enabled only in a cycle with an access (a scatter write, an engine read or the write of a rejected edge).
Between writes the scatter's bank registers keep the last word, so an enable left high would write that word again in every idle cycle.

Clock gating
------------

.. list-table::
   :header-rows: 1

   * - gate
     - enable
     - clocks
   * - ``u_front_clock_gate``
     - registered ``HEADER`` to ``SCATTER`` phase, or a received beat
     - input buffer, scatter
   * - ``u_histogram.u_clock_gate``
     - header A, a pass-1 beat, a pass-2 step, or ``PREFIX``
     - buckets, prefix registers, ``split``, ``edge_count``

Receive flops, control, tile parameters and the label port run on ``core_clk``.
Both gates are closed in ``IDLE`` and ``ENGINE``, and the histogram gate is also closed on every scatter cycle without a step.

Cycle counts
------------

Counts are in ``core_clk`` cycles, with back-to-back beats from the dispatcher and the top's boundary flops modelled on ``t_credit`` and on the beats.

.. list-table::
   :header-rows: 1

   * - phase
     - cycles
   * - header A at the port to first prefix cycle
     - 515 (2 headers, 512 pass-1 beats, receive flop)
   * - prefix sum
     - 64
   * - pass 2, first scatter cycle to ``sort_done``
     - 992 steps at least, see below
   * - ``done`` from the engine to ``t_done``
     - 1

Pass 2 measured with a stand-in engine, in Verilator and Icarus (identical counts):

.. list-table::
   :header-rows: 1

   * - tile
     - pass 2 cycles
   * - uniform weight (all 0, all 63)
     - 995
   * - two synthetic images, smoothed and weighted as in the interface
     - 999, 1,001
   * - uniformly random weights
     - 1,042
   * - weights chosen to put the edges of each beat in one bank
     - 1,067
   * - each bucket used once per 16 beats, so 16 beats in a row send every edge to one bank
     - 1,737

The last case is a worst case that no smoothed image produces. With random stalls on the tile stream pass 2 stayed within 16 cycles of these figures.

Simultaneous events
-------------------

- Edges of one pass-1 beat with one weight all count in the same cycle.
- When consecutive steps hit one bucket, the bucket is read and written in the first step's cycle and the next step reads the new value.
- Two edges of one step with one weight take consecutive positions, E before S and SE before SW, and therefore opposite banks.
- Two edges of one step to one bank are pushed in the same cycle, the first edge into the lower entry.
- A step that would overrun a queue's room waits whole at the head. A beat's first step can have gone while its second waits, and ``t_credit`` follows only the second.
- A push and a drain on one queue in the same cycle both take effect.
- Pass-2 beats that arrive during pass 1 or the prefix wait in the input buffer, which holds all 8 that the dispatcher's credits allow.
- Engine ``done`` returns the front to ``IDLE`` at the same edge that sets ``t_done``, so a header that follows ``t_done`` always finds the front idle.

Reset
-----

``core_rst_n`` clears every control flop, the queues, the input buffer count and the label port, so the slice holds no tile afterwards.
Buckets, queue entries and the input buffer data have no reset. Buckets are cleared by header A, and the others are only read behind a valid count.
A reset after 300 pass-1 beats, after 200 pass-2 beats and after 100 label beats was simulated, and the next tile sorted correctly each time.

Size and timing estimate
------------------------

A Yosys mapping to the slow-corner library, without scan, gives 1,653 flops and about 13,000 cells for the front and label port, of which the histogram takes about 6,500 (743 flops).
With OpenROAD buffering and sizing on that netlist, but no placement or wires, the worst setup slack at 9.708 ns and 0.292 ns uncertainty is +0.12 ns.
The path runs from the step decision to the shift enable of the input buffer. Both figures are estimates to be replaced by the flow's.
