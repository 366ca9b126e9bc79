r22: diodes at the top on slice outputs driven through Metal5
=============================================================

Run r22 was ``make signoff`` at 3e9ea21 in r21's clone, with ``build/`` under ``/var/cache``, 8 threads for every OpenROAD stage and ``SIGNOFF_JOBS = 6``, from 16:26 to 18:00 UTC on 2026-12-26.
The slice's stages through ``6_final`` were r21's, built from a clean clone at fc65d1d; their inputs are the same at 3e9ea21, so their content stamps held. A fresh clone at 3e9ea21 would have redone them, because the floorplan stamp holds the clone's path, and ran out of time, so it was stopped.
Everything after the slice's final database ran again: the slice's views (with a new antenna check) and sign-off, the whole top flow from synthesis, the top's sign-off, checks and views, the antenna deck and flat timing.
At 3e9ea21 the slice views session writes an abstract and a slow view to the same bytes as r22's when run on the same database (checked in a copy).

Changes since r21
-----------------

- The abstracts give each pin's diffusion area on the highest metal of its net inside the block, and keep the gate area on the pin's layer. 25 of the slice's 41 outputs have their diffusion on Metal5.
- Before global routing, the top puts an ``sg13g2_antennanp`` beside each top gate on a slice output whose diffusion lies above the pin's layer, and legalizes them (``flow/top/pre_global_route.tcl``)::

      [INFO FLW-0917] Diodes beside 100 top gates on slice outputs that the slice drives through a higher metal

Slice
-----

The slice's database is r21's, and every sign-off figure repeats r20's::

    PASS  antenna      1 of 1 items passed
    PASS  slack        42 of 42 items passed, 233 s
    SIGNOFF PASS rmu_slice: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Setup +0.0107 ns at slow, hold +0.0457 ns at fast, mutants 27 of 30 and 17 of 20 in control, IR drop 0.291%, utilization 51.663%.
The antenna check of the abstract passes on 85 pins with 5 unused inputs. The manufacturability script finds r20's 14 clock segments below Metal4, and the scan shift simulation passes on the slice's chains.

Top
---

.. image:: img/top_routed_r22.png

Global routing's antenna repair found 79 violations after the 100 diodes (r21: 82), and inserted 42 jumpers and 55 diodes; the first ECO round found 5 more nets and inserted 9 diodes. check_antennas then finds none.

``signoff run signoff/rmu.toml --record``::

    PASS  antenna      1 of 1 items passed, 104 s
    PASS  electrical   19 of 19 items passed, 333 s
    PASS  slack        36 of 36 items passed, 335 s
    PASS  clocks       16 of 16 items passed, 711 s
    PASS  macros       11 of 11 items passed, 785 s
    PASS  mutants      2 of 2 items passed, 1937 s
    PASS  drc          3 of 3 items passed, 2780 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS rmu: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

Both levels are signed off on this build. Sign-off's note on a missing ANTENNAGATEAREA in the slice's LEF, present in r20, is gone.

.. list-table::
   :header-rows: 1

   * - figure
     - r20 and r21
     - r22
   * - setup, func, slow
     - +0.057 ns
     - +0.116 ns
   * - hold, fast
     - +0.041 ns
     - +0.042 ns
   * - port-register skew, core_clk, slow / typical / fast
     - 0.210 / 0.150 / 0.133 ns
     - 0.208 / 0.180 / 0.157 ns
   * - clock pin slew, typical
     - 58.3 ps
     - 84.3 ps (``u_collector.write_data[29]``)
   * - IR drop, top grid
     - 0.791%
     - 0.799%
   * - mutants, all / control
     - 26 of 30 / 20 of 20 (r21: 19 of 20)
     - 26 of 30 / 19 of 20
   * - clock segments below Metal4 (manufacturability script)
     - 54 on 33 nets
     - 47 on 29 nets
   * - antenna deck, merged top GDS
     - r21: 10 markers on 5 nets
     - 0 markers
   * - flat core_clk skew, slow / fast
     - 0.491 / 0.302 ns
     - 1.790 / 1.209 ns (limit 0.7)

The top's survivors are mutants 7, 21, 24 and 26 as in r20, and control's mutant 107 (a lane's root test stuck low), which r20 set aside by rule and redrew, survived here as in r14 to r19; 19 of 20 is over the bar of 14.

The floorplan script passes (channels 28.8 um, row ends 48.48 um, 3.4997:1), the scan shift simulation passes on all 20 chains, and the views' checks pass: abstract, antenna figures on 116 pins, and the model within 3.9 ps of flat timing at every corner.

Antenna deck
------------

``make antenna-deck`` on the merged top GDS (1,493 s at 4 threads)::

    antenna deck on rmu: 31 rules, 0 markers
    ANTENNA DECK PASS

The five nets of r21 and every other net from a slice output now carry a diode at their top gate.

After the run, the checks of bad inputs ran on this build. ``make antenna-check-bad``, with the first gate area taken out of a copy of the slice abstract::

    fault: input core_clk has no ANTENNAGATEAREA
    ANTENNA FIGURES FAIL: 1 faults

``make antenna-deck-bad`` on a copy of the deck's report with one marker added, and on an empty file::

    fault: 1 markers of Ant.b_Metal3
    ANTENNA DECK FAIL: 1 faults
    fault: build/views/work/antenna_deck_empty.lyrdb can't be read: no element found: line 1, column 0
    ANTENNA DECK FAIL

Flat timing
-----------

``make flat-timing``::

    FLAT func slow_1p08V_125C: setup WNS 0.024 TNS 0.000, hold WNS 0.196 TNS 0.000, core_clk skew 1.790 ns (early 1.620), unannotated 0: FAIL
    FLAT func fast_1p32V_m40C: setup WNS 3.786 TNS 0.000, hold WNS 0.042 TNS 0.000, core_clk skew 1.209 ns (early 1.094), unannotated 0: FAIL
    FLAT TIMING FAIL

Flat setup and hold pass; the skew within core_clk fails. The latest sinks are the collector's ``write_data`` flops in the south strip (``u_collector.write_data[29]`` at 5.300 ns at slow, the earliest slice sink at 3.510 ns; r20's latest was 3.999 ns).
Their leaf buffer ``clkbuf_leaf_96_core_clk_regs`` at (3499.2, 59.0) um is driven by ``channel_far_buffer_245899`` at (3083.5, 130.8) um, 416 um away, one of the buffers that the flow puts on clock nets crossing the slice row (``flow/top/channels.tcl``).
The top differs from r21's only by the diodes placed before global routing and the slice abstract's diffusion layers; which of them moved that leaf's driver was not traced, and no run has tested a fix. The miss is in ``signoff/pending``. Sign-off itself times the top with the slices' Liberty views and has no bar on skew outside the port registers, which pass.

``make signoff`` ended with an error because flat timing and the manufacturability script failed; every step ran.

Not run
-------

- ``signoff run --release`` on this build.
- A run from a fresh clone at 3e9ea21 (see above).
- A strict antenna deck run on the slice's GDS again; r21's run on the same database gave no marker.
