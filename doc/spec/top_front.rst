Top input side
==============

The input side of the top (``rmu_front``) takes tiles and configuration packets from s_axis, keeps up to two tiles in the tile SRAMs, and streams each tile twice to a slice as edge beats.
It has four units, each in its own file under ``rtl/top``.

.. list-table::
   :header-rows: 1

   * - module
     - job
   * - ``front_receiver``
     - parses packets, writes pixels, keeps the staging register, the shadow set and one configuration set per tile buffer, drives ``s_axis_tready`` and ``malformed_pulse``
   * - ``front_tile_buffers``
     - the two ``rmu_sram_1024x32`` banks, their port select and their read capture registers
   * - ``front_preprocessor``
     - reads a buffer in raster order, applies the gains, smooths, computes the four edge weights and tags every beat with its slice and pass
   * - ``front_dispatcher``
     - tile credits, slice choice, header beats, pass-2 credits, the stall signal and the registered lanes to the slices

The rules that these units implement are in Sarpsborg-RMU interface (Input packets, Preprocessing, Tile stream). These notes cover how they are built.

Receiver
--------

The receiver works directly on the s_axis port signals and registers everything it produces.
A packet state (header, tile, configuration, discard) and a pixel count decide what each accepted word is.
A pixel word is written to the buffer that the receiver fills, at the address given by its index (0 to 611), through a write register, so each SRAM input comes from a flop.
A malformed packet goes to the discard state and is consumed up to its ``tlast``. Its ``tlast`` sets ``malformed_pulse`` for one cycle.

.. list-table::
   :header-rows: 1

   * - register
     - width
     - loaded
   * - staging ``k``, ``min_size``
     - 22
     - first payload word of a configuration packet
   * - shadow set
     - 46
     - second payload word with ``tlast``, together with the staging register
   * - buffer set (two)
     - 62 each
     - tile header, from the shadow set and the header's tile ID, into the buffer being filled
   * - ``buffer_full``
     - 2
     - set by a good tile's last word, cleared by the preprocessor's release
   * - fill buffer
     - 1
     - toggles with every good tile

Buffers are filled and read strictly in turn, so the fill buffer is always the next one to be freed.
``s_axis_tready`` is a flop loaded with "the fill buffer is not full", computed from the next state of ``buffer_full`` and the fill buffer. It therefore falls in the cycle after the last word of a tile that fills the second buffer, and rises in the cycle after the release.
A buffer set is only loaded while its buffer is free, so it never changes under a tile that the preprocessor or the dispatcher is using.
A tile header that turns out to start a malformed packet still loads the set of the free buffer. Nothing reads that set before the next good tile header loads it again.

Tile buffers
------------

The receiver and the preprocessor never address one bank in the same cycle. The write still has priority in the port select.
Each bank's ``read_data`` goes straight into a 24-bit capture register with no logic in between. The capture register has its own clock gate, enabled when the pipeline takes the word, so a stalled word stays at the macro output until the pipeline moves on.
Bits 31:24 are written as zero and never read.

Preprocessor
------------

Frames
~~~~~~

A sequencer issues one slot a cycle while ``advance`` is high. A slot has a position in a frame.

- A pass frame has 612 positions and reads apron pixel ``position`` of its buffer at each of them. Pass 1 is always followed by pass 2 of the same tile.
- After pass 2 the next tile's pass 1 starts at once when the other buffer is full and a slice holds a tile credit. Otherwise a drain frame of 35 positions without reads follows, and then the sequencer is idle.
- A pass-1 frame start is the tile start. It picks the slice and loads that buffer's gains into the preprocessor's own gain set for the buffer.

