r15: make signoff from a clean checkout
=======================================

Run r15 was ``make signoff`` in a clean clone at 1d8eb70 with ``build/`` linked to an empty folder under ``/var/cache``, 8 threads for every OpenROAD stage and ``SIGNOFF_JOBS = 6``, from 22:51 UTC on 2026-12-24 to 02:11 UTC on 2026-12-25 (3 h 20 min, with no stage redone).
Its RTL is that of r14. Every figure below comes from that run unless it names a trial.

Two earlier clean clones were stopped.
One at 7ba7f37 was stopped in placement, because CI failed on that commit (the slice's X check hung, see below).
One at 6c5b2ad ran through global routing and was stopped there, because its slice was 1.85 ns worse than r14's after global routing; that is the first trial below.

Changes since r14
-----------------

- ECO rounds (cfdbe4c): a load pin over its slew limit gets a buffer beside it, outside the halo for a macro pin, and a macro routes again only its pins that changed net; the antenna repair runs with the site beside each pin-dense cell blocked, as the supply's Metal2 shapes already were.
- ``tests/equiv/run.sh``: combinational equivalence of the union-find engine against an earlier revision (Yosys ``equiv_make``, ``equiv_simple``, ``equiv_induct``), outside CI.

Trials that decided the changes
-------------------------------

Late select in the bank arbiters (7ba7f37, 6c5b2ad, taken back in 1d8eb70).
The slice's worst path in r14 ran from the write table's forward match through the parent compare, the lane's request and the arbiter's priority pick into the node bank's write word.
Each arbiter formed its pick for all four values of the two banks' ``bank_found`` and selected among them with the actual value, so that the compare and the pick ran side by side.
``tests/equiv/run.sh`` proved the engine equal to 0cd8334 (14,944 matched signals, equivalence by Yosys ``equiv_simple`` and ``equiv_induct``), and failed on a copy with the case select flipped (36 unproven signals).
The first form indexed the four cases by ``bank_found``, which is unknown before the first read returns, and the slice's X check (Icarus) then hung on unknown requests; conditional operators, which keep the bits on which all four cases agree, passed it, as did the engine tests (136 runs).

A clean clone at 6c5b2ad was run through global routing and stopped there:

.. list-table::
   :header-rows: 1

   * - figure, slice, slow
     - r14
     - late select
   * - synthesized area
     - 797,255 um2
     - 787,856 um2
   * - after the tree (stage report)
     - -0.60 ns, forward match to bank address
     - -0.75 ns, fetch stage to edge queue
   * - global route, before and after repair
     - -1.691 and -0.475 ns (1,322 endpoints before)
     - -2.930 and -2.326 ns (986 endpoints before)
   * - worst endpoint after global route repair
     - ``u_engine.bank_address[11]``
     - ``u_engine.u_table.node[1][13]``

The placement moved the slots and the write table east (mean x of the slots' registers 713 um against 633 um, of the table's node registers 636 um against 608 um), and the new worst paths ran from the head slot and the table's node registers into the table's node and word registers over wires of 0.2 to 0.3 pF on single-drive cells (``fanout7182``, an ``sg13g2_buf_1``, 0.30 pF and 1.9 ns of slew).
By placement estimates after the global route repair, forward match to write word was +0.124 ns against r14's +0.388 ns, so the change gained nothing on its own path.
It was taken back, and ``tests/equiv/run.sh`` stays for later engine changes.

Load-side buffers in the electrical round (cfdbe4c).
In r14 the net into ``u_engine.g_bank[0].u_bank.u_macro/A_DIN[28]`` came from ``bank_write_word[28]`` above bank 1 and ran 1,596 um (Metal4 611 um, Metal5 652 um, 0.284 pF at slow) to the pin, a detour already present after routing.
Each round's buffer went in beside the driver and left that wire as it was.
On r14's ``5_6_eco3`` the changed electrical round put an ``sg13g2_buf_2`` beside the pin, outside the macro's halo (legalized 41.5 um away), routed two nets again and gave:

.. list-table::
   :header-rows: 1

   * - slew at A_DIN[28]
     - slow
     - typical
     - fast
   * - limit
     - 0.595 ns
     - 0.476 ns
     - 0.380 ns
   * - r14
     - 0.912 ns
     - 0.689 ns
     - 0.542 ns
   * - trial
     - 0.084 ns
     - 0.052 ns
     - 0.033 ns

Setup and hold by the flow's extraction were unchanged (-0.208 and +0.022 ns). Without routing only the macro pins that changed net, the round rerouted all 187 nets of the SRAM and lost 8 ps of hold.

Diodes and the pin-access padding (cfdbe4c).
The first ECO round's antenna repair places its diodes without the padding of pin-dense cells, and r14's first round ended with DPL-0033 at the placement check after fill at both levels.
A legalization after the repair with the other cells locked moved all 79 diodes, the existing ones too, and the router then stopped on a net whose diode had moved (DRT-0206).
Blocking the site on each side of the 7,613 pin-dense cells while the repair runs, as the supply's Metal2 shapes already are, put in 20 diodes on r14's routed slice with no placement fault after fill, 0 routing violations and 0 antenna violations.

Global routing of the top's clock nets on Metal4 and Metal5 (not adopted).
On r14's top, a breakdown of the 417 clock segments below Metal4 put 55 at the routing stage and the rest in ECO rounds 2 and 3.
The detailed router, on reading a routed database, reports Metal1 spacing at the pin vias of clock buffer and gate outputs (498 markers on 86 nets at round 3's start, none of them in sign-off's DRC), and clears them by rerouting those nets on whole GCells, where the pin guides widen and Metal2 and Metal3 come back in.
298 of the 417 lie in the FIFO's word clock trees in the south strip, where Metal5 is 70% used.
The top's ``pre_global_route.tcl`` lets every clock net use Metal2 to Metal5 (since r10's overflow in the FIFO), and the global router then planned 75% of the upper clock nets' guides on Metal2 and Metal3.
Without that line, global routing of r14's placed top kept the leaf nets on any layer, planned 16% of the upper nets' guides below Metal4 and had no overflow, and detailed routing gave 236 clock segments against 244 in r14, 0 routing violations, in 10 min 39 s at 5 threads.
The line stays, and the cause is taken to be the ECO rounds.

