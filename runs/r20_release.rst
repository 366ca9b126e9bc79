r20: make signoff from a clean checkout
=======================================

Run r20 was ``make signoff`` in a clean clone at bbc7c39 with ``build/`` linked to an empty folder under ``/var/cache``, 8 threads for every OpenROAD stage and ``SIGNOFF_JOBS = 6``, from 21:01 to 23:21 UTC on 2026-12-25 (2 h 20 min, with no stage redone).
Its RTL and flow inputs are those of r19; only the top bench, the documents and ``signoff/pending`` changed. Every figure below comes from that run.

Changes since r19
-----------------

- The top bench's ``phantom`` run adds a release in test mode with ``acc_clk`` stopped (bbc7c39). Both resets fall with both clocks running and a tile waiting on s_axis. ``acc_clk`` then stops, and ``acc_rst_n`` and then ``core_rst_n`` are released. The tile goes through a slice in 12,000 ``core_clk`` cycles, and ``acc_clk`` restarts at a fixed point of the ``core_clk`` cycle. The first ``m_axis_tvalid`` must come on the same ``acc_clk`` edge as when four ``acc_clk`` edges follow the release before the stop. The interface note (clocks and resets) now states the rule that this checks: in test mode a domain leaves reset with its pin and needs no clock edge.
- Sign-off's mutant 23 (the output side's pointer reset synchronized in test mode) survived every run from r14 to r19. The new check catches it, giving edge 32 against 29.
  Before this run, ``signoff run --only lock,design,bench,coverage,mutants`` on the new bench caught 26 of 30. ``--only gatesim`` passed on r19's netlists with it, and every start of both netlists gave edge 29.
- The pending row for top mutants was taken out (bbc7c39).

Slice
-----

.. image:: img/slice_routed_r20.png

Every stage gave r19's figures, and the picture is r19's to the byte.

``signoff run signoff/rmu_slice.toml --record``::

    PASS  electrical   19 of 19 items passed, 579 s
    PASS  slack        42 of 42 items passed, 579 s
    PASS  clocks       10 of 10 items passed, 748 s
    PASS  drc          3 of 3 items passed, 1109 s
    PASS  mutants      2 of 2 items passed, 1449 s
    SIGNOFF PASS rmu_slice: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Setup is +0.0107 ns at slow, and hold is +0.0457 ns at fast in func and +0.0459 ns in shift.
Port skew is 0.150 ns at slow and clock pin slew 120.1 ps at typical. IR drop is 0.291%.
Mutants catch 27 of 30, and 17 of 20 in control. The die area is 1,776,109 um2 against 1,785,000 um2.
The manufacturability script finds the 14 clock segments below Metal4 of r17 to r19. The floorplan script passes at 51.663% utilization, and the scan shift simulation passes on the slice's 4 chains.

Top
---

.. image:: img/top_routed_r20.png

The top was built from this run's slice views and gave r19's figures at every stage; its picture is also r19's to the byte.

``signoff run signoff/rmu.toml --record``::

    PASS  electrical   19 of 19 items passed, 184 s
    PASS  slack        36 of 36 items passed, 184 s
    PASS  clocks       16 of 16 items passed, 332 s
    PASS  mutants      2 of 2 items passed, 1999 s
            note: survivor 7 (all): rtl/slice/uf_lane.sv:71: u_slice2.u_engine.g_slot[3].u_slot.g_lane[1].u_lane.deep is never reset
            note: survivor 21 (all): rtl/common/rmu_sram_1024x16.sv:15: u_slice2.u_sort_bank1.enable stuck at 1 in 'enable & ~scan_en', in the logic of u_slice2.u_sort_bank1.macro_enable
            note: survivor 24 (all): rtl/top/rmu_slice_stage.sv:14: u_tile_stage0.from_slice_out is never reset
            note: survivor 26 (all): rtl/slice/uf_threshold.sv:46: '~rst_n' stuck at 0 in 'clock_enable | ~rst_n', in the logic of u_slice0.u_engine.u_threshold.u_gate.enable
            note: control: set aside by rule, without proof, and redrawn: 107. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
    PASS  drc          3 of 3 items passed, 2702 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS rmu: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The top is signed off for the first time. Mutants catch 26 of 30 (86.667%, 85% needed) with mutant 23 caught by run ``test=phantom,seed=13``.
In control the count is 20 of 20: control's survivor of r14 to r19 (107, a lane's root test stuck low) was set aside by sign-off's rule and redrawn.
Setup is +0.057 ns at slow and hold +0.041 ns at fast. Port skew is 0.210 ns at slow, and clock pin slew 58.3 ps at typical. IR drop of the top grid is 0.791%.
The floorplan script passes (channels 28.8 um, 3.4997:1), the scan shift simulation passes on all 20 chains, the abstract check passes, and the model check passes at every corner (largest difference 3.7 ps, on ``m_axis_tdata[3]`` at typical).
The manufacturability script finds the 54 clock segments below Metal4 of r17 to r19.

Flat timing (``make flat-timing``) over the top and the four slices::

    FLAT func slow_1p08V_125C: setup WNS 0.024 TNS 0.000, hold WNS 0.196 TNS 0.000, core_clk skew 0.491 ns (early 0.444), unannotated 0: PASS
    FLAT func fast_1p32V_m40C: setup WNS 3.831 TNS 0.000, hold WNS 0.041 TNS 0.000, core_clk skew 0.302 ns (early 0.273), unannotated 0: PASS
    FLAT shift slow_1p08V_125C: setup WNS 5.424 TNS 0.000, hold WNS 0.213 TNS 0.000, core_clk skew 0.491 ns (early 0.444), unannotated 0: PASS
    FLAT shift fast_1p32V_m40C: setup WNS 8.020 TNS 0.000, hold WNS 0.041 TNS 0.000, core_clk skew 0.302 ns (early 0.273), unannotated 0: PASS
    FLAT SKEW core_clk (limit 0.7 ns): func slow_1p08V_125C 0.491, func fast_1p32V_m40C 0.302, shift slow_1p08V_125C 0.491, shift fast_1p32V_m40C 0.302: PASS
    FLAT TIMING PASS

