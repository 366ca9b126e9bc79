r19: make signoff from a clean checkout
=======================================

Run r19 was ``make signoff`` in a clean clone at d336917 with ``build/`` linked to an empty folder under ``/var/cache``, 8 threads for every OpenROAD stage and ``SIGNOFF_JOBS = 6``, from 17:12 to 19:43 UTC on 2026-12-25 (2 h 31 min, with no stage redone).
Its RTL is that of r14 to r18. Every figure below comes from that run.
A first start at 168ff8f (16:58) was stopped at 17:12, 14 minutes in and before any sign-off step, because its ``signoff/pending`` still held the row for slice setup, which the trial below had shown would pass and which sign-off then fails as a row under which nothing fails. Nothing of it is used.

Changes since r18
-----------------

- Where setup still fails after the third ECO round, the last (electrical) round resizes cells with a sizing-only setup repair on the third round's extraction, and then sets each endpoint flop within 0.1 ns whose D driver lies over 100 um away, with 1 ns or more on its output, onto that driver; ``sg13g2_sdfrbpq_1`` becomes ``_2`` (168ff8f, ``flow/common/eco.tcl`` and ``flow/common/repeaters.tcl``). The trials that chose it are in ``runs/r18_release.rst``.
- The pending rows for slice setup and the top's levels were taken out (d336917).

Slice
-----

.. image:: img/slice_routed_r19.png

Every stage up to the third ECO round gave r18's figures.

.. list-table::
   :header-rows: 1

   * - stage (setup at slow, func; flow's extraction)
     - setup (ns)
     - TNS (ns)
     - hold (ns)
   * - routed
     - -0.616
     - -22.46
     - -0.014
   * - ECO round 2
     - -0.882
     - -63.25
     - +0.046
   * - ECO round 3 (setup repair stopped at RSZ-0074, as in r17 and r18; 11 repeaters)
     - -0.131
     - -0.293
     - +0.046
   * - last round (9 cells resized, to -0.006 ns by its own timing; 4 endpoint flops set onto their drivers; 12 cells changed, 40 nets routed again)
     - +0.011
     - 0
     - +0.046
   * - sign-off
     - +0.0107
     - 0
     - +0.0457

The flops set onto their drivers were ``u_engine.bank_address[12]`` (-0.006 ns after the resizing, driver 312 um away), ``u_engine.bank_write_word[35]`` (+0.008 ns, 399 um), ``[33]`` (+0.039 ns, 205 um) and ``[1]`` (+0.080 ns, 179 um), each with 8.2 to 8.4 ns on its output into an SRAM.

``signoff run signoff/rmu_slice.toml --record``::

    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS rmu_slice: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The slice is signed off for the first time. Setup is +0.0107 ns at slow, hold +0.0457 ns at fast in func and +0.0459 ns in shift.
Clocks pass (port skew 0.150 ns at slow, clock pin slew 120.1 ps at typical), IR drop is 0.291%, mutants catch 27 of 30 and 17 of 20 in control, and the die-area goal passes (1,776,109 um2 against 1,785,000 um2).
The manufacturability script finds r17's and r18's 14 clock segments below Metal4 on 11 nets. The floorplan script passes at 51.663% utilization against 52%, and the scan shift simulation passes on the slice's chains.

Top
---

.. image:: img/top_routed_r19.png

The top was built from this run's slice views and gave r17's and r18's figures at every stage: setup +0.057 ns and hold +0.041 ns at sign-off, with no cell changed by the last round.

``signoff run signoff/rmu.toml --record``::

    PASS  slack        36 of 36 items passed
    OPEN  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF OPEN rmu (not signed off): 28 passed; open: mutants;
             not applicable: lock, frozen, rebuilt, faults, record

Levels passes now that the slice is signed off. Only mutants stay open: 25 of 30 caught and 19 of 20 in control, the survivors of r14 to r18, none of which any legal stimulus at the top's ports shows (``signoff/pending``).
Clocks pass (port skew 0.210 ns at slow, 0.150 ns at typical and 0.133 ns at fast; clock pin slew 58.3 ps at typical), and IR drop of the top grid is 0.791%.
The floorplan script passes (channels 28.8 um, 3.4997:1), the scan shift simulation passes on all 20 chains, the abstract check passes, and the model check passes at every corner (largest difference 3.7 ps, on ``m_axis_tdata[3]`` at typical).
The manufacturability script finds the same 54 clock segments below Metal4 as r17 and r18.

Flat timing (``make flat-timing``) over the top and the four slices::

    FLAT func slow_1p08V_125C: setup WNS 0.024 TNS 0.000, hold WNS 0.196 TNS 0.000, core_clk skew 0.491 ns (early 0.444), unannotated 0: PASS
    FLAT func fast_1p32V_m40C: setup WNS 3.831 TNS 0.000, hold WNS 0.041 TNS 0.000, core_clk skew 0.302 ns (early 0.273), unannotated 0: PASS
    FLAT shift slow_1p08V_125C: setup WNS 5.424 TNS 0.000, hold WNS 0.213 TNS 0.000, core_clk skew 0.491 ns (early 0.444), unannotated 0: PASS
    FLAT shift fast_1p32V_m40C: setup WNS 8.020 TNS 0.000, hold WNS 0.041 TNS 0.000, core_clk skew 0.302 ns (early 0.273), unannotated 0: PASS
    FLAT SKEW core_clk (limit 0.7 ns): func slow_1p08V_125C 0.491, func fast_1p32V_m40C 0.302, shift slow_1p08V_125C 0.491, shift fast_1p32V_m40C 0.302: PASS
    FLAT TIMING PASS

Flat timing passes for the first time: setup +0.024 ns at slow, hold +0.041 ns, skew within core_clk 0.491 ns at slow and 0.302 ns at fast against 0.7 ns.
``make signoff`` ended with an error only because the manufacturability script failed at both levels; every step ran.

Not run
-------

- ``signoff run --release``: the top does not pass.
- The stricter antenna deck on this run's GDS.
