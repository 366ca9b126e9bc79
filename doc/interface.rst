Sarpsborg-RMU interface
=======================

The region-merging unit takes RGB tiles on one AXI4-Stream and returns one 16-bit label a pixel on another.
This note gives everything that is seen at the ports of the top (``rmu``) and of the segmentation slice (``rmu_slice``).
The reference model (``model/rmu_model.py``) implements every rule below and is the oracle of the testbench.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - main clock, rated 103 MHz
   * - ``acc_clk``
     - in
     - 1
     -
     - output clock, rated 83 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - main reset, active low
   * - ``acc_rst_n``
     - in
     - 1
     - async
     - output-side reset, active low
   * - ``s_axis_tdata``
     - in
     - 32
     - core_clk
     - input word
   * - ``s_axis_tvalid``
     - in
     - 1
     - core_clk
     - input word valid
   * - ``s_axis_tready``
     - out
     - 1
     - core_clk
     - input word accepted when high with ``s_axis_tvalid``
   * - ``s_axis_tlast``
     - in
     - 1
     - core_clk
     - last word of a packet
   * - ``m_axis_tdata``
     - out
     - 32
     - acc_clk
     - output word
   * - ``m_axis_tvalid``
     - out
     - 1
     - acc_clk
     - output word valid
   * - ``m_axis_tready``
     - in
     - 1
     - acc_clk
     - output word accepted when high with ``m_axis_tvalid``
   * - ``m_axis_tlast``
     - out
     - 1
     - acc_clk
     - last word of a label tile
   * - ``test_mode``
     - in
     - 1
     - static
     - bypasses the reset synchronizers; 0 in functional use
   * - ``scan_en``
     - in
     - 1
     - static in func
     - scan shift enable; 0 in functional use
   * - ``scan_in``
     - in
     - 20
     - core_clk
     - scan chain inputs; chains 0 to 3 are the top's own flops, chain 4+4s+c is chain c of slice s
   * - ``scan_out``
     - out
     - 20
     - core_clk
     - scan chain outputs, numbered as ``scan_in``

Both streams follow AXI4-Stream: a word moves on a rising edge where valid and ready are both high, and a source holds its word and valid until then.

Input packets
-------------

Every packet starts with a header word. Bits 31:24 of the header carry the packet type.

.. list-table::
   :header-rows: 1

   * - type (bits 31:24)
     - packet
     - length in words, header included
   * - ``0xA5``
     - tile
     - 613
   * - ``0xC3``
     - configuration
     - 3
   * - any other
     - malformed
     - consumed to ``tlast``

Tile header bits 15:0 carry the tile ID, which is returned in the output header. Bits 23:16 of every header and bits 15:0 of a configuration header are ignored.

A tile packet holds 34 x 18 pixels in raster order (row 0 first, left to right), one pixel a word, so the header is followed by 612 pixel words and ``tlast`` is on the 612th.
Pixel word bits 23:16 are red, 15:8 green and 7:0 blue, and bits 31:24 must be zero.
Pixel (0, 0) of the tile proper is apron pixel (1, 1), so the apron is one pixel all round.

A configuration packet carries two payload words.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
     - reset value
   * - 1
     - 11:0
     - ``k``, unsigned integer
     - 256
   * - 1
     - 25:16
     - ``min_size``, minimum region size in pixels
     - 8
   * - 2
     - 7:0
     - ``gain_r``, unsigned 4.4 fixed point (16 is 1.0)
     - 16
   * - 2
     - 15:8
     - ``gain_g``
     - 16
   * - 2
     - 23:16
     - ``gain_b``
     - 16

Other payload bits are ignored.
A ``min_size`` above 512 is used as given, so every region of the tile that is not the whole tile is absorbed.

Receiver rules
~~~~~~~~~~~~~~

- A configuration packet is collected in a staging register. It is copied to the shadow set only when ``tlast`` comes on exactly its third word.
- A tile header copies the shadow set into the configuration set of the tile buffer that the tile is written to. Both preprocessor passes and the dispatcher use that set, so a configuration packet applies from the next tile header on, and never inside a tile.
- A packet is malformed when its type is unknown, when ``tlast`` comes early or late, or when a pixel word has a nonzero bit in 31:24. A malformed packet is consumed up to and including its ``tlast``, changes no configuration and fills no buffer, and adds one to the malformed count.
- A word with ``tlast`` that is a header alone is a malformed packet of one word.
- Pixel words never carry a valid type, so the tail of a tile that was cut by a reset is always taken as malformed.

