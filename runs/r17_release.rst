r17: make signoff from a clean checkout
=======================================

Run r17 was ``make signoff`` in a clean clone at 3ba4ac2 with ``build/`` linked to an empty folder under ``/var/cache``, 8 threads for every OpenROAD stage and ``SIGNOFF_JOBS = 6``, from 10:11 to 13:12 UTC on 2026-12-25 (3 h 01 min, with no stage redone).
Its RTL is that of r14 to r16. Every figure below comes from that run unless it names a trial.
A first start at c77f999 (09:08) was stopped in the slice's global routing at 09:24, to leave the cores to the trials below, and nothing of it is used.

Changes since r16
-----------------

- The top's balance chains are set in one row, abutting their load (33b5993), and a chain's row is now looked up by position as well as height, since the top's rows are split at the macros (3ba4ac2).
- Before global routing, the clock cells of each net above the leaf buffers whose pins lie within 20 um are set side by side in one row, or one over the other with each pin inside the other cell, at both levels (3ba4ac2, ``flow/common/clock_abutment.tcl``). Sites under the supply jumpers are kept free of moved cells (DPL-0010).
- The top's global route may take 100 rip-up iterations in place of 30 (3ba4ac2). This run's top needed 32.
- Not in this run: the electrical round's violator list (d15f4e3) and repeaters from a span of 150 um (29dcc4f), both made after it from its databases; their trials are below.

Trials that decided the changes
-------------------------------

Clock cells side by side (3ba4ac2).
Of the 102 clock segments below Metal4 on the balance-chain trial of r16's top (``runs/r16_release.rst``), 41 lay between two cells of one net within a few um of each other, mostly in neighbouring rows, and most of the rest were the second segment of such a hop at the pin that it reached.
The slice trial started from r16's tree-stage database (6 threads), and the top trial from r16's placed top with r16's slice views, tree stage included (8 threads).
Its first form counted every supply via as a blocked site and found rows by height alone: 20 slice pairs and 185 top pairs stayed apart.
Counting only Metal2 shapes that reach into a row past its rails, and finding rows by position, left 2 slice pairs and 6 top pairs apart after two rounds.

