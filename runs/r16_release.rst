r16: make signoff from a clean checkout
=======================================

Run r16 was ``make signoff`` in a clean clone at 09e9b03 with ``build/`` linked to an empty folder under ``/var/cache``, 8 threads for every OpenROAD stage and ``SIGNOFF_JOBS = 6``, from 04:05 to 07:22 UTC on 2026-12-25 (3 h 17 min, with no stage redone).
Its RTL is that of r14 and r15. Every figure below comes from that run unless it names a trial.

Changes since r15
-----------------

- Clock nets route without the tree builder's double-spacing rule (09e9b03, ``flow/common/pre_global_route.tcl``).
- Not in this run: the top's balance chains set in one row (33b5993, ``flow/top/post_cts.tcl``), which came after the run started; its trial is below.

Trials that decided the changes
-------------------------------

The clock spacing rule (09e9b03).
The tree builder gives the upper nets of each tree a non-default rule of double spacing (``CTS_NDR_*``: Metal1 0.36 um, Metal2 to Metal5 0.42 um): 102 nets at r15's top and 56 in its slice.
Of the clock nets above the leaf buffers that r15's final databases left with lower-layer wire outside their cells, 66 of 131 at the top and 23 of 40 in the slice carried the rule, against 9% and 5% of the nets without it.
One detailed-router pass (``detailed_route -droute_end_iter 1``) on r15's databases before ECO round 3 (``5_5_eco2``) marked 496 violations at the top with the rule, and 278 in the slice by 60% of the pass, where it was stopped; with the rule taken off the nets first, the whole pass marked 0 at both levels (4 and 3 threads).
These are the markers that made every ECO round reroute the rule's nets on whole GCells with Metal2 and Metal3 (r15's record, top clock segments).
A trial of r15's top from its tree stage with the rule taken off before global routing (6 threads) gave:

.. list-table::
   :header-rows: 1

   * - top, clock segments below Metal4 outside their cells
     - r14 by stage, r15 final
     - trial
   * - after routing
     - 244 (r14's breakdown)
     - 143
   * - after ECO round 1
     - 323 (r14)
     - 143
   * - after ECO round 2 (clock rerouting)
     - 337 (r14)
     - 104
   * - final
     - 468
     - 104
   * - setup, hold after round 3, flow's extraction
     - +0.069, +0.041 ns
     - +0.192, +0.041 ns

Balance chains in one row (33b5993, not in r16).
In that trial 43 of the 143 segments after routing, and 39 of the 104 after round 2, lay on the tree balance buffers' nets.
Legalization stacks a chain's ``sg13g2_buf_8`` over neighbouring rows a few sites apart, and each hop then runs a few um on Metal2 or Metal3 outside the cells.
A second trial of r15's top from its placement, with the rule taken off and each chain set in one row abutting its load, set 22 of the 69 chains on free sites beside their load and 20 over movable cells that legalization then moved aside; 27 found no room.
After routing it had 113 segments (22 on balance nets), after round 2 51 nets kept lower-layer wire (62 without the chains), and the final database 83 segments (20 on balance nets), with setup +0.074 ns and hold +0.041 ns by the flow's extraction (6 threads).
After r16, the same flow at 0e54186 was run on r16's placed top with r16's slice views, from the tree stage to the electrical round (6 threads): 14 of 76 chains went on free sites and 15 over movable cells; round 2's rerouting left 64 of 92 nets with lower-layer wire (r16 86 of 108), and the final database had 102 clock segments below Metal4 against r16's 147 by the same count, 32 of them on balance nets against 53, with setup +0.217 ns and hold +0.040 ns by the flow's extraction (r16 +0.115 and +0.040 ns) and 0 router violations. It was not taken through sign-off.

A parent compare ahead of the forward select (not adopted).
The slice's worst path of r15 runs from the write table's forward match through the forward select, the parent compare, the lane's request and the bank arbiter into the node bank's address and write word.
Comparing each table entry's parent with every root entry from the registers, and the bank word's parent from its data register, so that the forward hit only picks between the two results, took that path from 5.53 to 5.06 ns after synthesis, timed without wires at slow.
It added 2,710 cells and 28,300 um2 (797,255 to 825,577 um2), which would take the slice over its 52% utilization (51.540% in r15), and it equals the frozen RTL only while a forward match has at most one bit set; ``tests/equiv/run.sh`` cannot assume that and reported the engine not proven.
The form without the per-entry compares (the forward select kept, only its mux with the bank word moved behind the compare) was 5.80 ns.
Two copies of the forward match register, one for the parent field, were merged back into one by synthesis.

The slice's launch registers (analysis on r15's sign-off parasitics).
All 22 failing endpoints of r15's slice start at one register, ``u_engine.u_table.forward_match[12]``.
Each of the 16 forward-match registers has a slack of -0.233 to +0.127 ns on its outputs against +0.166 to +0.433 ns on its input, so a launch clock set for each register would leave at most +0.02 to +0.04 ns on three of them.
The loop from the commit through the forward match into the bank arbiters is short by about its setup uncertainty (0.292 ns) as a whole, and the requirements fix it at one cycle (the find step in Known risks), so no pipeline stage is open there.