``s_axis_tready`` is high when the receiver holds a free tile buffer (two buffers, ping-pong) and the ``core_clk`` domain is out of reset. It is low while both buffers hold tiles, while ``core_rst_n`` is low, and for the two cycles after its release in which the reset synchronizer still holds the domain. The receiver takes a free buffer at a header and keeps it through the packet, so configuration and malformed packets are accepted only while a buffer is free as well.

A tile buffer is free again once the preprocessor's second pass over it has read its last pixel.

Segmentation
------------

Preprocessing
~~~~~~~~~~~~~

For each apron pixel, each channel is scaled: ``c' = min(255, (c * gain) >> 4)``.

Each tile pixel (x, y), with x from 0 to 31 and y from 0 to 15, is smoothed per channel over the 3 x 3 apron window centred on it, with the binomial kernel [1 2 1; 2 4 2; 1 2 1]:
``s = (sum + 8) >> 4``.

Each smoothed pixel p = (x, y) has up to four forward edges, in this order:

.. list-table::
   :header-rows: 1

   * - direction code
     - name
     - other end
     - exists when
   * - 0
     - E
     - (x+1, y)
     - x < 31
   * - 1
     - S
     - (x, y+1)
     - y < 15
   * - 2
     - SE
     - (x+1, y+1)
     - x < 31 and y < 15
   * - 3
     - SW
     - (x-1, y+1)
     - x > 0 and y < 15

That gives 1,906 edges a tile. The weight is the L1 colour distance of the two smoothed pixels, quantized to 6 bits:
``d = |r1-r2| + |g1-g2| + |b1-b2|`` and ``w = min(63, d >> 2)``.

The edge ID is ``{index, direction}`` (11 bits), where the pixel index is ``32 * y + x``.

Sorted order
~~~~~~~~~~~~

Edges are sorted by weight, ascending. Edges of one weight stay in order of pixel index, then direction code. This is the order in which a counting sort over the raster stream leaves them.

Union pass
~~~~~~~~~~

Every pixel starts as its own region of size 1 with threshold ``thr = T(0, 1)``, where

- ``T(w, n) = min(511, 8 * w + ((k * R(n)) >> 9))`` is the merge threshold, fixed point 6.3;
- ``R(n) = floor(4096 / m) >> e``, with ``m = n`` and ``e = 0`` for n < 32, and otherwise m the top five bits of n (16 to 31) and e the number of bits below them. For example R(1) = 4096, R(31) = 132, R(40) = floor(4096/20) >> 1 = 102, R(512) = 256 >> 5 = 8.

Edges are taken in sorted order. For an edge (u, v, w), let a and b be the regions of u and v.

- If a equals b, the edge is internal and nothing happens.
- If ``8 * w <= thr(a)`` and ``8 * w <= thr(b)``, the regions merge. The new region has size ``size(a) + size(b)`` and threshold ``T(w, size(a) + size(b))``.
- Otherwise the edge is rejected, and kept in a list in sorted order.

Absorb pass
~~~~~~~~~~~

The rejected edges are then taken again in sorted order. Where the regions of the two ends differ and either has a size below ``min_size``, they merge.

Labels
~~~~~~

The label of a pixel is the lowest pixel index in its region (0 to 511), zero-extended to 16 bits. Labels do not depend on which root the engine chose or on the order in which its slots finished.

Output packets
--------------

Each tile gives one packet of 257 words on m_axis: a header, then 256 label words. Label word j (1 to 256) holds pixel ``2j-2`` in bits 15:0 and pixel ``2j-1`` in bits 31:16. ``tlast`` is on word 257.

.. list-table::
   :header-rows: 1

   * - header bits
     - field
   * - 15:0
     - tile ID from the tile header
   * - 23:16
     - malformed packets since the previous header, saturating at 255
   * - 30:24
     - tiles dropped since the previous header, saturating at 127
   * - 31
     - set on the header of the first tile that leaves after a ``core_clk`` reset (power-up included). The packet that the reset cuts keeps the value it had

Tiles leave in the order in which their slices finish. Where two slices finish in one cycle the lower slice number goes first. The order of tiles on m_axis is therefore not the order in which they arrived, and users match tiles by ID.