Every slot carries its events, decoded at issue from the column and row of the position and from the frame before.
The beat of tile pixel (x, y) goes out with the arrival of smoothed pixel (x+1, y+1). For x = 31 it takes column 0 of the next apron row, which has no arrival. So beat (x, y) sits at position 34y + x + 105 of its pass. Positions from 612 on fall into the next frame. Its first 35 positions have no beats of their own and carry beat (31, 14) at position 0 and row 15 at positions 3 to 34. The drain frame exists to push those beats out when no frame follows.
Header beats do not use slots. The dispatcher sends them on the chosen slice's lane right after the tile start.

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - register
     - logic before it
   * - issue
     - position, column, row, frame
     - next position, frame decision
   * - fetch
     - slot tags
     - SRAM read (address from the position register)
   * - capture
     - capture register in each bank
     - none
   * - product
     - 3 x (8 + 12) bits
     - bank select, 8x4 products against the low and the high gain nibble
   * - scaled
     - 24 bits
     - ``((value * low) >> 4) + value * high``, saturated at 255
   * - column
     - three vertical sums of 10 bits, kept for three columns
     - ``above_two + 2 above + value``
   * - smooth
     - 24 bits
     - ``(left + 2 middle + right + 8) >> 4``
   * - distance
     - 12 absolute channel differences of 8 bits
     - differences against E, S, SE and SW
   * - beat
     - four weights and the valid bits
     - sum, ``min(63, d >> 2)``, zero where the edge is not valid

The product split is exact, because ``(value * gain) >> 4`` equals ``((value * gain[3:0]) >> 4) + value * gain[7:4]``.
The deepest stage has one 8x4 multiplier or one three-input adder with a 12-bit carry chain. A synthesis with the slow library of the PDK and ideal wires (8,642 cells before scan) left 3.6 ns of slack on the worst logic path, the SRAM capture path aside.

Line buffers
~~~~~~~~~~~~

All line buffers are flop shift registers of scaled or smoothed pixels (8 bits a channel).

.. list-table::
   :header-rows: 1

   * - buffer
     - pixels
     - flops
     - shifts on
   * - apron row above
     - 34
     - 816
     - every read slot
   * - apron row two above
     - 34
     - 816
     - every read slot
   * - smoothed row
     - 32
     - 768
     - every arrival and 32 tail slots
   * - smoothed row output
     - 1
     - 24
     - with the smoothed row

The two apron rows are 34 pixels long, so their last entries hold the pixels one and two rows above the pixel that arrives.
When smoothed pixel (x+1, y+1) arrives, the last entry of the smoothed row holds (x+1, y) and the output register holds (x, y). The first two entries hold (x, y+1) and (x-1, y+1). These five values are all that beat (x, y) needs.
During the tail of a frame the smoothed row keeps shifting, without new values, so that row 15 passes the same taps.

Stalls
~~~~~~

A single signal ``advance`` moves every slot at once. The dispatcher drops it while the beat stage holds a pass-2 beat and that beat's slice has no pass-2 credit.
It is computed from flops in a few gates and drives the enables of the slot registers, the SRAM read enable and the clock gates.
While it is low, no read goes to a macro, so the macro keeps the word of the last read at its output. The capture register of that bank only loads when ``advance`` is high and the fetch stage holds a read of that bank, so no word is lost or taken twice.
A stall also holds the next tile's pass 1 when the tail of the previous pass 2 is blocked. That costs no more than the blocked beats themselves.

The buffer is released when the word read from position 611 of pass 2 is captured, not when it is read. A stall between the read and the capture therefore cannot let the receiver write the bank before the last word is taken.
The gains stay in the preprocessor's own set for each buffer, because pixels of a tile may still be in the product stage when the receiver loads that buffer's set for the next tile.

Dispatcher
----------

.. list-table::
   :header-rows: 1

   * - register
     - width
     - reset
     - meaning
   * - tile credit
     - 4
     - all set
     - cleared by the tile start of its slice, set by ``slice_t_done``
   * - pass-2 credit
     - 4 x 4
     - 8 each
     - loaded with 8 at the tile start of its slice, one less a pass-2 beat sent, one more a ``slice_t_credit`` pulse
   * - header slice, ``k``
     - 14
     - 0
     - header B of the tile just started
   * - lanes
     - 4 x (1 + 2 + 32)
     - 0
     - ``slice_t_valid``, ``slice_t_type``, ``slice_t_data``

The tile start takes the lowest-numbered slice that holds a tile credit. Header A leaves on that lane in the next cycle, header B one cycle later.
Every beat carries its slice number from the sequencer, so the tail beats of one tile and the headers of the next can be in flight together on different lanes.
A lane register is only loaded when its slice gets a beat. Its data bits sit behind a clock gate per lane.
The slice's input buffer holds 8 beats, and 8 credits cover the registered round trip of about 8 cycles, so pass 2 runs at the slice's own pace.