``make signoff`` ended with an error only because the manufacturability script failed at both levels (``MANUFACTURABILITY FAIL: 14 violations (clock 14, padding 0, reserved 0)`` in the slice, 54 at the top); every step ran.
``runs/signoff.csv`` as the run rewrote it equals the committed file.

Mutants that survive
--------------------

The four survivors at the top are those of r14 to r19 less mutant 23. No stimulus at the top's ports that the interface note allows shows any of them, for these reasons, read from the RTL:

- 7: a lane's deep flag without reset is cleared at every lane start before it is read.
- 21: sort bank 1 of slice 2, enabled in every cycle, rewrites the scatter's last word at its own address while the front owns the bank. The bank only reads in the engine's idle cycles, and every word that the engine reads was written after the last such rewrite, by pass 2 or by the engine's rejected list of the same tile.
- 24: the tile stage's credit and done flops without reset take the slice's cleared outputs at the first ``core_clk`` edge of a reset, and a reset spans at least ten such edges.
- 26: the threshold clock gate shut in reset leaves only the data flops of an empty pipeline unclocked, because its valid bits reset asynchronously.

Sign-off keeps the bench at the ports, so none of them can be checked from inside.

Release bars
------------

After ``make signoff``, ``signoff run --release`` ran at both levels on the same build, each with its own output folder (23:26 to 23:56 UTC), and both passed::

    SIGNOFF PASS rmu_slice: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS rmu: 30 passed; not applicable: lock, frozen, rebuilt, faults

Under the release bars the record check also runs and passes (15 of 15 items in the slice, 16 of 16 at the top). The lock shows as not applicable there because the clone has no lock beside it; ``signoff lock`` in the project found the lock equal.
Sign-off's notes say what it left out at both levels, among them:

- the kit's extra DRC rules were not run (a release of over 10,000 cells), and density was not checked;
- the router's checker skips some LEF58_ENCLOSURE rules of the LEF;
- the SRAMs are the kit's black boxes, and the top takes ``rmu_slice`` as a black box that passed in its own run;
- at the top, the antenna check has no ANTENNAGATEAREA for the inputs of ``rmu_slice`` in its LEF;
- RC comes from the kit's nominal extraction rules, with max and min as its capacitance times 1.12 and 0.88;
- the equivalence check compares only with ``scan_en`` and ``test_mode`` low, and not the scan outputs;
- power takes its activity from a run without cell delays, so glitch power is left out.

Trials after r20: clock segments below Metal4
---------------------------------------------

These trials ran on copies of r20's final databases (``build/*/out/final.odb``), with OpenROAD at 4 to 6 threads, the manufacturability script run as the flow runs it, and ``signoff run signoff/rmu_slice.toml --only electrical,slack,clocks`` on the slice's results. None of them is in the flow, and their databases are not in the repository. The scripts are ``runs/trials/r20_clock_tracks.tcl`` and ``runs/trials/r20_clock_grid.tcl``.

.. list-table::
   :header-rows: 1

   * - trial
     - clock nets with such wire (of 11 in the slice, 33 at the top)
     - clock segments below Metal4 (script)
     - router violations
     - sign-off on the slice
   * - slice: the clock nets routed again together with the 130 nets whose Metal3 or Metal4 wire lies over one of their 53 pins (within 0.2 um)
     - 9
     - not run
     - 0
     - not run
   * - slice: the same 130 nets, with the clock nets routed first and alone while the other nets' pins are disconnected, then those nets
     - 10, after the clock nets alone and at the end
     - not run
     - 0
     - not run
   * - slice: the flow's clock rerouting once more on 1.2 um GCells (the flow's is 2.4 um)
     - 5
     - 7 (r20: 14)
     - 0
     - setup +0.0088 ns, hold +0.0457 ns; electrical, slack and clocks pass
   * - slice: the 1.2 um result rerouted again on 0.96 um GCells
     - 4
     - 6
     - 0
     - setup -0.0082 ns (slack fails)
   * - top: the flow's clock rerouting once more on 1.2 um GCells
     - 25
     - 72 (r20: 54)
     - 0
     - not run

Other nets' wires over the pins (within 0.2 um) are not what holds the clock nets below Metal4: with those wires gone and the clock nets routed alone, 10 of the 11 slice nets still jog on Metal3.
The GCell size of the rerouting is what matters in the slice. The router widens each pin-stack guide to whole GCells (``flow/common/clock_reroute.tcl``), and at 1.2 um half of the slice's segments go. The other seven are the two segments of ``front_clk``'s hop between its clock gate and first buffer, which needs a placement change, and five escapes of 1.16 to 2.6 um on four nets.
At the top, 1.2 um GCells leave fewer nets with such wire but more segments (72 against 54), so the same step would make the top worse.
A flow change on this would be a fourth attempt in the slice. It changes the clock wiring in the second ECO round, upstream of the third round's repair, so it needs a full run to judge; no such run has been made.

Not run
-------

- The stricter antenna deck on this run's GDS.
