r14: make signoff from a clean checkout
=======================================

Run r14 was ``make signoff`` in a clean clone with ``build/`` linked to an empty folder under ``/var/cache``, 8 threads for every OpenROAD stage and ``SIGNOFF_JOBS = 6``.
It ran in two invocations of ``make signoff`` in the same clone on 2026-12-24:

- The first, at 1e10bfd from 15:41 UTC, built the slice through synthesis, floorplan, placement, the tree and routing, and stopped in the routing stage's fill step: the placement check failed on one antenna diode (``ANTENNA_60``, DPL-0010 blocked layers, then DPL-0033). The diode came from the antenna repair that OpenROAD-flow-scripts runs after detailed routing, which put it under a supply jumper, the fault that the ECO rounds already avoid (run r12). A second invocation at the same commit was started by mistake and stopped within two minutes, in the routing stage.
- The second, at 5343a34 from 16:54 UTC, leaves that repair to the first ECO round and adds the top's clock tree changes below. Its changes touch only the routing recipe and files of the top, so the slice's stages up to the tree were up to date by their content stamps and were not redone. It ran everything from the slice's routing on: the slice's ECO rounds, its final database and views, both ``signoff run --record``, the top's flow, the project's scripts on both routed databases, the views and flat timing.

Every figure below comes from that run unless it names another. The flow's inputs of both levels are those of 5343a34.

Changes since r12
-----------------

- ECO rounds read the parasitics before the SDC and count port delays from sign-off's reference registers at each corner; repeaters on long wires of failing paths after the first round's repair; a last electrical round at each level; the top's timing model carries the derate (784124b, trials in run r13).
- Hand-off SDC: one file for each level, mode and corner, each written with only its corner loaded (d29af1a).
- Slice: a third ECO round after the second round's clock rerouting (1e10bfd).
- Top clock tree: chains of tree buffers set out between driver and loads, the channel buffers before the balance, and a top-down balance of the core_clk tree to its latest sink (5343a34, ``doc/spec/top_floorplan.rst``, Clock).
- The routing stage's own antenna repair is left out at both levels; the first ECO round repairs antennas with the diodes kept off the supply's Metal2 shapes (5343a34).

Trials that decided the changes
-------------------------------

Slice, third round. On r13's chain of rounds from r12's routed slice (second round at -0.640 ns), one more round with 784124b's scripts resized 10 cells, found no long wire for a repeater and put in 2 hold buffers, 43 cells and 98 nets in all, and took setup at slow to -0.201 ns (TNS -14.97 to -1.31 ns, hold +0.047 ns) by the flow's extraction.
The worst path of the second round's output had ``fanout10027``, a ``sg13g2_buf_2`` that the round's own repair had put in, driving 8 loads and 0.177 pF in 0.504 ns. The round repaired on its input's extraction, where that net did not yet exist, and its clock rerouting then moved the arrivals. The third round sized it to ``sg13g2_buf_8`` (0.209 ns).

Top clock tree, on a copy of r12's placed top, the tree stage and global routing with the changes of 5343a34 (6 threads):

.. list-table::
   :header-rows: 1

   * - figure (slow, placement parasitics, clock wires at 0.8 ohm/um)
     - r12 at global route
     - trial at global route
   * - top registers, mean of early and late arrival
     - 2.742 to 4.046 ns
     - 3.493 to 3.740 ns
   * - stage registers of slices 0, 1, 2, 3 (median)
     - 3.106, 2.906, 3.630, 3.787 ns
     - 3.637, 3.611, 3.629, 3.660 ns
   * - slice clock pins
     - 1.663 to 1.882 ns
     - 2.098 to 2.244 ns
   * - tile SRAMs
     - 3.102, 3.772 ns
     - 3.600, 3.683 ns
   * - global route: overflow, setup, hold violations
     - 0, 0.00 ns, none
     - 0, -0.04 ns, none

The tree builder had left the eight buffers of the register tree's east branch 1.5 mm west of the root, so that branch came back over one 2.2 mm wire, and the east half of the top's registers was clocked 0.5 ns after the west half at placement and 0.85 ns after it in r12's routed top.

.. image:: img/slice_routed_r14.png

