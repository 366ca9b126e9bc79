r12: make signoff from a clean checkout, the release run
=========================================================

Run r12 was ``make signoff`` in a clean clone with ``build/`` linked to an empty folder under ``/var/cache``, 8 threads for every OpenROAD stage and ``SIGNOFF_JOBS = 6``.
It started at commit 1003afc on 2026-12-24 at 04:39 UTC and ran in two invocations of ``make signoff`` in the same clone:

- The first, at 1003afc, built the slice through its flow, both ECO rounds, its final database and its views. Before the top's flow began the clone was moved to 8bcbace, which adds the top's clock fixes (below) and touches no file of the slice's stages. The top's floorplan then stopped under the target's ``-j2`` (``No rule to make target 2_1_floorplan.sdc``): the flow's make looked for a side product of the floorplan step before the step had written it. The slice's ``signoff run`` had been running for four minutes, and the invocation was stopped.
- The second, at 5127228, which runs every OpenROAD-flow-scripts make serially (``-j1``) and changes nothing else, found the slice's stages up to date by their content stamps and redid none of them, kept the top's synthesis and floorplan of the first invocation (the floorplan's steps had all finished; only the copy of its SDC was missing), and ran everything else: the top's flow from placement, both ``signoff run --record``, the project's scripts on both routed databases, the views and flat timing.

Every figure below comes from that run unless it names another. The flow's inputs of both levels are those of 5127228.

Changes since r11
-----------------

- ECO antenna repair places its diodes clear of the supply's Metal2 shapes (1003afc). This is the cause of r11's stopped ECO round: two diodes sat under Metal2 jumpers, where their pin had no access that kept Metal2 spacing, and the router kept the same 4 faults through 64 iterations. With placement blockages over the supply's Metal2 shapes during the repair (removed after it), the same round moved those two diodes 3 to 7 um and routed in 4 iterations with no violation and no antenna net, in the working tree and then in this run.
- The top's last ECO round first mends port-register clock arrivals and clock-pin slew on the routed tree (8bcbace, ``flow/top/clock_eco.tcl``, described in ``doc/spec/top_floorplan.rst``, Clock).
- Every OpenROAD-flow-scripts make runs serially (5127228).

.. image:: img/slice_routed_r12.png

Slice
-----

Deterministic at 8 threads: the clean run and the working-tree build of the same inputs gave the same figures through the second ECO round.

.. list-table::
   :header-rows: 1

   * - stage (setup at slow, func; flow's extraction)
     - setup (ns)
     - TNS (ns)
     - hold (ns)
   * - routed
     - -0.940
     - -52.7
     - +0.011
   * - ECO round 1 (272 cells changed, 703 nets rerouted, 21 hold buffers, 23 diodes)
     - -0.964
     - -27.3
     - +0.045
   * - ECO round 2 (147 cells changed, 371 nets rerouted, 1 diode)
     - -0.774
     - -9.6
     - +0.044
   * - sign-off
     - -0.774 (48 of 7,921 endpoints)
     - -9.631
     - +0.047

The flow's extraction and sign-off agree on the slice's setup to the picosecond after the second round.
``signoff run signoff/rmu_slice.toml --record``::

    FAIL  electrical   15 of 19 items passed
            fail slew/func/slow_1p08V_125C: 5 pins over; worst _52947_/A2 2.518 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_sort_bank1.u_macro/A_DOUT[1] 66.11 fF (at most 64)
            (the same two in shift)
    OPEN  slack        41 of 42 items passed
            fail setup/func/slow_1p08V_125C: -0.77411 ns (at least 0), u_engine.u_table.forward_match[12]$_DFF_PN0_/Q
                 to u_engine.bank_address[11]$_DFF_P_/D; 48 of 7921 endpoints miss, by 9.631 ns in all
    figures: bench_tile_cycles=8007 synth_cells=40476 die_area_um2=1.7761e+06 cell_area_um2=6.3767e+05
             power_mw=27.481 period_ns=9.708 setup_slack_ns=-0.77411 hold_slack_ns=0.046857
    SIGNOFF FAIL rmu_slice (not signed off): 26 passed; failed: electrical; open: slack;
             not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` is not applicable because the clean clone has no locked limits beside it to compare; the limits in ``signoff/*.limits.toml`` are the locked ones, copied in.
``record`` wrote the slice's figures to ``runs/signoff.csv``.
The two electrical misses are new against r10, which passed them: 2.518 ns of slew against the cell pins' 2.507 ns on the four loads and the driver (``_51354_``, ``sg13g2_nor4_2``) of net ``_14459_``, and 66.1 fF on one SRAM output against its 64 fF.
The ECO rounds' repair read the flow's extraction, which put both under their limits, and nets that the second round created had no parasitics there.

The project's scripts on the slice's routed database: the floorplan script passes, the scan shift simulation passes on all four chains (971 flops each), and the manufacturability script finds 66 clock segments below Metal4 on 35 nets above the leaf buffers, the longest 19.4 um (25 in r10): the second round's clock rerouting left 35 nets with lower-layer wire after each of its three rounds.

Top
---

.. image:: img/top_routed_r12.png

The top was built from the slice's final views, written one corner a session.

.. list-table::
   :header-rows: 1

   * - stage (flow's extraction; setup at slow, hold at fast, func)
     - setup (ns)
     - hold (ns)
   * - routed
     - +0.227
     - -0.251
   * - ECO round 1 (583 cells changed, 1,275 nets rerouted, 5 diodes)
     - -0.236
     - +0.036
   * - ECO round 2 (clock nets rerouted)
     - +0.101
     - -0.150
   * - ECO round 3 with the clock fixes (399 cells changed, 641 nets rerouted, 112 hold buffers)
     - +0.026
     - +0.008
   * - sign-off
     - -0.120 (9 of 9,110 endpoints, TNS -0.789)
     - +0.008

The third round's clock fixes (``flow/top/clock_eco.tcl``) logged::

    [INFO FLW-0970] core_clk: 4259 registers, mean clock arrival 3.374 ns; 250 port registers
    [INFO FLW-0975] scan_out[2] ends on u_fifo.u_memory.gen_word\[11\].word\[19\]$_DFF_P_ (clock 3.519 ns)
                    in place of u_fifo.u_write.release_count\[0\]$_DFF_PN0_ (4.310 ns); mean 3.374 ns
    [INFO FLW-0979] 22 leaves delayed by 66 buffers
    [INFO FLW-0976] Clock pin u_collector.write_data[13]$_DFFE_PP_/CLK slew 1.256 ns gets its own buffer clock_slew_buffer_0
    [INFO FLW-0976] Clock pin u_tile_stage1.from_slice_out[1]$_DFF_PN0_/CLK slew 0.514 ns gets its own buffer clock_slew_buffer_1

``signoff run signoff/rmu.toml --record``::

    FAIL  electrical   17 of 19 items passed
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst hold6601/X 314.6 fF (at most 300)
            (the same in shift)
    FAIL  slack        35 of 36 items passed
            fail setup/func/slow_1p08V_125C: -0.11969 ns (at least 0), s_axis_tlast to
                 u_front.u_receiver.shadow_gains[19]$_DFFE_PN0P_/D; 9 of 9110 endpoints miss, by 0.7887 ns in all
    PASS  clocks       16 of 16 items passed
    OPEN  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
    PASS  drc          3 of 3 items passed
    OPEN  levels       0 of 1 items passed
            fail rmu_slice: build/signoff/rmu_slice/report.json says FAIL
    figures: setup_slack_ns=-0.11969 hold_slack_ns=0.008284 port_skew_ns=0.48344 clock_slew_ps=108.29
             ir_drop_pct=0.681 power_mw=142.22 die_area_um2=1.0743e+07
    SIGNOFF FAIL rmu (not signed off): 25 passed; failed: slack, electrical; open: mutants, levels;
             not applicable: lock, frozen, rebuilt, faults, record

Clocks now pass, both items open in r10 and in r11's trial among them:

.. list-table::
   :header-rows: 1

   * - figure
     - r10 sign-off
     - r11 trial top, partial run
     - r12 sign-off
   * - clock pin slew at typical, worst (limit 150 ps)
     - 409 ps, 2 pins
     - 156.9 ps, 1 pin
     - 108.3 ps
   * - core_clk port-register skew, slow, typical, fast (limit 0.5 ns)
     - 0.909, 0.766, 0.649
     - 0.694, 0.570, 0.468
     - 0.483, 0.444, 0.397
   * - acc_clk port-register skew, slow
     - 0.035
     - 0.028
     - 0.039
   * - setup, slow (ns)
     - +0.069
     - +0.197
     - -0.120
   * - hold, fast (ns)
     - +0.002
     - +0.044
     - +0.008

The worst port register at every corner is now ``u_front.u_receiver.buffer_gains[25]`` on a delayed leaf (3.702 ns at slow against a mean of 3.219 ns), 17 ps inside the limit: the fixes cap a delayed leaf's port registers at 0.3 ns after the mean in the flow's view, and sign-off reads 0.48 ns.
The setup miss is new. All 9 endpoints are the receiver's registers behind the ISP stream's inputs, whose paths carry up to three ``sg13g2_dlygate4sd3_1`` that the ECO rounds put on the inputs for hold at fast (``s_axis_tlast``: 2.1 ns of delay cells at slow); the third round added one more (``hold6599``) after its clock fixes moved the receiver's leaves 0.15 to 0.30 ns later.
The flow's extraction of the final database gives +0.026 ns, so on these port paths the repair's view is about 0.15 ns kinder than sign-off's.
The capacitance miss is a delay cell of the same round (``hold6601``) on ``slice_t_data[116]``, which drives a scan input and a second delay cell over a long wire.

The project's scripts on the top's routed database: the floorplan script passes (channels 28.8 um, row ends 48.48 um, 3.4997:1), the scan shift simulation passes on all 20 chains (top chains 1,108 flops each, with the moved chain end), the manufacturability script finds 853 clock segments below Metal4 (514 in r10; it prints the first 200, and they have not been broken down), the abstract check passes, and the model check fails:

.. list-table::
   :header-rows: 1

   * - model against flat timing, largest difference (ns)
     - slow
     - typical
     - fast
   * - input setup
     - 0.373
     - 0.238
     - 0.152
   * - input hold
     - 0.325
     - 0.216
     - 0.151
   * - clock insertion, late and early
     - -0.203, -1.285
     - -0.142, -0.829
     - -0.104, +0.061
   * - outputs
     - 0.003
     - 0.003
     - 0.003

Flat timing (``make flat-timing``) over the top and the four slices: core_clk skew 1.479 ns at slow and 0.907 ns at fast against 0.7 ns (r10 1.573 and 0.979). The slices' registers lie between 2.98 and 3.42 ns at slow; the spread is the top's own registers, from ``u_core_reset_sync.meta`` at 2.823 ns to ``u_collector.write_data[21]`` in the south strip at 4.302 ns. Flat setup is the slices' -0.774 ns (the top's own paths -0.024 ns on 3 endpoints flat, against sign-off's -0.120 ns on its Liberty views of the slices), and flat hold +0.008 ns in func and shift.

Trials in the working tree
--------------------------

On the r11 trial top (slice views from the slice before its ECO rounds, second ECO round's database), each a third ECO round and ``signoff run --only clocks,slack``, a partial run and no sign-off:

.. list-table::
   :header-rows: 1

   * - third round
     - setup (ns)
     - hold (ns)
     - port skew, slow (ns)
     - clock slew (ps)
   * - as committed before 8bcbace (r11)
     - +0.197
     - +0.044
     - 0.694 (late chain end)
     - 156.9
   * - chain ends moved and slew buffers, port mean over port registers
     - -0.208
     - +0.048
     - 0.675 (early input registers)
     - passes
   * - the same with the hold repair's setup margin at 0.3 ns
     - not judged (the hold repair inserted the same buffers, so it was stopped)
     -
     -
     -
   * - chain ends, early leaves delayed, slew buffers, mean over all registers (committed, 8bcbace)
     - +0.119
     - +0.009
     - 0.357
     - 86.7

The second trial showed that sign-off holds port registers to the mean over all registers of the clock, the figure that the port budgets count from, and that the early input registers were as far off as the late chain end; its setup miss came from hold delay cells that its round put on ``s_axis_tdata[31]`` (0.59 and 0.94 ns at slow), and that round's log warns that the repair fell back to wire load models for nets without parasitics (EST-0027), ahead of its setup and hold repair, where the same round without the fixes logged it only once, at its design repair.
The release run's top met the same kind of miss on the inputs, smaller (-0.120 ns), which the committed trial had not shown.

Not run
-------

- ``signoff run --release``: both levels fail.
- The strict antenna deck of ``signoff help closing`` on the top's GDS.
- No breakdown of the top's 853 clock segments by net kind.

Next
----

- Slice setup: the RTL pipeline stage between the union-find table and the node banks, with its own review.
- Top inputs: keep the ECO rounds' hold repair off the ISP stream's input paths, or give it sign-off's setup view of them, so that delay cells do not eat the inputs' setup.
- The electrical misses of both levels, at their causes.
- Clock segments below Metal4 on the new clock nets of the last round, and flat skew of the top's own registers.