Counts that were due in a header discarded by a FIFO flush are carried into the next header that leaves.

A filler label word is ``0xFFFFFFFF``. It appears only in a packet that a ``core_clk`` reset cut (see below).

With m_axis ready, the words of a packet leave at the pace of the slice's label readout, about 565 acc_clk cycles a packet at the rated clocks (measured on the workload run of the top testbench at commit fc65d1d, mean of its 24 packets from the header's handshake to that of the word with ``tlast``).

Flow through the unit
---------------------

The dispatcher sends a tile to the lowest-numbered slice that holds a tile credit. Each slice holds one tile at a time and returns its credit when the last label word of that tile has left it. The collector takes whole label tiles, one at a time, and writes them to a 16-word asynchronous FIFO. The m_axis register is loaded from the FIFO head, and a FIFO word counts as read only when m_axis accepts it.

Clocks and resets
-----------------

Each clock may run at any frequency up to its rated one, in any relation to the other.

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - minimum asserted length
   * - ``core_rst_n``
     - core_clk, slices included
     - at least 100 ns, 10 core_clk cycles and 8 acc_clk cycles
   * - ``acc_rst_n``
     - acc_clk
     - at least 100 ns, 10 core_clk cycles and 8 acc_clk cycles

Both resets assert asynchronously and release through a two-flop synchronizer in their own domain. Each domain also sees the other's reset through a two-flop synchronizer. The minimum length lets the other domain see every reset. Both clocks must run during a reset.
A reset may assert again at any time after its release.
The two reset inputs must not change in opposite directions within 20 ns of each other.

In test mode (``test_mode`` high) every reset reaches its flops past the synchronizers, so a domain leaves reset with its pin and needs no clock edge for it. The reset is still asserted with both clocks running for its minimum length, but the tester may then stop either clock and release the reset with that clock stopped. The unit is then in the same state as after the same release followed by edges of that clock in which its domain has nothing to do. ``test_mode`` changes only while both resets are low.

After the release of ``core_rst_n``, ``s_axis_tready`` rises from its register after the third ``core_clk`` edge, so a word offered from the first cycle after release is accepted on the fourth edge. In test mode it is accepted on the second.

Reset of ``core_clk`` alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Every ``core_clk`` register clears: receiver, configuration sets (back to the reset values), tile buffers (empty), preprocessor, dispatcher, slices, collector and the malformed and dropped counts. Tiles in flight are lost and not counted. ``s_axis_tready`` is low.
- The m_axis side finishes the open packet. It holds its current word until accepted, then sends filler label words up to word 257 with ``tlast``. It takes no further FIFO word for that packet.
- Then the FIFO is emptied. Each ``tlast`` among the discarded FIFO words adds one to the dropped count of the next header.
- The collector writes no FIFO word until the FIFO has been emptied after the reset.

Reset of ``acc_clk`` alone
~~~~~~~~~~~~~~~~~~~~~~~~~~

- Every ``acc_clk`` register of the m_axis side clears, and ``m_axis_tvalid`` falls (the accelerator shares this reset). The FIFO read pointer, the counts carried into the next header and the bit-31 flag are kept, because only both resets together clear them.
- The FIFO is emptied. Each ``tlast`` among the discarded words, the one held in the m_axis register included, adds one to the dropped count.
- The collector discards the tile that it has granted, whether or not any of its words were written, through that tile's last word, and counts it as dropped. It writes no FIFO word until the FIFO has been emptied.
- Tiles in the slices wait and are sent afterwards. Nothing on s_axis changes.

A tile counts as delivered only when m_axis has accepted its ``tlast``.

Both resets
~~~~~~~~~~~

Everything clears, and the FIFO pointers return to zero. This is the power-up reset.

The FIFO pointers are reset only when both resets are low together. A reset of one domain alone empties the FIFO by setting the read pointer to the synchronized write pointer, after the write side has stopped. This keeps a reset of one side from showing the other side a changed pointer.

Reset tests
~~~~~~~~~~~

The top testbench (``tb/rmu_tb.sv``) runs the reset tests below. A run is named by its plusargs in ``design.json``.
At every reset each run also checks that ``s_axis_tready`` and ``m_axis_tvalid`` are low while their domain is in reset, the release timing of ``s_axis_tready`` given above, the filler and bit-31 rules, and at its end that every tile lost to an ``acc_clk`` reset alone is reported.
The states are those of ``signoff run signoff/rmu.toml --only lock,design,bench`` on the current bench.

