r23: straight guides for detoured clock nets, from a clean clone
================================================================

Run r23 was ``make signoff`` in a fresh clone at 3f1025f, with ``build/`` under ``/var/cache``, 8 threads for every OpenROAD stage and ``SIGNOFF_JOBS = 6``, from 19:35 to 21:51 UTC on 2026-12-26 (2 h 16 min).
Both levels were built from the RTL: the slice to its final database in 56 min, its views, then the slice's sign-off beside the top's flow (30 min), the top's sign-off beside its checks, views and the antenna deck, and flat timing last.

Cause
-----

Run r22's flat core_clk skew was 1.790 ns at slow and 1.209 ns at fast. Its latest sinks were the collector's ``write_data`` flops, whose leaf buffer ``clkbuf_leaf_96_core_clk_regs`` saw 2.18 ns of slew from 1.021 pF.
The leaf's driver ``channel_far_buffer_245899`` is the same in r22's ``4_cts.odb``, so neither of r22's changes moved it.
Global routing sent that buffer's net ``channel_far_net_245898`` (515.8 um of half perimeter) 5.2 mm round, up the middle channel, along the north strip and down the next channel. Metal3 and Metal5 of the south strip between x 3096 and 3384 um were full. Of the 402 nets that cross x = 3384 um there, the FIFO's word clock trees drive 80 and its word registers 59.
A global route from r22's ``4_cts.odb`` without the 100 diodes gave the net a direct route, so the diodes are what tipped the strip's congestion.

Fix
---

A clock net above the leaf buffers now gets straight guides if its guides cover more than twice its half perimeter plus 200 um. The guides are a Metal5 trunk three GCells high, Metal4 branches and pin stacks (``straighten_clock_detours`` in ``flow/common/clock_nets.tcl``). This runs after global routing and after each ECO round's incremental global route, at both levels. The top's global route::

    [INFO FLW-0918] Clock net channel_far_net_245898: 5234.4 um of guides for 515.8 um of half perimeter, straight guides cover 1389.6 um
    [INFO FLW-0920] 1 clock nets above the leaf buffers given straight guides, 0 detours left

The slice's global route and every ECO round at both levels gave 0 nets. The top's databases through the tree have the same checksums as r22's (``4_1_cts`` eb7a75617a40821cf325), and the slice's detailed route has the same checksum as r21's (96719dd3db0d06608625). The net now routes in 527.9 um (r22: 5,194.8 um).

Slice
-----

``signoff run signoff/rmu_slice.toml --record``::

    SIGNOFF PASS rmu_slice: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The figures repeat r20's to r22's. Setup is +0.0107 ns at slow and hold +0.0457 ns at fast. Mutants are 27 of 30 and 17 of 20 in control, IR drop 0.291% and utilization 51.663%.
The antenna check of the abstract passes on 85 pins, 5 of them unused inputs. The floorplan script passes, the scan shift simulation passes on the slice's 4 chains, and the manufacturability script finds r20's 14 clock segments below Metal4 on 11 nets.

Top
---

.. image:: img/top_routed_r23.png

``signoff run signoff/rmu.toml --record``::

    PASS  slack        36 of 36 items passed, 323 s
    PASS  clocks       16 of 16 items passed, 362 s
    PASS  mutants      2 of 2 items passed, 1798 s
    PASS  drc          3 of 3 items passed, 2459 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS rmu: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

``make flat-timing``::

    FLAT func slow_1p08V_125C: setup WNS 0.024 TNS 0.000, hold WNS 0.196 TNS 0.000, core_clk skew 0.470 ns (early 0.426), unannotated 0: PASS
    FLAT func fast_1p32V_m40C: setup WNS 3.778 TNS 0.000, hold WNS 0.042 TNS 0.000, core_clk skew 0.301 ns (early 0.272), unannotated 0: PASS
    FLAT TIMING PASS

``make antenna-deck`` on the merged top GDS::

    antenna deck on rmu: 31 rules, 0 markers
    ANTENNA DECK PASS

.. list-table::
   :header-rows: 1

   * - figure
     - r22 (3e9ea21)
     - r23 (3f1025f)
   * - flat core_clk skew, slow / fast
     - 1.790 / 1.209 ns (fails, limit 0.7)
     - 0.470 / 0.301 ns
   * - latest core_clk sink, slow
     - ``u_collector.write_data[29]``, 5.300 ns
     - ``u_collector.dropped_count[1]``, 3.981 ns
   * - its leaf buffer and driver
     - ``clkbuf_leaf_96_core_clk_regs`` at (3499.2, 59.0) um, from ``channel_far_buffer_245899`` at (3083.5, 130.8) um, 5,194.8 um of wire
     - ``clkbuf_leaf_112_core_clk_regs`` at (2961.1, 13.7) um, from ``channel_far_buffer_205891`` at (3056.6, 127.1) um, 208.9 um apart and 287.2 um of wire
   * - top setup, func, slow / hold, fast
     - +0.116 / +0.042 ns
     - +0.112 / +0.042 ns
   * - port-register skew, core_clk, slow / typical / fast
     - 0.208 / 0.180 / 0.157 ns
     - 0.202 / 0.174 / 0.152 ns
   * - clock pin slew, typical
     - 84.3 ps
     - 57.4 ps (``u_fifo.u_memory.gen_word[8].word[16]``)
   * - IR drop, top grid
     - 0.799%
     - 0.798%
   * - mutants, all / control
     - 26 of 30 / 19 of 20
     - 26 of 30 / 19 of 20
   * - antenna deck, merged top GDS
     - 0 markers
     - 0 markers
   * - clock segments below Metal4 (manufacturability script)
     - 47 on 29 nets
     - 54 on 32 nets

Global routing's antenna repair found 79 violations after the 100 diodes and inserted 42 jumpers and 55 diodes, as in r22. The floorplan script and the scan shift simulation pass. The views' checks pass: abstract, antenna figures on 116 pins, and the model within 4.5 ps of flat timing at every corner.
Of the 54 clock segments below Metal4, 27 lie on 16 of the FIFO's word clock nets and none on the straightened net. A trial of the same flow from r22's ``4_cts.odb`` also gave 54, so the change from r22's 47 comes from the rerouting that the straight guides caused.

``make signoff`` ended with an error because the manufacturability script failed at both levels. Every step ran.

Release bars
------------

After the run, ``signoff run --release`` ran on this build at both levels, each with its own ``--out`` (21:52 to 22:26 UTC, side by side at 6 cores each)::

    SIGNOFF PASS rmu_slice: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS rmu: 30 passed; not applicable: lock, frozen, rebuilt, faults

Not run
-------

- A strict antenna deck run on the slice's GDS.
- The checks of bad inputs on this build. Flat timing on r22's databases is the failing input of its skew check (``runs/r22_release.rst``).