Cycle counts
------------

Counted in ``core_clk`` cycles, with the slice taking every pass-2 beat at once unless noted.

.. list-table::
   :header-rows: 1

   * - event
     - cycles
   * - last tile word accepted to header A on the lane
     - 2
   * - header A to header B
     - 1
   * - header A to the first pass-1 beat
     - 114
   * - first pass-1 beat to the first pass-2 beat
     - 612
   * - first pass-2 beat to the last pass-2 beat
     - 541
   * - tile period, back-to-back tiles
     - 1,224
   * - drain after the last tile
     - 35

Simultaneous events
-------------------

- A release and a good tile's last word in one cycle act on different buffers, and both take effect.
- A configuration commit and a tile header cannot fall in one cycle, because each is one s_axis word. A tile header in the cycle after a commit already copies the new shadow set.
- A tile start and a ``slice_t_done`` never name the same slice, because a slice that holds its credit has no tile to finish. In the register the tile start wins.
- The pass-2 credit reload of a tile start wins over a credit pulse or a beat of the same slice. Neither can occur then, because that slice holds no tile.
- On one lane a header wins over a beat. This cannot occur either, because the beats of the tile before go to another slice.
- At the end of pass 2 a waiting tile takes the next frame and no drain frame is inserted.
- A beat blocked for credits stops the whole pipeline, headers excepted. A header is sent in the cycle after its tile start whatever the credits.

Clock gates
-----------

.. list-table::
   :header-rows: 1

   * - gate
     - enable
     - flops behind it
   * - capture, one a bank
     - ``advance`` and a read of that bank in the fetch stage
     - 24 each
   * - apron rows
     - ``advance`` and a read in the scaled stage
     - 1,632
   * - smoothed row
     - ``advance`` and a shift in the smooth stage
     - 792
   * - datapath
     - ``advance`` and any slot in flight from the capture stage on
     - 318
   * - lane data, one a slice
     - a beat or header for that slice
     - 32 each

Every gate is an ``rmu_clock_gate`` with its test enable on ``scan_en``.

Verification
------------

We ran a unit-level simulation of ``rmu_front`` with Verilator and with Icarus, using the functional SRAM model of the PDK and a behavioural stand-in for the gating cell.
A Python model of the receiver rules and the preprocessing gave the expected header and edge beats of every good tile. It agreed with the reference model's preprocessing on twelve tile and gain cases.
The bench modelled the top's register stage and the slice's boundary flops both ways, the 8-beat pass-2 buffer and the done pulse. It compared every beat on every lane, the slice choice, the ``malformed_pulse`` count, and ``s_axis_tready`` against a count of held buffers taken from the ports and the SRAM pins. It also flagged any unknown control output after reset.

.. list-table::
   :header-rows: 1

   * - run
     - traffic
     - result
   * - mixed
     - 44 tiles, configuration changes between tiles, 14 malformed packets (unknown type, header alone, short and long tiles, nonzero pixel bits, short and long configuration packets)
     - pass, 1,271 cycles a tile, bound by s_axis
   * - stalls
     - s_axis gaps, slices that withhold pass-2 credits for 100 to 1,000 cycles, slices busy up to 8,000 cycles
     - pass, input buffer never above 8 beats
   * - workload, full rate
     - 40 tiles, pass-2 beats taken at once
     - pass, 1,224 cycles a tile
   * - workload, scatter pace
     - 40 tiles, pass-2 beats taken with probability 0.5 a cycle
     - pass, 1,690 cycles a tile
   * - reset
     - ``rst_n`` for 10 cycles in mid-traffic, then a new stream
     - pass

Each check was seen to fail on a changed design or a changed expectation: no stall, wrong rounding, ``s_axis_tready`` held high, a configuration applied without its third word, the highest free slice chosen, the other buffer's gains, a capture register that ignores a stall, and a release one cycle early.
Not covered here: scan, the gating cell's netlist model, timing with placement and wires, and the top-level testbench, which has not been run on this unit yet.
