Reference model
===============

The reference model (``model/rmu_model.py``) turns an s_axis word stream into the label packets that m_axis must carry.
It is the testbench's oracle and the source of every expected word in ``tests/cases``.
It implements the interface note (sections "Input packets", "Segmentation" and "Output packets") rule by rule, in plain sequential Python with the standard library only.

What it computes
----------------

The model groups the stream into packets at ``tlast`` and classes each one with the receiver rules.

- A tile packet of exactly 613 words with a zero top byte in every pixel word is a good tile. It is segmented with the shadow set that is in force at its header.
- A configuration packet of exactly 3 words replaces the shadow set. The staging register is not modelled, because a packet that is not applied leaves no trace.
- Every other packet adds one to the malformed count and changes nothing.

For each good tile the model applies the gains, smooths with the binomial kernel, forms the four forward edges and their 6-bit weights, and sorts the edges with a counting sort over the raster stream.
The union pass and the absorb pass follow the interface note, with ``T(w, n)`` and ``R(n)`` as stated there.
The union-find itself is ordinary: union by size, path compression and no concurrency.
The interface rules make the result independent of those choices, since the merge decision depends only on the regions and the sorted order, and the label of a pixel is the lowest pixel index of its region.
The output packet is the tile ID word followed by 256 label words, the even pixel in bits 15:0.

What it leaves out
------------------

- Timing of any kind: cycles, stalls, backpressure and the pass structure of the slice.
- Tile order on m_axis. Tiles leave in the order in which their slices finish, so the expected packets are listed in input order and the testbench matches them by tile ID.
- Header bits 31:16 (malformed and dropped counts, the bit-31 flag). They depend on where each header falls in time, so the testbench keeps its own counts and checks them against the case totals in the ``.meta.hex`` file.
- Resets. A packet that a reset cuts short is malformed by the receiver rules, and the testbench knows where it applied each reset.

Command line
------------

``python3 model/rmu_model.py NAME`` reads ``tests/cases/NAME.in.hex`` (a path to any ``.in.hex`` file works too), prints the packet counts and one line a tile (configuration, merges, rejected edges, absorbed regions, regions), and compares the result with ``NAME.exp.hex`` if it exists.
It exits with 1 when the expected file differs.

Testbench cases
---------------

``python3 model/gen_cases.py`` writes every case from fixed seeds, and ``tests/test_model.py`` checks that a fresh run reproduces the committed files exactly.
Scenes are synthetic (``model/scenes.py``): a floor with a gradient, often a wall above a tilted horizon, and boxes, discs and striped panels on top, with uniform noise of 1 to 3 levels a channel.

.. list-table::
   :header-rows: 1

   * - case
     - tiles
     - contents
   * - ``workload``
     - 24
     - scenes at the reset configuration, no other packets; the sustained run
   * - ``config``
     - 9
     - configuration packets between back-to-back tiles (k, ``min_size`` and gains change, spare bits set); a short packet (2 words), long ones (4 and 5 words) and a configuration header alone, each followed by a tile that must keep the previous set; two packets in a row, of which the second wins
   * - ``malformed``
     - 6
     - tiles cut at 300 and 612 words, tiles of 614 and 700 words (the latter with a tile header inside), a nonzero top byte in pixel 100 and in the last pixel, unknown types of 2, 5 and 613 words, a tile, a configuration and an unknown header alone, all between good tiles
   * - ``patterns``
     - 6
     - uniform tile (ID 0x0000), a two-label tile, uniform noise, a ramp whose edges of each pixel mostly share a sort bank, one-pixel vertical stripes, a checkerboard of 4-pixel squares (ID 0xFFFF)
   * - ``extremes``
     - 13
     - k of 0 and 4095, ``min_size`` of 0, 1, 512 and 1023, gains of 0, 255 and 16, and two combinations; then a tile split into a black and a white half, once with k = 4095 and ``min_size`` = 0 and once with k = 0 and ``min_size`` = 300, whose labels depend on the 46 edges of weight 63 across the step
   * - ``buckets``
     - 28
     - pairs of weights (2j, 2j + 1) for weights 6 to 61, where two region boundaries are crossed only by S edges of one weight and k = 64j merges those and no diagonal; a single S edge missing from the sort changes the labels
   * - ``dots``
     - 12
     - single dots on bands of two colours with k = 8 and ``min_size`` = 2, so small regions are absorbed through edges that start at their own pixel; the grid phases cover about 319 of the 512 pixel positions
   * - ``resets``
     - 8
     - scenes at the reset configuration, so a ``core_clk`` reset in mid-stream cannot change the expected labels

A few of these are worth knowing when a run fails.

- The two-label tile has a step of 8 levels in red and green. Its two blurred columns join the dark side at weights 1 and 2 while the bright side's threshold is below 1, so the tile gives exactly the labels 0 and 13.
- The smoothing kernel cancels a one-pixel period, so the stripe tile is uniform after smoothing and has the single label 0, with every edge at weight 0.
- The ramp tile has 351 of its 512 pixels with all edges in one sort bank. Neighbouring pixels alternate between the banks, which is as far as the sorted order allows for a smooth ramp.
- The step tiles are the only tiles of the cases whose labels depend on the top weight bucket. After smoothing, the two columns at the step hold 64 and 191 a channel, so the edges between them have weight 63 and those to the flat halves weight 48. With k = 4095 the two columns join each other only across the weight-63 edges, since each half's threshold is below the weight-48 level (labels 0, 15 and 17). With k = 0 the union pass leaves four regions, and the absorb pass joins the halves of 256 pixels only through the rejected weight-63 edges (label 0). Without those edges the first tile gives the labels 0, 15, 16 and 17 and the second 0 and 16.

File formats
~~~~~~~~~~~~

Every file begins with the line ``// generated by model/gen_cases.py; do not edit`` and is read with ``$readmemh``.

.. list-table::
   :header-rows: 1

   * - file
     - one line holds
   * - ``NAME.in.hex``
     - one s_axis word, 9 hex digits: bit 32 is ``tlast``, bits 31:0 ``tdata``
   * - ``NAME.exp.hex``
     - one m_axis word, 8 hex digits; 257 lines a good tile in input order, the first holding only the tile ID in bits 15:0
   * - ``NAME.meta.hex``
     - four counts, 8 hex digits each: input words, good tiles, malformed packets, configuration packets accepted

Tests
-----

``python3 -m pytest tests/test_model.py`` checks the model's rules on small inputs made in the test: the ``R(n)`` examples of the interface note, saturation of ``T`` and of the gains, rounding of the smoothing, the edge count of 1,906, the stable sort, a uniform and a two-label tile, a configuration that applies from the next tile only, malformed configuration packets that change nothing, and the output packing.
It also regenerates every case and compares the files, checks that the labels of both step tiles change when the sort leaves out the weight-63 edges, and runs the slot engine of the cycle model against the reference labels.
With the smoothing rounding changed from ``+ 8`` to ``+ 7``, or with ``R(n)`` shifted one place too far, two and five tests fail, among them the regeneration check.