.. list-table::
   :header-rows: 1

   * - clock segments below Metal4 outside their cells
     - r16
     - trial
   * - slice, after routing
     - 58
     - 26
   * - slice, final
     - 34
     - 14
   * - top, after ECO round 1
     - 158 (balance-chain trial 139)
     - 45
   * - top, final
     - 147 (balance-chain trial 102)
     - 32
   * - slice setup, hold, final (flow's extraction)
     - -0.252, +0.044 ns
     - -0.183, +0.046 ns
   * - top setup, hold, final (flow's extraction)
     - +0.115, +0.040 ns
     - +0.020, +0.038 ns

The top trial's first global route ended with one GCell over the FIFO's word clock trees one track over on Metal5 (capacity 19, usage 20) after the stock 30 rip-up iterations (GRT-0116); with up to 100 it ended clean after 33.
The top trial's worst path (+0.020 ns) ran from ``u_front.u_dispatcher.pass2_credit[5]`` into a lane's data register, through an ``o21ai_1`` that drives 84 fF at 1.3 ns of slew.
This run's slice repeated the slice trial at every stage, figure for figure.

Repeaters from 150 um (29dcc4f, not in r17).
The slice's failing paths hold weak gates that drive one load 210 to 260 um away, below the rounds' repeater span of 300 um: ``_44714_`` (``nor3_2``, 62 fF, 0.575 ns) and ``_44715_`` (``nor2_2``, 49 fF, 0.427 ns) on the worst path.
From the same routed slice, the ECO rounds were run again at 4 threads:

.. list-table::
   :header-rows: 1

   * - repeater rule (slice, flow's extraction)
     - repeaters in rounds 1 and 3
     - setup (ns)
     - TNS (ns)
   * - span over 300 um (r17)
     - 9, 8
     - -0.183
     - -5.271
   * - span over 150 um
     - 18, 11
     - -0.131
     - -0.293
   * - span over 150 um, or over 40 um with a driver slew over 0.3 ns
     - 21, 21
     - -0.208
     - -1.219

The worst path with 150 um runs from ``u_engine.u_table.forward_match[13]`` into ``u_engine.bank_write_word[35]``, with an ``o21ai_1`` at 37 fF (0.558 ns) and the last ``nand2_2`` at 95 fF, whose 0.40 ns slew raises the flop's setup time to 0.447 ns.
The second was then finished with the flow of 84ccb21 (both changes after r17): its electrical round found no net over a limit, and ``signoff run signoff/rmu_slice.toml --only electrical,slack,clocks`` on the finished slice gave setup -0.131 ns on 5 of 7,921 endpoints (TNS -0.293 ns), the same path, with every electrical and clock item passing.
The electrical rows of ``signoff/pending`` that r17's failure called for were taken out after this, since that check failed them as rows under which nothing fails.

The electrical round's violator list (d15f4e3, not in r17).
The slice's sign-off failed on one SRAM output at 64.53 fF against 64 fF (below).
In a session on this run's slice after round 3, ``report_check_types -max_capacitance -violators`` printed nothing, while the same report without ``-violators`` listed ``u_engine.g_bank[0].u_bank.u_macro/A_DOUT[26]`` at 64.5 fF as violated, and ``report_net`` gave 64.5 fF in all, so the electrical round had found nothing to buffer.
With the list read from the report of the 2,000 worst pins, the round was run again from this run's ``5_6_eco3`` (4 threads): it buffered that net, setup stayed at -0.184 ns, and ``signoff run signoff/rmu_slice.toml --only electrical`` on the finished slice passed 19 of 19.

.. image:: img/slice_routed_r17.png

Slice
-----

.. list-table::
   :header-rows: 1

   * - stage (setup at slow, func; flow's extraction)
     - setup (ns)
     - TNS (ns)
     - hold (ns)
   * - global route (before extraction)
     - -0.501 (r16 -0.929)
     -
     - +0.037
   * - routed
     - -0.616
     - -22.46
     - -0.014
   * - ECO round 1 (74 cells resized, 6 buffers for limits, 9 repeaters, 17 hold buffers, 17 diodes, 241 cells changed, 544 nets routed again)
     - -0.449
     - -23.30
     - +0.036
   * - ECO round 2 (9 cells resized, 2 buffers for limits, 1 hold buffer, 45 cells changed, 117 nets; clock rerouting left 11 of 23 nets with lower-layer wire)
     - -0.893
     - -68.22
     - +0.046
   * - ECO round 3 (8 repeaters, 27 cells changed, 52 nets)
     - -0.183
     - -5.271
     - +0.046
   * - electrical round (no net listed)
     - -0.183
     - -5.271
     - +0.046
   * - sign-off
     - -0.183 (78 of 7,921 endpoints)
     - -5.268
     - +0.046

Global routing logged ``Clock cell pairs, round 1: 7 set side by side on free sites, 24 one over the other, 72 over movable cells, ... 48 already joined, 8 between cells set by other pairs, 4 left apart`` and in round 2 two pairs left apart.
``signoff run signoff/rmu_slice.toml --record``::

    FAIL  electrical   17 of 19 items passed
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_engine.g_bank[0].u_bank.u_macro/A_DOUT[26] 64.53 fF (at most 64)
            fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst u_engine.g_bank[0].u_bank.u_macro/A_DOUT[26] 64.53 fF (at most 64)
    OPEN  slack        41 of 42 items passed
            fail setup/func/slow_1p08V_125C: -0.18337 ns (at least 0), u_engine.head[2]$_DFFE_PN0P_/Q to
                 u_engine.u_table.word[0][30]$_DFFE_PP_/D; 78 of 7921 endpoints miss, by 5.268 ns in all
    SIGNOFF FAIL rmu_slice (not signed off): 26 passed; failed: electrical; open: slack;
             not applicable: lock, frozen, rebuilt, levels, faults, record

Setup is the best of any run (r16 -0.252 ns, r14 -0.208 ns), on the same loop from the head slot through the commit into the write table.
Clocks pass (port skew 0.152 ns at slow, clock pin slew 120.1 ps at typical), IR drop is 0.293%, and mutants catch 27 of 30 and 17 of 20 in control; drc and lvs pass.
The manufacturability script finds 14 clock segments below Metal4 on 11 nets (r16 34) and no cell in another's padding: eleven escapes of 0.2 to 7.9 um from a single pin, and three segments of two hops between cells of one net.
The floorplan script passes at 51.640% utilization against 52%, and the scan shift simulation passes on the slice's 4 chains.

Top
---

.. image:: img/top_routed_r17.png

The top was built from the slice's final views of this run.
The tree stage logged ``201 of 215 clock buffer chains set out``, ``29 nets across the slice row buffered at a channel``, ``Latest core_clk sink 3.788 ns; 92 tree nodes and sinks delayed by 148 buffers`` and ``92 balance chains: 45 set beside their load on free sites, 42 over movable cells`` (r16: 14 and 15 of 76 in the trial of 33b5993).
Global routing set 31 pairs side by side, 62 one over the other and 129 over movable cells in its first round, and left 10 pairs apart after the pass that follows the channel buffering; it ended clean after 32 rip-up iterations.

.. list-table::
   :header-rows: 1

   * - stage (flow's extraction; setup at slow, hold at fast, func)
     - setup (ns)
     - hold (ns)
   * - global route (before extraction)
     - -0.187
     - +0.031
   * - routed
     - +0.065
     - -0.079
   * - ECO round 1 (65 hold buffers, 3 load buffers, 4 diodes, 152 cells changed, 452 nets routed again)
     - +0.064
     - +0.041
   * - ECO round 2 (no cell changed; clock rerouting left 33 of 45 nets with lower-layer wire)
     - +0.057
     - +0.007
   * - ECO round 3 (3 hold buffers, 6 cells, 21 nets)
     - +0.057
     - +0.041
   * - electrical round (no net listed)
     - +0.057
     - +0.041
   * - sign-off
     - +0.0575
     - +0.0410

``signoff run signoff/rmu.toml --record``::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    OPEN  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
    PASS  drc          3 of 3 items passed
    OPEN  levels       0 of 1 items passed
            fail rmu_slice: build/signoff/rmu_slice/report.json says FAIL
    SIGNOFF OPEN rmu (not signed off): 27 passed; open: mutants, levels;
             not applicable: lock, frozen, rebuilt, faults, record

Clocks pass (port skew 0.210 ns at slow, 0.150 ns at typical and 0.133 ns at fast; clock pin slew 58.3 ps at typical), and IR drop of the top grid is 0.791% (r16 0.691%).
Mutants caught 25 of 30 and 19 of 20 in control, the survivors of r14 to r16.
The project's scripts on the top's routed database: the floorplan script passes (channels 28.8 um, 3.4997:1), the scan shift simulation passes on all 20 chains, the abstract check passes, and the model check passes at every corner (largest difference 3.7 ps, on ``m_axis_tdata[3]`` at typical).
The manufacturability script finds 54 clock segments below Metal4 on 33 nets (r16 147) and no cell in another's padding: 28 in the FIFO's word clock trees in the south strip, 9 on core_clk_regs nets, 4 on channel nets and 2 each on balance and root delay nets (r16: 53 balance, 16 root delay). The longest is 19.9 um.

Flat timing (``make flat-timing``) over the top and the four slices::

    FLAT func slow_1p08V_125C: setup WNS -0.183 TNS -20.616, hold WNS 0.196 TNS 0.000, core_clk skew 0.491 ns (early 0.444), unannotated 0: FAIL
    FLAT func fast_1p32V_m40C: setup WNS 3.831 TNS 0.000, hold WNS 0.041 TNS 0.000, core_clk skew 0.302 ns (early 0.273), unannotated 0: PASS
    FLAT SKEW core_clk (limit 0.7 ns): func slow_1p08V_125C 0.491, func fast_1p32V_m40C 0.302, shift slow_1p08V_125C 0.491, shift fast_1p32V_m40C 0.302: PASS
    FLAT TIMING FAIL

Flat skew rose from 0.374 to 0.491 ns at slow with the moved clock cells and the new balance chains, and stays within 0.7 ns.
``make signoff`` ended on the flat timing failure, after every other step had run.

Not run
-------

- ``signoff run --release``: the slice does not pass.
- The stricter antenna deck on this run's GDS.
- Sign-off of the trials, except ``--only electrical`` on r17's slice with d15f4e3 and ``--only electrical,slack,clocks`` on the slice of the 150 um trial.

Next
----

- A release run with d15f4e3 and 29dcc4f: the slice's electrical check, and setup from the repeaters.
- Slice setup: weak gates (``o21ai_1``, ``nand2_2``) driving 40 to 95 fF on the loop's paths.
- Clock segments: the top's FIFO word trees in the south strip (28 of 54), pin escapes in the slice, and pairs whose cells are each joined to a third cell.