Finer GCells for the clock rerouting (not adopted).
On this run's slice after round 2, rerouting the 23 nets that kept lower-layer wire on a grid of 1.2 um in place of 2.4 um left 16 nets (29 segments against 34) in two passes of about 9 min at 2 threads; a grid of 0.72 um left 17 after its first pass.
The remaining segments are hops of 1 to 8 um between tree cells that stand close but do not abut, and pin escapes where a pin's via stack has no room.

Stricter antenna deck on r15's top GDS.
The deck of ``signoff help closing`` (the kit's ``antenna.drc`` without the driver counted as a diode) on r15's ``final.gds`` with the slices merged (27 min, KLayout) found one gate over the ratio: the input of the repeater ``wire3864`` (``sg13g2_buf_4``, top north strip), cumulative ratio 200.2 against 200, Metal3 199.2 of it, on a 337 um net from ``wire3865``. No net across a slice's edge broke the rule. The deck was not run on r16's GDS.

.. image:: img/slice_routed_r16.png

Slice
-----

The slice's stages up to the tree gave r15's figures exactly (same inputs, 8 threads); global routing and everything after it changed with the clock spacing rule.

.. list-table::
   :header-rows: 1

   * - stage (setup at slow, func; flow's extraction)
     - setup (ns)
     - TNS (ns)
     - hold (ns)
   * - routed
     - -0.937
     - -22.1
     - -0.014
   * - ECO round 1 (102 cells resized, 10 repeaters, 18 hold buffers, 24 diodes, 276 cells changed, 611 nets routed again)
     - -0.717
     - -6.71
     - +0.041
   * - ECO round 2 (19 cells resized, 1 load buffer, 75 cells changed, 194 nets; clock rerouting left 23 of 39 nets with lower-layer wire)
     - -0.687
     - -10.1
     - +0.031
   * - ECO round 3 (12 repeaters, 2 hold buffers, 39 cells changed, 84 nets)
     - -0.252
     - -4.048
     - +0.044
   * - electrical round (no net over a limit)
     - -0.252
     - -4.048
     - +0.044
   * - sign-off
     - -0.252 (56 of 7,921 endpoints)
     - -4.048
     - +0.044

``signoff run signoff/rmu_slice.toml --record``::

    OPEN  slack        41 of 42 items passed
            fail setup/func/slow_1p08V_125C: -0.25224 ns (at least 0), u_engine.head[4]$_DFFE_PN0P_/Q to
                 u_engine.u_table.word[1][57]$_DFFE_PP_/D; 56 of 7921 endpoints miss, by 4.048 ns in all
    SIGNOFF OPEN rmu_slice (not signed off): 27 passed; open: slack;
             not applicable: lock, frozen, rebuilt, levels, faults, record

Every other check passes, electrical and drc included. The worst path now runs from the head slot through the commit into the write table's word (r15: forward match into the bank's write word); the slice is 0.019 ns worse than r15 and 0.044 ns worse than r14's best.
Clocks pass (port skew 0.148 ns at slow, clock pin slew 121.4 ps at typical), IR drop is 0.281%, and mutants catch 27 of 30 and 17 of 20 in control.
The manufacturability script finds 34 clock segments below Metal4 (r15 82) and no cell in another's padding; the floorplan script passes at 51.602% utilization against 52%; the scan shift simulation passes on the slice's 4 chains of 971 flops.

Top
---

.. image:: img/top_routed_r16.png

The top was built from the slice's final views of this run.
The tree stage logged ``201 of 215 clock buffer chains set out between their driver and loads``, ``29 nets across the slice row buffered at a channel`` and ``Latest core_clk sink 3.804 ns; 76 tree nodes and sinks delayed by 132 buffers``, and global routing ``Double-spacing rule taken off 102 clock nets``.

.. list-table::
   :header-rows: 1

   * - stage (flow's extraction; setup at slow, hold at fast, func)
     - setup (ns)
     - hold (ns)
   * - routed
     - +0.116
     - -0.076
   * - ECO round 1 (185 hold buffers, 17 diodes, 388 cells changed, 1,022 nets routed again)
     - +0.121
     - +0.040
   * - ECO round 2 (9 cells, 20 nets; clock rerouting left 86 of 108 nets with lower-layer wire)
     - +0.115
     - +0.006
   * - ECO round 3 (4 hold buffers, 8 cells, 28 nets)
     - +0.115
     - +0.040
   * - electrical round (no net over a limit)
     - +0.115
     - +0.040
   * - sign-off
     - +0.1155
     - +0.0404

Round 2's clock rerouting moved hold at fast by 0.034 ns (r15 0.067 ns), and round 3 needed 4 hold buffers (r15 87).
``signoff run signoff/rmu.toml --record``::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    OPEN  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
    PASS  drc          3 of 3 items passed
    OPEN  levels       0 of 1 items passed
            fail rmu_slice: build/signoff/rmu_slice/report.json says OPEN
    SIGNOFF OPEN rmu (not signed off): 27 passed; open: mutants, levels;
             not applicable: lock, frozen, rebuilt, faults, record

Clocks pass (port skew 0.161 ns at slow, clock pin slew 53.9 ps at typical), and IR drop of the top grid is 0.691%.
Mutants caught 25 of 30 and 19 of 20 in control, r14's figures and survivors, with the scan enable at a slice clock gate's test pin proved equivalent.
The project's scripts on the top's routed database: the floorplan script passes (channels 28.8 um, 3.4997:1), the scan shift simulation passes on all 20 chains, the abstract check passes, and the model check passes at every corner (largest difference 3.1 ps, on ``m_axis_tdata[2]``).
The manufacturability script finds 147 clock segments below Metal4 (r15 468) and no diode in the padding. 86 nets keep lower-layer wire after round 2's three rerouting passes. Of the 147 segments, 53 lie on the tree balance buffers' nets and 16 on the root delay chain's, 34 in the FIFO's word clock trees and 12 on the channel buffers' nets; most are 1 to 8 um long, and two on a far channel net in the south strip are 37 and 38 um.

Flat timing (``make flat-timing``) over the top and the four slices::

    FLAT func slow_1p08V_125C: setup WNS -0.252 TNS -16.191, hold WNS 0.173 TNS 0.000, core_clk skew 0.374 ns (early 0.339), unannotated 0: FAIL
    FLAT func fast_1p32V_m40C: setup WNS 3.629 TNS 0.000, hold WNS 0.041 TNS 0.000, core_clk skew 0.236 ns (early 0.213), unannotated 0: PASS
    FLAT SKEW core_clk (limit 0.7 ns): func slow_1p08V_125C 0.374, func fast_1p32V_m40C 0.236, shift slow_1p08V_125C 0.374, shift fast_1p32V_m40C 0.236: PASS
    FLAT TIMING FAIL

``make signoff`` ended on the flat timing failure, after every other step had run.

Not run
-------

- ``signoff run --release``: the slice does not pass.
- The stricter antenna deck on this run's GDS (run on r15's only).
- The balance-chain trials (on r15's and r16's tops) and the finer-GCell trial were not taken through sign-off, the finish stage or flat timing.

Next
----

- Slice setup: within the fixed find step, the loop from the commit through the forward match into the bank arbiters; a release with 33b5993 to measure the top's clock segments with the balance chains.
- Clock segments: hops between tree cells that stand close without abutting (both levels) and the south strip's FIFO word trees, where Metal4 and Metal5 are crowded.