.. list-table::
   :header-rows: 1

   * - test
     - run
     - stimulus and checks
     - state
   * - ``core_clk`` reset alone in mid-traffic
     - ``test=core_reset,seed=5``
     - one reset with m_axis stalled in mid-packet (filler to word 257, bit 31 on the next header), then two at random points under random m_axis backpressure
     - pass
   * - ``acc_clk`` reset alone in mid-traffic
     - ``test=acc_reset,seed=7``
     - resets with the last word in the m_axis register, with a tile's tail in the FIFO and with the collector in mid-tile, each lost tile reported once, then two at random packet positions with tiles waiting in the slices
     - pass
   * - access in the first cycle after a ``core_clk`` reset
     - every run at power-up, ``core_reset``, ``both_reset``, ``reset_sweep``, ``phantom``
     - tiles are queued 1 ns after the reset falls, so a header waits on s_axis from the first cycle after release; ``s_axis_tready`` low on edges 1 to 3 and high on edge 4 (edge 2 in test mode, ``phantom``), the tile then delivered whole
     - pass
   * - release in test mode with ``acc_clk`` stopped
     - ``test=phantom,seed=13``
     - in test mode, both resets low with both clocks running and a tile waiting on s_axis; ``acc_clk`` stopped, ``acc_rst_n`` released (which frees the FIFO pointers), then ``core_rst_n``; the tile goes through a slice in 12,000 ``core_clk`` cycles while the collector waits for the output side, and ``acc_clk`` restarts at a fixed point of the ``core_clk`` cycle with m_axis ready. The first edge with ``m_axis_tvalid`` high must be the same as when four ``acc_clk`` edges follow the ``acc_rst_n`` release before the stop, and at most edge 64. In RTL both give edge 29; with the output side's pointer reset synchronized in test mode (sign-off's mutant 23), the release without edges gives edge 32 and the run fails
     - pass
   * - access in the first cycle after an ``acc_clk`` reset
     - ``acc_reset``, ``reset_sweep``, ``phantom``
     - ``m_axis_tready`` high at release with tiles waiting in the slices; ``m_axis_tvalid`` low in reset and on the first two edges, the next packet whole and its header counts checked
     - pass
   * - both resets at their minimum length together, from power-up
     - ``test=reset_sweep,seed=3``
     - both resets low for 100 ns from time zero, ``core_rst_n`` 0.1 to 20 ns after ``acc_rst_n``; the RTL starts from zero flop values, and only the gate-level runs of sign-off (gatesim) start from random values and all ones
     - pass in RTL; gatesim not run on this bench
   * - each reset at its minimum length, alone and together, at a random point of traffic
     - ``test=reset_sweep,seed=3``, ``test=both_reset,seed=11``
     - nine resets of 100 ns (``core_clk``, ``acc_clk``, both), each at a random m_axis packet position, the edge stepped over thirds of the other clock's cycle, a packet cut by an ``acc_clk`` reset reported in the next header; three pairs in ``both_reset`` with the ``acc_clk`` reset 5 to 35 ns after, before or with the ``core_clk`` one
     - pass
   * - a second reset in each cycle of the flush handshake and the reset request
     - ``test=reset_sweep,seed=3``
     - with no tile in flight, a ``core_clk`` or ``acc_clk`` reset, then a ``core_clk``, ``acc_clk`` or both reset at each of 48 ``core_clk`` cycles after its release (288 pairs, all 100 ns); no word on m_axis, and the next header has bit 31 and zero counts. A second reset of the other domain in the first two cycles changes its pin within 20 ns of the opposite change of the first, which the rule under Clocks and resets excludes, so those pairs test beyond it
     - pass
   * - an ``acc_clk`` reset in each cycle of the restart, across the pointer transfer of the first FIFO words
     - ``test=acc_reset,seed=7``
     - m_axis held off and tiles waiting in the slices; a reset at each of 45 ``acc_clk`` cycles after the previous release, through the handshake, the grant, the Gray pointer synchronizer and the header waiting on m_axis; the next header must report every lost tile
     - pass (before the change of ``head_is_header`` at FLUSHED, 6 of 31 lost tiles reported)
   * - two flushes with m_axis held off
     - ``test=acc_reset,seed=7``
     - a header waits on m_axis at each of two ``acc_clk`` resets, so each walk discards a header; the next header must report both dropped tiles
     - pass (before that change, 1 of 2 reported)
   * - dropped count saturation
     - ``test=acc_reset,seed=7``
     - 132 ``acc_clk`` resets with m_axis held off, each timed so that the collector drops a waiting tile before its header; 133 tiles lost, and the next header must report 127
     - pass