Useful skew on the bank input registers (not adopted).
On r14's placed slice, two buffers (``sg13g2_buf_2`` and ``sg13g2_buf_4``) on each of 34 leaf nets after the tree delayed the 78 bank address and write word registers that are not on port paths by 0.22 to 0.24 ns at slow, 0.19 ns past the slice's latest other register.
Global routing repair ended at -0.161 ns (r14 -0.475 ns), but the routed slice was at -2.411 ns, mostly one ``sg13g2_nor4_1`` net with 4.9 ns of slew, and after the rounds at -0.928 ns (52 endpoints), on paths from the head slot into the fetch unit that no delayed register lies on (+0.282 ns in r14).
Round 3's ``repair_design`` had split a net at the fanout limit with ``fanout10019`` (``sg13g2_buf_1``, 8 loads, 0.177 pF) that no round timed on extracted wire, and the first round put in no repeater, because its repair ended with the table paths passing.
The slice's register arrivals spread over 0.462 ns at slow (r14 0.274 ns), which by r14's flat figures would take flat skew to about 0.64 ns against 0.7 ns. Clock segments below Metal4 rose from 77 to 102.
The trial ran at 4 threads with cfdbe4c's ECO script.

Fourth ECO round (not adopted).
One more round on this run's final slice (4 threads) resized 4 cells and put in one hold buffer, 47 cells and 121 nets in all, and took setup from -0.233 to -0.222 ns (TNS -1.867 to -2.876 ns, hold +0.041 ns) by the flow's extraction.

.. image:: img/slice_routed_r15.png

Slice
-----

The slice's stages up to routing gave r14's figures exactly (same inputs, 8 threads).