Slice
-----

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
   * - ECO round 1 (102 cells resized, 9 repeaters, 17 hold buffers, 283 cells changed, 728 nets routed again)
     - -1.068
     - -21.7
     - +0.041
   * - ECO round 2 (17 cells resized, 68 cells changed, 152 nets; clock rerouting left 24 nets with lower-layer wire)
     - -0.701
     - -8.44
     - +0.029
   * - ECO round 3 (9 cells resized, 1 hold buffer, 49 cells changed, 121 nets)
     - -0.208
     - -1.289
     - +0.022
   * - electrical round (1 net buffered)
     - -0.208
     - -1.291
     - +0.022
   * - sign-off
     - -0.208 (16 of 7,921 endpoints)
     - -1.291
     - +0.022

The flow's extraction and sign-off agree on the slice's setup to the picosecond.
The third round gained 0.49 ns (0.44 ns in the trial). The routed slice was 0.36 ns worse than r12's, and the first two rounds took it to -0.701 ns (r12's two rounds: -0.774 ns); the table's bank address and write word nets of 300 to 700 um, driven by ``sg13g2_nand2_2`` and smaller cells, got 9 repeaters in the first round.
``signoff run signoff/rmu_slice.toml --record``::

    FAIL  electrical   13 of 20 items passed
            fail pending/capacitance/*: nothing fails under the pending row rmu_slice:electrical:capacitance/*: remove the row
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_engine.g_bank[0].u_bank.u_macro/A_DIN[28] 0.9115 ns (at most 0.5952)
            (the same pin at typical and fast, and in shift)
    OPEN  slack        41 of 42 items passed
            fail setup/func/slow_1p08V_125C: -0.20803 ns (at least 0), u_engine.u_table.forward_match[12]$_DFF_PN0_/Q
                 to u_engine.bank_write_word[35]$_DFF_P_/D; 16 of 7921 endpoints miss, by 1.291 ns in all
    figures: bench_tile_cycles=8007 synth_cells=40476 die_area_um2=1.7761e+06 cell_area_um2=6.3687e+05
             power_mw=27.454 period_ns=9.708 setup_slack_ns=-0.20803 hold_slack_ns=0.021874
    SIGNOFF FAIL rmu_slice (not signed off): 26 passed; failed: electrical; open: slack;
             not applicable: lock, frozen, rebuilt, levels, faults, record

Clocks pass (port skew 0.142 ns at slow, clock pin slew 120.6 ps at typical), IR drop is 0.281%, and mutants catch 27 of 30 and 17 of 20 in control.
r12's two electrical misses are gone. The new one is the slew at one SRAM data input, on a net that each of the three later rounds found over its limit and buffered beside its driver (``net7665``, logged by FLW-0986 in rounds 2, 3 and the electrical round). A buffer at the driver leaves the long wire to the SRAM pin, so the electrical round needs to place its buffer near the load when the load is a macro pin.
With the pending list of 6f56cc5 (the capacitance row removed, the slew row rewritten), ``signoff run signoff/rmu_slice.toml --only electrical`` on the run's databases gave ``OPEN electrical``, the SRAM input's slew at every corner and mode under its pending row and nothing else.

Top
---

.. image:: img/top_routed_r14.png

The top was built from the slice's final views of this run.
The tree stage logged ``209 of 223 clock buffer chains set out between their driver and loads``, ``29 nets across the slice row buffered at a channel`` and ``Latest core_clk sink 3.776 ns; 82 tree nodes and sinks delayed by 142 buffers``.
The third round's clock fixes then found nothing to mend (``0 leaves delayed by 0 buffers``, ``0 chain ends moved, 0 clock pins buffered``; mean core_clk arrival 3.649 ns), where r12's moved a chain end, delayed 22 leaves with 66 buffers and buffered two clock pins.

.. list-table::
   :header-rows: 1

   * - stage (flow's extraction; setup at slow, hold at fast, func)
     - setup (ns)
     - hold (ns)
   * - routed
     - +0.063
     - -0.050
   * - ECO round 1 (124 hold buffers, 264 cells changed, 712 nets routed again)
     - +0.052
     - +0.041
   * - ECO round 2 (clock nets rerouted)
     - +0.038
     - +0.042
   * - ECO round 3 (1 cell changed, 2 nets)
     - +0.079
     - +0.040
   * - electrical round (no net over a limit)
     - +0.079
     - +0.040
   * - sign-off
     - +0.0789
     - +0.0402

``signoff run signoff/rmu.toml --record``::

    FAIL  electrical   19 of 20 items passed
            fail pending/capacitance/*: nothing fails under the pending row rmu:electrical:capacitance/*: remove the row
    FAIL  slack        36 of 37 items passed
            fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row rmu:slack:setup/func/slow_1p08V_125C: remove the row
    OPEN  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
    PASS  drc          3 of 3 items passed
    OPEN  levels       0 of 1 items passed
    figures: setup_slack_ns=0.078882 hold_slack_ns=0.040179 die_area_um2=1.0743e+07 power_mw=142.49
    SIGNOFF FAIL rmu (not signed off): 25 passed; failed: slack, electrical; open: mutants, levels;
             not applicable: lock, frozen, rebuilt, faults, record

Both failures are the pending rows of r12's top setup and capacitance misses, with nothing left under them; the rows have been removed from ``signoff/pending`` after the run.
With the pending list of 6f56cc5, ``signoff run signoff/rmu.toml --only slack,electrical`` on the run's databases (its own ``--out``)::

    PASS  electrical   19 of 19 items passed
    PASS  slack        36 of 36 items passed
    figures: period_ns=9.708 setup_slack_ns=0.078882 hold_slack_ns=0.040179
Clocks pass with margin: core_clk port-register skew 0.221, 0.176 and 0.148 ns at slow, typical and fast (r12 0.483, 0.444, 0.397), acc_clk 0.032 ns, clock pin slew 67.2 ps at typical (r12 108.3 ps). IR drop of the top grid is 0.73%.

The project's scripts on the top's routed database: the floorplan script passes (channels 28.8 um, row ends 48.48 um, 3.4997:1), the scan shift simulation passes on all 20 chains (top chains 1,108 flops each), the abstract check passes, and the model check passes at every corner (largest difference 3.9 ps, on the m_axis outputs, against a tolerance of 10 ps).
The manufacturability script finds 421 violations (853 in r12): 417 clock segments below Metal4 and 4 antenna diodes of the first ECO round within one site of a pin-dense cell. Of the 200 segments that it prints, most lie on the nets of the FIFO word clock gates, the acc_clk tree and the tree balance's delay nets (17 on ``clock_balance_net*``).

Flat timing (``make flat-timing``) over the top and the four slices::

    FLAT func slow_1p08V_125C: setup WNS -0.208 TNS -5.093, hold WNS 0.162 TNS 0.000, core_clk skew 0.450 ns (early 0.407), unannotated 0: FAIL
    FLAT func fast_1p32V_m40C: setup WNS 3.747 TNS 0.000, hold WNS 0.040 TNS 0.000, core_clk skew 0.272 ns (early 0.246), unannotated 0: PASS
    FLAT SKEW core_clk (limit 0.7 ns): func slow_1p08V_125C 0.450, func fast_1p32V_m40C 0.272, shift slow_1p08V_125C 0.450, shift fast_1p32V_m40C 0.272: PASS
    FLAT TIMING FAIL

Flat skew passes (r12 1.479 and 0.907 ns); flat timing fails only on the slices' own setup miss.

Not run
-------

- The full ``signoff run`` again at the top with the pending list of 6f56cc5; only slack and electrical were repeated.
- ``signoff run --release``: both levels fail.
- The strict antenna deck of ``signoff help closing`` on the top's GDS.
- No breakdown of the top's clock segments beyond the 200 that the script prints.

Next
----

- Slice setup (-0.208 ns on 16 endpoints): the table's forward match into the bank's write word. A restructured parent compare or a pipeline stage in the RTL, with its own review.
- Slice SRAM data input slew: the electrical round should buffer at a macro load pin, not beside the driver.
- Clock segments below Metal4 at both levels, and the ECO rounds' diodes within the pin-access padding.

Clock segments at the top, a trial on a copy of r12's second-round top (3 threads, r12's scripts otherwise), not in the repository: r12's 853 segments were 276 after routing, 313 after round 1, 513 after round 2's clock rerouting (which does not converge where Metal5 is full, around the FIFO word clock gates in the south strip and in the band between the slice row and the north strip) and 853 after round 3, which routes its new delay-chain and pin-buffer nets without clock guides.
Rerouting on Metal4 and Metal5 only the clock nets that round 3 adds or routes, then a fourth round for the hold that this moves (-0.011 ns after round 3, +0.041 ns after the fourth), ended at 511 segments with setup +0.100 ns by the flow's extraction, against 838 for the same chain without the change; round 3 then took 1 h 42 min against 19 min. The remaining 511 need Metal5 room at the routing stage. The trial predates the tree of 5343a34, which changes both rounds' nets.