We have no stepped test of a ``core_clk`` reset against the pointer transfer. While a tile streams, a FIFO word sits in every stage of the pointer crossing in every cycle, so the mid-packet ``core_clk`` resets of ``core_reset`` and ``reset_sweep`` each fall on every stage at once, but at no controlled offset.

Both rows first failed for one cause. When an ``acc_clk`` reset stops the collector in mid-tile, the FIFO holds the head of that tile without its ``tlast``. The walk left ``head_is_header`` at the ``tlast`` of the last word discarded, which is low, so a header that the next flush discarded was taken for a label word, and the counts in it were lost. The read side now sets the flag after every flush (FIFO read side in the top output note). The same loss after a ``core_clk`` reset followed by an ``acc_clk`` reset has the same cause and fix, and no run aims at it.

Segmentation slice ports
------------------------

Every slice port is driven from a flop and received into a flop on both sides, so each boundary crossing costs one cycle each way.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``
     - in
     - 1
     - clock
   * - ``core_rst_n``
     - in
     - 1
     - reset, active low, already synchronized by the top
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - scan chains 0 to 3 of the slice
   * - ``t_valid``
     - in
     - 1
     - a tile-stream beat
   * - ``t_type``
     - in
     - 2
     - 0 header A, 1 header B, 2 pass-1 edges, 3 pass-2 edges
   * - ``t_data``
     - in
     - 32
     - beat data
   * - ``t_credit``
     - out
     - 1
     - one-cycle pulse: one pass-2 beat has left the input buffer
   * - ``t_done``
     - out
     - 1
     - one-cycle pulse: the tile is finished and the slice takes a new one
   * - ``l_request``
     - out
     - 1
     - level: a label tile is ready to be sent
   * - ``l_credit``
     - in
     - 1
     - one-cycle pulse: the collector allows one more label beat
   * - ``l_valid``
     - out
     - 1
     - a label beat
   * - ``l_data``
     - out
     - 32
     - beat data
   * - ``l_last``
     - out
     - 1
     - last beat of a label tile

Tile stream
~~~~~~~~~~~

A tile is two header beats, 512 pass-1 beats, then 512 pass-2 beats, in that order, with gaps allowed anywhere.

.. list-table::
   :header-rows: 1

   * - beat
     - data
   * - header A
     - bits 15:0 tile ID, bits 25:16 ``min_size``
   * - header B
     - bits 11:0 ``k``
   * - pass 1, pass 2
     - bits 5:0 weight E, 11:6 weight S, 17:12 weight SE, 23:18 weight SW, bits 27:24 valid bits of E, S, SE, SW (bit 24 is E)

Other bits of header A and header B are ignored.

Edge beats are the 512 tile pixels in raster order, so the pixel index is the beat count. A weight whose valid bit is low is zero. Pass 1 and pass 2 carry the same beats.

Pass-1 beats need no credit, and the slice takes one every cycle. A pass-2 beat needs a credit. The dispatcher holds 8 pass-2 credits for a slice at the start of each tile, spends one a beat and gets one back with each ``t_credit`` pulse. The slice's input buffer holds 8 beats.

A header beat to a slice that holds no tile credit does not happen.

Label stream
~~~~~~~~~~~~

When the absorb pass is finished the slice raises ``l_request``. The collector grants one slice at a time: the one whose request came first, the lower slice number among requests that rose in one cycle. It gives that slice up to 8 credits, one pulse a cycle, then one more with each beat received, so at most 8 are outstanding and exactly 257 are given for a tile. A credit is given only while the FIFO has room for every beat that can still arrive.
The slice then sends 257 beats: a header beat with the tile ID in bits 15:0, then the 256 label words in the output format, ``l_last`` on the last.
``l_request`` is low from the cycle of the header beat. ``t_done`` pulses after the last beat.

Reset of a slice is the ``core_clk`` reset: the whole slice clears and holds no tile.
