r24: the top's mutant count listed as a miss, from a clean clone
=================================================================

Run r24 was ``make signoff`` in a fresh clone at 2d531b2, with ``build/`` under ``/var/cache``, 8 threads for every OpenROAD stage and ``SIGNOFF_JOBS = 6``, from 04:24 to 06:52 UTC on 2026-12-27 (2 h 27 min).
Commit 2d531b2 changes only ``signoff/pending``, the README and the integration notes against r23's 3f1025f, so every flow input is r23's.
The slice's ``6_final.odb`` and the top's ``final.odb`` have r23's checksums, and ``runs/signoff.csv`` as the run rewrote it equals the committed file. The picture of r23 (``img/top_routed_r23.png``) shows this database.

Cause
-----

The bench catches 25 of the 30 mutants that sign-off draws first at the top (numbers 0 to 29 in ``mutants/mutants.csv``). Sign-off's count of 26 of 30 comes from its analysis, which sets mutant 8 aside as a change to a RAM's idle pins and draws numbers 30 and 31 in its place. Number 30 is proved equivalent and 31 is caught.
In this run that analysis of mutant 8 ended in 0.01 s::

    note: all: set aside by rule, without proof, and redrawn: 8. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode

The analysis runs under a limit of 49 CPU seconds a mutant. In a run where it leaves mutant 8 undecided, the count stays at 25 of 30, below the bar of 26, and the top's sign-off fails on the same sources. So the top's verdict rests on that analysis.

Survivors among the first 30
----------------------------

