Module boundaries
=================

The RTL is split so that each unit can be written and tested on its own. These boundaries are fixed.

Files
-----

.. list-table::
   :header-rows: 1

   * - folder
     - contents
   * - ``rtl/common``
     - wrappers: SRAMs, clock gate, synchronizers, reset synchronizer
   * - ``rtl/slice``
     - ``rmu_slice`` and its units
   * - ``rtl/top``
     - ``rmu`` and its units

One module per file, named as the module.

Wrappers
--------

.. list-table::
   :header-rows: 1

   * - module
     - ports
     - behaviour
   * - ``rmu_sram_1024x32``, ``rmu_sram_1024x16``, ``rmu_sram_256x32``
     - ``clk``, ``scan_en``, ``enable``, ``write``, ``address``, ``write_data``, ``read_data``
     - one access a cycle when ``enable`` is high; a write when ``write`` is high, else a read. ``read_data`` is the macro's registered output: valid the cycle after the read, and held until the next read. The macro enable is ``enable & ~scan_en``. ``A_DLY`` is tied high, the BIST inputs are inactive, the bit mask is all ones.
   * - ``rmu_clock_gate``
     - ``clk``, ``enable``, ``scan_en``, ``gated_clk``
     - ``sg13g2_slgcp_1`` with ``GATE`` on ``enable`` and ``SCE`` on ``scan_en``
   * - ``rmu_sync2 #(WIDTH, RESET_VALUE)``
     - ``clk``, ``rst_n``, ``d``, ``q``
     - two flops per bit, asynchronous reset to ``RESET_VALUE``
   * - ``rmu_reset_sync``
     - ``clk``, ``rst_n_in``, ``test_mode``, ``rst_n_out``
     - asynchronous assertion, release through two flops; ``test_mode`` passes ``rst_n_in`` straight through

Slice front and union-find engine
---------------------------------

``rmu_slice`` holds the boundary flops, the pass-2 input buffer, the histogram, the scatter and the two sort banks.
The union-find engine ``uf_engine #(UF_SLOTS)`` holds the two node banks and runs the union pass, the flatten sweep, the absorb pass and the readout.

Sort word (16 bits): bits 10:0 the edge ID ``{index, direction}``, bits 15:11 weight bits 4:0.
Sorted position p is stored in sort bank ``p[0]`` at address ``p[10:1]``.
Weight bit 5 of the edge at position p is ``p >= split``, where ``split`` is the number of edges of weight below 32.

.. list-table::
   :header-rows: 1

   * - ``uf_engine`` port
     - dir
     - meaning
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - clock, synchronized reset, scan enable (for the node bank wrappers)
   * - ``tile_start``
     - in
     - one-cycle pulse at header B; ``k``, ``min_size`` and ``tile_id`` are valid with it and held until ``done``
   * - ``k[11:0]``, ``min_size[9:0]``, ``tile_id[15:0]``
     - in
     - tile parameters
   * - ``sort_done``
     - in
     - one-cycle pulse when the last scatter write has been made; ``split[10:0]`` and ``edge_count[10:0]`` are valid with it and held until ``done``
   * - ``split[10:0]``, ``edge_count[10:0]``
     - in
     - as above (``edge_count`` is 1,906 for a whole tile)
   * - ``sort_enable[1:0]``, ``sort_write[1:0]``, ``sort_address0[9:0]``, ``sort_address1[9:0]``, ``sort_write_data0[15:0]``, ``sort_write_data1[15:0]``
     - out
     - sort bank accesses, one per bank a cycle; the front passes them to the banks between ``sort_done`` and ``done``
   * - ``sort_read_data0[15:0]``, ``sort_read_data1[15:0]``
     - in
     - the banks' ``read_data``
   * - ``l_request``, ``l_valid``, ``l_data[31:0]``, ``l_last``
     - out
     - label stream as at the slice ports, from flops; the front registers them once more
   * - ``l_credit``
     - in
     - credit pulses, registered by the front
   * - ``done``
     - out
     - one-cycle pulse after the last label beat; the front then pulses ``t_done``

The engine initializes its node words after ``tile_start`` while the front runs passes 1 and 2.
