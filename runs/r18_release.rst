r18: make signoff from a clean checkout
=======================================

Run r18 was ``make signoff`` in a clean clone at 67924f5 with ``build/`` linked to an empty folder under ``/var/cache``, 8 threads for every OpenROAD stage and ``SIGNOFF_JOBS = 6``, from 14:44 to 17:18 UTC on 2026-12-25 (2 h 34 min, with no stage redone).
Its RTL is that of r14 to r17. Every figure below comes from that run unless it names a trial.

Changes since r17
-----------------

- The electrical round reads its violators from the report of the 2,000 worst pins, not from ``report_check_types -violators`` (d15f4e3).
- The ECO rounds put repeaters on failing paths from a span of 150 um in place of 300 um (29dcc4f).
- 67924f5 changed only documents and ``signoff/pending``.

Slice
-----

.. image:: img/slice_routed_r18.png

Every stage up to detailed routing gave r17's figures, since nothing before the ECO rounds changed.

.. list-table::
   :header-rows: 1

   * - stage (setup at slow, func; flow's extraction)
     - setup (ns)
     - TNS (ns)
     - hold (ns)
   * - global route (before extraction)
     - -0.50
     -
     -
   * - routed
     - -0.616
     - -22.46
     - -0.014
   * - ECO round 1 (74 cells resized, 6 buffers for limits, 18 repeaters, 17 hold buffers, 17 diodes, 259 cells changed, 573 nets routed again)
     - -0.480
     - -24.51
     - +0.036
   * - ECO round 2 (5 cells resized, 3 buffers for limits, one of them on the SRAM output that r17 failed, 1 hold buffer, 44 cells changed, 113 nets; clock rerouting left 11 of 23 nets with lower-layer wire)
     - -0.882
     - -63.25
     - +0.046
   * - ECO round 3 (setup repair stopped at RSZ-0074; 11 repeaters, 41 cells changed, 110 nets)
     - -0.131
     - -0.293
     - +0.046
   * - electrical round (no net listed)
     - -0.131
     - -0.293
     - +0.046
   * - sign-off
     - -0.131 (5 of 7,921 endpoints)
     - -0.293
     - +0.046

``signoff run signoff/rmu_slice.toml --record``::

    PASS  electrical   19 of 19 items passed
    OPEN  slack        41 of 42 items passed
            fail setup/func/slow_1p08V_125C: -0.13116 ns (at least 0), u_engine.u_table.forward_match[13]$_DFF_PN0_/Q to
                 u_engine.bank_write_word[35]$_DFF_P_/D; 5 of 7921 endpoints miss, by 0.2928 ns in all
    SIGNOFF OPEN rmu_slice (not signed off): 27 passed; open: slack;
             not applicable: lock, frozen, rebuilt, levels, faults, record

The electrical check, which failed in r17, passes. Setup is the best of any release run (r17 -0.183 ns) and equals the trial of 29dcc4f on r17's databases figure for figure.
Clocks pass (port skew 0.150 ns at slow, clock pin slew 120.1 ps at typical), IR drop is 0.291%, mutants catch 27 of 30 and 17 of 20 in control, and drc and lvs pass.
The manufacturability script finds r17's 14 clock segments below Metal4 on 11 nets. The floorplan script passes at 51.657% utilization against 52%.

The third round's setup repair stopped at its first buffering attempt with ``RSZ-0074 Failed to build tree from global routes for pin 'fanout5979/X' and net 'net5978'`` (found a route to 1 of 6 pins), as it did in r17; the round went on with its repeaters and hold repair.

Trials after r18 (168ff8f)
--------------------------

Each trial ran the last rounds again from this run's databases at 4 threads; slack is the flow's extraction after the electrical round.
The first three let the third round's setup repair finish by leaving out buffering, cloning and buffer removal (the moves that build trees from the global routes), and the rest changed only the electrical round.

.. list-table::
   :header-rows: 1

   * - trial
     - setup (ns)
     - TNS (ns)
   * - r18 as run
     - -0.131
     - -0.293
   * - round 3: repair let finish (12 cells resized; its own timing read +0.019 ns); no path failed in its view, so no repeaters
     - -0.212
     - -6.334
   * - round 3: as above, with repeaters on paths within 0.25 ns (227 repeaters, 1,896 nets routed again)
     - -0.198
     - -1.390
   * - round 3: as above, with repeaters on the paths that failed before the repair (125)
     - -0.210
     - -1.227
   * - electrical round: repeaters on the failing paths' nets over 150 um (15)
     - -0.209
     - -1.706
   * - electrical round: failing endpoint flops set onto drivers over 100 um away (2)
     - -0.089
     - -0.112
   * - electrical round: sizing-only repair (9 cells), then failing endpoints set onto their drivers (1)
     - -0.017
     - -0.017
   * - electrical round: sizing-only repair, then endpoints within 0.1 ns set onto their drivers (4), commit 168ff8f
     - +0.011
     - 0

The worst path of r18 ends at ``u_engine.bank_write_word[35]``, whose D net runs 399 um from a ``nand2_2`` at 95 fF: 0.32 ns in the gate and a slew of 0.40 ns at the flop, which raises its setup time to 0.447 ns against about 0.33 ns. The flop's output, into an SRAM data input, has 8.2 ns to spare. A repeater on that net (``buf_8``, 0.24 ns) cost as much as it saved.
The last trial's four flops (``bank_address[12]``, ``bank_write_word[35]``, ``[33]`` and ``[1]``) each had 8.2 to 8.4 ns on their outputs.
Its slice was finished with the flow of 168ff8f, and ``signoff run signoff/rmu_slice.toml --only electrical,slack,clocks`` gave setup +0.0107 ns at slow (func), hold +0.0457 ns at fast in func and +0.0459 ns in shift, with every electrical and clock item passing. The slack check failed only the pending row for slice setup, as a row under which nothing fails, and the row was taken out in d336917.

Top
---

.. image:: img/top_routed_r18.png

The top was built from this run's slice views and gave r17's figures at every stage: setup +0.057 ns and hold +0.041 ns at sign-off, 65 hold buffers in round 1 and 3 in round 3, and global routing clean after 32 rip-up iterations.

``signoff run signoff/rmu.toml --record``::

    PASS  slack        36 of 36 items passed
    OPEN  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
    PASS  drc          3 of 3 items passed
    OPEN  levels       0 of 1 items passed
    SIGNOFF OPEN rmu (not signed off): 27 passed; open: mutants, levels;
             not applicable: lock, frozen, rebuilt, faults, record

Clocks pass (port skew 0.210 ns at slow, clock pin slew 58.3 ps at typical), and IR drop of the top grid is 0.791%.
Mutants catch 25 of 30 and 19 of 20 in control, the survivors of r14 to r17.
The floorplan script passes (channels 28.8 um), the scan shift simulation passes on all 20 chains, the abstract check passes, and the model check passes at every corner (largest difference 3.7 ps, on ``m_axis_tdata[3]`` at typical).
The manufacturability script finds r17's 54 clock segments below Metal4.

Flat timing (``make flat-timing``)::

    FLAT func slow_1p08V_125C: setup WNS -0.131 TNS -1.081, hold WNS 0.196 TNS 0.000, core_clk skew 0.491 ns (early 0.444), unannotated 0: FAIL
    FLAT func fast_1p32V_m40C: setup WNS 3.831 TNS 0.000, hold WNS 0.041 TNS 0.000, core_clk skew 0.302 ns (early 0.273), unannotated 0: PASS
    FLAT SKEW core_clk (limit 0.7 ns): func slow_1p08V_125C 0.491, func fast_1p32V_m40C 0.302, shift slow_1p08V_125C 0.491, shift fast_1p32V_m40C 0.302: PASS
    FLAT TIMING FAIL

``make signoff`` ended on the flat timing failure, after every other step had run.

Not run
-------

- ``signoff run --release``: the slice does not pass.
- The stricter antenna deck on this run's GDS.
- Sign-off of the trials, except ``--only electrical,slack,clocks`` on the last trial's slice.