No stimulus at the top's ports that the interface note allows shows any of the five. The reasons below come from the RTL and were not checked by simulation.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no port shows it
   * - 7
     - ``u_slice2.u_engine.g_slot[3].u_slot.g_lane[1].u_lane.deep`` never reset
     - every lane start clears the flag, and it is read only in the lane's wait state, which follows a start
   * - 8
     - ``u_slice1.u_engine.g_bank[1].u_bank.macro_enable`` stuck at 1 in the read enable
     - the read enable then follows ``~write`` while the macro enable is low, and the macro ignores it then
   * - 21
     - ``u_slice2.u_sort_bank1`` enabled in every cycle outside scan shift
     - while the front owns the bank the write strobe is forced high, so the bank rewrites the scatter's last address and data, which load together. Every word that the engine reads was written after that by pass 2 or by the rejected list of the same tile. While the engine owns the bank, the extra accesses are reads, and the fetch takes read data only with the valid bit of an issued read
   * - 24
     - ``u_tile_stage0.from_slice_out`` (the slice's pass-2 credit and tile done) never reset
     - a reset lasts at least ten ``core_clk`` edges with the clock running, so the first edge loads the slice's cleared outputs while the dispatcher is still in reset. A reset with no clock edge, which the note does not allow, would leave the same state too, since the dispatcher's tile credits start set and each tile start reloads its pass-2 credits
   * - 26
     - slice 0's threshold clock gate shut in reset
     - only the data flops of an empty pipeline stay unclocked. Their consumers take them only with the valid bits, which reset asynchronously, and a start loads the first stage at the same edge

The design and the draw stay as they are, so the count is a listed miss: ``mutants_rmu`` in ``signoff/pending``.
That row is a project row and not a sign-off row (``rmu:mutants``), because sign-off fails a row under which nothing fails. A trial with a row ``rmu:design`` over a passing check gave::

    fail pending/*: nothing fails under the pending row rmu:design: remove the row

In control the count is 19 of 20. Mutants 100 and 110 were proved equivalent by the same sequential analysis (1.99 s and 0.01 s), and 107 survives, as in r20 to r23. Where the analysis leaves 100 undecided, control is 18 of 20, still above the bar of 14.

The slice's bench also catches 25 of its first 30. Sign-off's 27 of 30 there rests on setting aside mutants 10 (``~scan_en`` stuck at 1 in sort bank 0's enable) and 17 (a clock gate's test pin stuck at 0), which show only in scan mode. Its survivors are 15, 16 and 23, as in r20 to r23.

Slice
-----

``signoff run signoff/rmu_slice.toml --record``::

    SIGNOFF PASS rmu_slice: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Setup is +0.0107 ns at slow and hold +0.0457 ns at fast. Mutants are 27 of 30 and 17 of 20 in control, IR drop 0.291% and utilization 51.663%.
The floorplan script and the scan shift simulation on the slice's 4 chains pass. The manufacturability script finds r23's 14 clock segments below Metal4::

    MANUFACTURABILITY FAIL: 14 violations (clock 14, padding 0, reserved 0)

Top
---

``signoff run signoff/rmu.toml --record``::

    PASS  mutants      2 of 2 items passed, 1942 s
            note: survivor 7 (all): rtl/slice/uf_lane.sv:71: u_slice2.u_engine.g_slot[3].u_slot.g_lane[1].u_lane.deep is never reset
            note: survivor 21 (all): rtl/common/rmu_sram_1024x16.sv:15: u_slice2.u_sort_bank1.enable stuck at 1 in 'enable & ~scan_en', in the logic of u_slice2.u_sort_bank1.macro_enable
            note: survivor 24 (all): rtl/top/rmu_slice_stage.sv:14: u_tile_stage0.from_slice_out is never reset
            note: survivor 26 (all): rtl/slice/uf_threshold.sv:46: '~rst_n' stuck at 0 in 'clock_enable | ~rst_n', in the logic of u_slice0.u_engine.u_threshold.u_gate.enable
    SIGNOFF PASS rmu: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

Setup is +0.112 ns at slow and hold +0.042 ns at fast. Port skew is 0.202 ns at slow, clock pin slew 57.4 ps at typical and IR drop 0.798%.

``make flat-timing``::

    FLAT func slow_1p08V_125C: setup WNS 0.024 TNS 0.000, hold WNS 0.196 TNS 0.000, core_clk skew 0.470 ns (early 0.426), unannotated 0: PASS
    FLAT func fast_1p32V_m40C: setup WNS 3.778 TNS 0.000, hold WNS 0.042 TNS 0.000, core_clk skew 0.301 ns (early 0.272), unannotated 0: PASS
    FLAT shift slow_1p08V_125C: setup WNS 6.248 TNS 0.000, hold WNS 0.207 TNS 0.000, core_clk skew 0.470 ns (early 0.426), unannotated 0: PASS
    FLAT shift fast_1p32V_m40C: setup WNS 8.489 TNS 0.000, hold WNS 0.044 TNS 0.000, core_clk skew 0.301 ns (early 0.272), unannotated 0: PASS
    FLAT TIMING PASS

The antenna deck on the merged top GDS finds no marker (``ANTENNA DECK PASS``). The views' checks pass: abstract, antenna figures and the model against flat timing. The floorplan script and the scan shift simulation on all 20 chains pass.
The manufacturability script finds r23's 54 clock segments below Metal4::

    MANUFACTURABILITY FAIL: 54 violations (clock 54, padding 0, reserved 0)

``make signoff`` ended with an error only because the manufacturability script failed at both levels. Every step ran.

.. list-table::
   :header-rows: 1

   * - figure
     - r23 (3f1025f)
     - r24 (2d531b2)
   * - sign-off, slice / top
     - PASS / PASS
     - PASS / PASS
   * - top mutants, sign-off's count
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
   * - top mutants caught among the first 30 drawn
     - 25 (7, 8, 21, 24, 26 survive)
     - 25 (the same)
   * - slice mutants caught among the first 30 drawn
     - 25 (10 and 17 set aside, 15, 16, 23 survive)
     - 25 (the same)
   * - top setup / hold
     - +0.112 / +0.042 ns
     - +0.112 / +0.042 ns
   * - flat core_clk skew, slow / fast
     - 0.470 / 0.301 ns
     - 0.470 / 0.301 ns
   * - clock segments below Metal4, slice / top
     - 14 / 54
     - 14 / 54

Release bars
------------

After the run, ``signoff run --release`` ran on this build at both levels, each with its own ``--out`` (06:53 to 07:14 UTC, side by side at 6 cores each)::

    SIGNOFF PASS rmu_slice: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS rmu: 30 passed; not applicable: lock, frozen, rebuilt, faults

Checks of bad inputs
--------------------

The project's checks of bad inputs then ran in the same clone, one after the other:

- ``make antenna-check-bad`` passes. The abstract with one gate area taken out fails with ``ANTENNA FIGURES FAIL: 1 faults`` (``input core_clk has no ANTENNAGATEAREA``).
- ``make antenna-deck-bad`` passes. The reader fails the report with one planted marker and the empty report.
- ``make flat-timing-bad`` passes. Flat timing fails on the missing SPEF, on the half SPEF (85,100 loaded drivers without parasitics), on a skew limit of 0.01 ns and on a time-out of 1 s.
- ``make scan-bad`` **fails**. The first fault set (open, stuck, inverted and skipped cells) gives every expected finding. In the second, the chain check finds the swapped ends of chains 0 and 1, but the shift simulation does not compile::

      rmu_slice_scan_tb.sv:11: vvp.tgt error: uwire "scan_out" must have a single driver, found (2).

  The fault script swaps the nets of ``scan_out[0]`` and ``scan_out[1]`` at the ports. In this database the net of ``scan_out[1]`` carries the port's own name, so the written netlist drives ``scan_out[1]`` from its buffer and again by ``assign scan_out[1] = \u_engine.bank_write_word[0]``. The fault script, not the scan test, has to change, and it has not been changed in this run. The scan test itself passes on both routed databases.

Not run
-------

- A strict antenna deck run on the slice's GDS.