.. list-table::
   :header-rows: 1

   * - stage (setup at slow, func; flow's extraction)
     - setup (ns)
     - TNS (ns)
     - hold (ns)
   * - routed
     - -1.300
     - -47.2
     - +0.009
   * - ECO round 1 (1 load buffer at the SRAM pin, 102 cells resized, 9 repeaters, 17 hold buffers, 20 diodes, 283 cells changed, 618 nets routed again)
     - -1.065
     - -21.2
     - +0.041
   * - ECO round 2 (17 cells resized, 77 cells changed, 178 nets; clock rerouting left 26 of 58 nets with lower-layer wire)
     - -0.738
     - -11.3
     - +0.029
   * - ECO round 3 (6 cells resized, 2 hold buffers, 48 cells changed, 118 nets)
     - -0.233
     - -1.867
     - +0.022
   * - electrical round (no net over a limit)
     - -0.233
     - -1.867
     - +0.022
   * - sign-off
     - -0.233 (22 of 7,921 endpoints)
     - -1.867
     - +0.022

The first round's load buffer took the SRAM input off its limit, and no later round found a net over a limit.
No round's placement check found a cell in another's padding (r14: DPL-0033 after fill in round 1).
``signoff run signoff/rmu_slice.toml --record``::

    FAIL  electrical   19 of 20 items passed
            fail pending/slew/*: nothing fails under the pending row rmu_slice:electrical:slew/*: remove the row
    OPEN  slack        41 of 42 items passed
            fail setup/func/slow_1p08V_125C: -0.23324 ns (at least 0), u_engine.u_table.forward_match[12]$_DFF_PN0_/Q
                 to u_engine.bank_write_word[35]$_DFF_P_/D; 22 of 7921 endpoints miss, by 1.867 ns in all
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF FAIL rmu_slice (not signed off): 26 passed; failed: electrical; open: slack;
             not applicable: lock, frozen, rebuilt, levels, faults, record

Clocks pass (port skew 0.143 ns at slow, clock pin slew 120.5 ps at typical), IR drop is 0.281%, and mutants catch 27 of 30 and 17 of 20 in control.
The electrical failure is the pending row of r14's SRAM input slew, with nothing left under it; the row has been removed from ``signoff/pending`` after the run.
With the pending list of 9face7f (the slew row removed), ``signoff run signoff/rmu_slice.toml --only electrical`` on the run's databases (its own ``--out``) gave ``PASS electrical 19 of 19 items passed``.
The manufacturability script finds 82 clock segments below Metal4 (r14 77) and no cell in another's padding (r14 2); the floorplan script passes at 51.540% utilization against 52%.

Top
---

.. image:: img/top_routed_r15.png

The top was built from the slice's final views of this run.
The tree stage logged ``201 of 215 clock buffer chains set out between their driver and loads``, ``29 nets across the slice row buffered at a channel`` and ``Latest core_clk sink 3.806 ns; 69 tree nodes and sinks delayed by 121 buffers``.

.. list-table::
   :header-rows: 1

   * - stage (flow's extraction; setup at slow, hold at fast, func)
     - setup (ns)
     - hold (ns)
   * - routed
     - +0.043
     - -0.047
   * - ECO round 1 (110 hold buffers, 18 diodes, 237 cells changed, 683 nets routed again)
     - +0.049
     - +0.035
   * - ECO round 2 (11 hold buffers, 46 cells, 112 nets; clock rerouting left 111 of 155 nets with lower-layer wire)
     - +0.054
     - -0.032
   * - ECO round 3 (87 hold buffers, 184 cells, 523 nets)
     - +0.069
     - +0.041
   * - electrical round (no net over a limit)
     - +0.069
     - +0.041
   * - sign-off
     - +0.0687
     - +0.0411

The second round's clock rerouting moved hold at fast from +0.035 to -0.032 ns (r14: +0.041 to +0.042 ns), and the third round repaired it with 87 hold buffers.
``signoff run signoff/rmu.toml --record``::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    OPEN  mutants      1 of 2 items passed
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)
    PASS  drc          3 of 3 items passed
    OPEN  levels       0 of 1 items passed
            fail rmu_slice: build/signoff/rmu_slice/report.json says FAIL
    SIGNOFF OPEN rmu (not signed off): 27 passed; open: mutants, levels;
             not applicable: lock, frozen, rebuilt, faults, record

The top's electrical check passes, and every failure is on a pending row.
Clocks pass (port skew 0.202 ns at slow, clock pin slew 56.4 ps at typical), and IR drop of the top grid is 0.610%.
Mutants caught 24 of 30 and 18 of 20 in control (r14 25 of 30 and 19 of 20, same RTL). Two mutants that r14's run proved equivalent survived here (survivor 30, the scan enable held high at a slice clock gate's test pin, and control survivor 110, the histogram gate's reset term). The tool limits each proof to about a minute, and the top's mutants ran while the useful skew and fourth-round trials used 8 more threads.
``signoff run signoff/rmu.toml --only mutants -j 4`` on the same top afterwards (its own ``--out``, beside CI only) gave ``25 of 30 caught (1 others proved equivalent, 1 set aside)`` and 19 of 20 in control, r14's figures and survivors.

The project's scripts on the top's routed database: the floorplan script passes (channels 28.8 um, row ends 48.48 um, 3.4997:1), the scan shift simulation passes on all 20 chains and on the slice's 4, the abstract check passes, and the model check passes at every corner (largest difference 4.8 ps, on ``m_axis_tdata[0]``).
The manufacturability script finds 468 clock segments below Metal4 (r14 417) and no diode in the padding (r14 4). The third round's 87 hold buffers rerouted 523 nets after the last clock rerouting.

Flat timing (``make flat-timing``) over the top and the four slices::

    FLAT func slow_1p08V_125C: setup WNS -0.233 TNS -7.369, hold WNS 0.161 TNS 0.000, core_clk skew 0.452 ns (early 0.409), unannotated 0: FAIL
    FLAT func fast_1p32V_m40C: setup WNS 3.672 TNS 0.000, hold WNS 0.041 TNS 0.000, core_clk skew 0.282 ns (early 0.255), unannotated 0: PASS
    FLAT SKEW core_clk (limit 0.7 ns): func slow_1p08V_125C 0.452, func fast_1p32V_m40C 0.282, shift slow_1p08V_125C 0.452, shift fast_1p32V_m40C 0.282: PASS
    FLAT TIMING FAIL

``make signoff`` ended on the flat timing failure, after every other step had run.

Not run
-------

- ``signoff run --release``: the slice fails.
- The strict antenna deck of ``signoff help closing`` on the top's GDS.
- The useful skew and global-route trials were not taken through sign-off, the finish stage or flat timing.

Next
----

- Slice setup: a pipeline stage between the write table's find result and the bank arbiters, with its own review, since the ECO rounds have reached their limit and the late-select restructure moved the placement.
- Clock segments: find why the detailed router flags its own clock pin vias when it reads a routed database, or end the last routing round with the clock rerouting; set the balance buffers abutting their drivers.
