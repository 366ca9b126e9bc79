Run table
=========

Every run at 9.708 ns on core_clk and 12.048 ns on acc_clk, slow and fast corners, 4 to 8 threads (8 from r11). Figures at placement (r01 to r05) are the flow's, with ideal clocks and placement parasitics, and their overflow is global placement's estimate. From r06 on, slack is sign-off's (``signoff run``, extracted, worst over modes and corners) unless the row says otherwise, overflow is the global router's, and DRC is sign-off's drc check. ``signoff.csv`` holds the figures of the last recorded full run of each level.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area (um2), utilization
   * - r01
     - rmu_slice
     - bd5460b
     - detailed placement
     - -1.271
     - -372.8
     - not run
     - 80.8 (12.5% of tiles)
     - not run
     - 824,156, 45%
   * - r02
     - rmu
     - a25881f
     - detailed placement
     - -0.837
     - -8.49
     - not run
     - 1,366.7
     - not run
     - die 4,774 x 1,364 (stand-in slice view)
   * - r03
     - rmu_slice
     - 137dc66
     - detailed placement
     - -0.124
     - -0.39
     - not run
     - 84.6 (12.5% of tiles)
     - not run
     - 826,604, 45%
   * - r04
     - rmu
     - 137dc66
     - detailed placement
     - -3.631
     - -20.59
     - not run
     - 2,372.1
     - not run
     - die 6,038 x 1,725, 81%
   * - r05
     - rmu
     - after bb58ae2
     - detailed placement
     - -0.306
     - -0.64
     - not run
     - 1,905.5
     - not run
     - die 6,038 x 1,725, 80%
   * - r06
     - rmu_slice
     - c9e1d92
     - GDS, full sign-off
     - -0.299
     - -1.167
     - +0.028
     - 0
     - 0 (drc pass), 0 router violations
     - 630,301, 48.3%
   * - r07
     - rmu
     - 0d7a575
     - global routing, five outlines
     - not judged
     - not judged
     - not judged
     - from two rounds unconverged to 0
     - not run
     - die 6,435 x 1,839 in the last step
   * - r08
     - rmu
     - c9e1d92
     - GDS, full sign-off
     - +0.218 (func); shift hold -2.14
     - 0 (func)
     - -0.010
     - 0
     - 0 (drc pass in the second full run), 0 router violations
     - die 6,435 x 1,839
   * - r09
     - rmu
     - a6c8fac
     - GDS, flow timing only
     - +0.232 (func, flow)
     - 0 (func, flow)
     - +0.022 (flow)
     - 0
     - not run
     - die 6,435 x 1,839
   * - r10
     - rmu_slice
     - 335adc2
     - GDS, full sign-off
     - -0.925
     - -9.068
     - +0.045
     - 0
     - 0 (drc pass), 0 router violations
     - die 1,482.24 x 1,198.26, 51.5%
   * - r10
     - rmu
     - 47434dd
     - GDS, full sign-off
     - +0.069 (func)
     - 0 (func)
     - +0.002
     - 0
     - 0 (drc pass), 0 router violations
     - die 6,131.52 x 1,752.03
   * - r11
     - rmu_slice
     - f6a6908
     - first ECO round (stopped), make signoff
     - -0.940 (routed, flow's extraction)
     - -52.7 (routed, flow's extraction)
     - +0.011 (routed, flow's extraction)
     - 0
     - 8 router violations in the ECO, not sign-off
     - die 1,482.24 x 1,198.26
   * - r11
     - rmu
     - f6a6908
     - trial top on pre-ECO slice views, three ECO rounds, partial sign-off (clocks, slack)
     - +0.197 (partial run)
     - 0 (partial run)
     - +0.044 (partial run)
     - 0
     - not run
     - die 6,131.52 x 1,752.03
   * - r12
     - rmu_slice
     - 5127228
     - GDS, full sign-off, make signoff (release 1.0)
     - -0.774
     - -9.631
     - +0.047
     - 0
     - 0 (drc pass), 0 router violations
     - die 1,482.24 x 1,198.26, 51.6%
   * - r12
     - rmu
     - 5127228
     - GDS, full sign-off, make signoff (release 1.0)
     - -0.120 (func)
     - -0.789 (func)
     - +0.008
     - 0
     - 0 (drc pass), 0 router violations
     - die 6,131.52 x 1,752.03
   * - r13
     - rmu_slice
     - 784124b
     - trials: the ECO rounds of 784124b from r12's routed database (and, from r12's final database, -0.179 ns after two rounds); flow's extraction, equal to sign-off at the slice in r12
     - -0.640 (flow's extraction)
     - -14.971 (flow's extraction)
     - +0.003 (flow's extraction)
     - not run
     - not run
     - r12's outline
   * - r13
     - rmu
     - 784124b
     - trial on r12's second-round database: third round and electrical round, partial sign-off (slack, electrical, clocks)
     - +0.188 (partial run)
     - 0 (partial run)
     - +0.007 (partial run)
     - not run
     - not run
     - r12's outline
   * - r14
     - rmu_slice
     - 1e10bfd
     - trial: a third ECO round on r13's second-round slice (from r12's routed database); flow's extraction
     - -0.201 (flow's extraction)
     - -1.311 (flow's extraction)
     - +0.047 (flow's extraction)
     - not run
     - not run
     - r12's outline
   * - r14
     - rmu
     - 5343a34
     - trial: the top's tree stage and global routing from r12's placed database with the tree changes of 5343a34
     - -0.04 (global route)
     - -0.04 (global route)
     - no violation (global route)
     - 0
     - not run
     - r12's outline
   * - r14
     - rmu_slice
     - 5343a34
     - GDS, full sign-off, make signoff (first invocation at 1e10bfd stopped at the routing stage's fill step, DPL-0033)
     - -0.208 (func)
     - -1.291 (func)
     - +0.022
     - 0
     - 0 (drc pass), 0 router violations
     - 1,776,109 um2, 51%
   * - r14
     - rmu
     - 5343a34
     - GDS, full sign-off, make signoff
     - +0.079 (func)
     - 0
     - +0.040
     - 0
     - 0 (drc pass), 0 router violations
     - die 6,131.52 x 1,752.03
   * - r15
     - rmu_slice
     - 6c5b2ad
     - trial: late select in the bank arbiters, clean clone stopped after global routing
     - -2.326 (global route, after repair)
     - -687.0 (global route)
     - not run
     - 0
     - not run
     - synthesized 787,856
   * - r15
     - rmu_slice
     - 1d8eb70
     - trial: useful skew on the bank input registers from r14's placement, through the ECO rounds (4 threads)
     - -0.928 (flow's extraction)
     - -13.02 (flow's extraction)
     - +0.046
     - 0
     - not run
     - r14's outline
   * - r15
     - rmu
     - 1d8eb70
     - trial: global and detailed routing of r14's top with the upper clock nets planned on Metal4 and Metal5
     - not timed
     - not timed
     - not run
     - 0
     - 0 router violations
     - r14's outline
   * - r15
     - rmu_slice
     - 1d8eb70
     - GDS, full sign-off, make signoff
     - -0.233 (func)
     - -1.867 (func)
     - +0.022
     - 0
     - 0 (drc pass), 0 router violations
     - 1,776,109 um2, 51%
   * - r15
     - rmu
     - 1d8eb70
     - GDS, full sign-off, make signoff
     - +0.069 (func)
     - 0
     - +0.041
     - 0
     - 0 (drc pass), 0 router violations
     - die 6,131.52 x 1,752.03
   * - r16
     - rmu
     - 09e9b03
     - trial: r15's top from its tree stage, clock spacing rule taken off before global routing, to the electrical round (flow's extraction)
     - +0.192 (func)
     - 0
     - +0.041
     - 0
     - 0 router violations
     - r15's outline
   * - r16
     - rmu
     - 33b5993
     - trial: r15's top from its placement, balance chains set in one row and the clock spacing rule taken off, to the electrical round (flow's extraction)
     - +0.074 (func)
     - 0
     - +0.041
     - 0
     - 0 router violations
     - r15's outline
   * - r16
     - rmu_slice
     - 09e9b03
     - GDS, full sign-off, make signoff
     - -0.252 (func)
     - -4.048 (func)
     - +0.044
     - 0
     - 0 (drc pass), 0 router violations
     - 1,776,109 um2, 51.6%
   * - r16
     - rmu
     - 09e9b03
     - GDS, full sign-off, make signoff
     - +0.115 (func)
     - 0
     - +0.040
     - 0
     - 0 (drc pass), 0 router violations
     - die 6,131.52 x 1,752.03
   * - r16
     - rmu
     - 0e54186
     - trial after r16: r16's top from its placement with the balance chains set in one row, to the electrical round (flow's extraction)
     - +0.217 (func)
     - 0
     - +0.040
     - 0
     - 0 router violations
     - r16's outline
   * - r17
     - rmu_slice
     - 3ba4ac2
     - trial: r16's slice from its tree stage, clock cells set side by side, to the electrical round (flow's extraction)
     - -0.183 (func)
     - -5.271 (func)
     - +0.046
     - 0
     - 0 router violations
     - r16's outline
   * - r17
     - rmu
     - 3ba4ac2
     - trial: r16's top from its placement, clock cells set side by side, to the electrical round (flow's extraction)
     - +0.020 (func)
     - 0
     - +0.038
     - 0 (with 100 rip-up iterations; 1 with 30)
     - 0 router violations
     - r16's outline
   * - r17
     - rmu_slice
     - 3ba4ac2
     - GDS, full sign-off, make signoff
     - -0.183 (func)
     - -5.268 (func)
     - +0.046
     - 0
     - 0 (drc pass), 0 router violations
     - 1,776,109 um2, 51.6%
   * - r17
     - rmu
     - 3ba4ac2
     - GDS, full sign-off, make signoff
     - +0.057 (func)
     - 0
     - +0.041
     - 0
     - 0 (drc pass), 0 router violations
     - die 6,131.52 x 1,752.03
   * - r17
     - rmu_slice
     - 29dcc4f
     - trial after r17: the ECO rounds again from the routed slice that r17 also reached, with repeaters from 150 um (flow's extraction)
     - -0.131 (func)
     - -0.293 (func)
     - +0.046
     - 0
     - 0 router violations
     - r16's outline
   * - r18
     - rmu_slice
     - 67924f5
     - GDS, full sign-off, make signoff
     - -0.131 (func)
     - -0.293 (func)
     - +0.046
     - 0
     - 0 (drc pass), 0 router violations
     - 1,776,109 um2, 51.7%
   * - r18
     - rmu
     - 67924f5
     - GDS, full sign-off, make signoff
     - +0.057 (func)
     - 0
     - +0.041
     - 0
     - 0 (drc pass), 0 router violations
     - die 6,131.52 x 1,752.03
   * - r18
     - rmu_slice
     - 168ff8f
     - trial after r18: the electrical round again from r18's third-round slice, with sizing and endpoint flops set onto their drivers; sign-off --only electrical,slack,clocks
     - +0.011 (func)
     - 0
     - +0.046
     - 0
     - 0 router violations
     - r18's outline
   * - r19
     - rmu_slice
     - d336917
     - GDS, full sign-off, make signoff; SIGNOFF PASS
     - +0.011 (func)
     - 0
     - +0.046
     - 0
     - 0 (drc pass), 0 router violations
     - 1,776,109 um2, 51.7%
   * - r19
     - rmu
     - d336917
     - GDS, full sign-off, make signoff; SIGNOFF OPEN (mutants)
     - +0.057 (func)
     - 0
     - +0.041
     - 0
     - 0 (drc pass), 0 router violations
     - die 6,131.52 x 1,752.03
   * - r20
     - rmu_slice
     - bbc7c39
     - GDS, full sign-off, make signoff; SIGNOFF PASS
     - +0.011 (func)
     - 0
     - +0.046
     - 0
     - 0 (drc pass), 0 router violations
     - 1,776,109 um2, 51.7%
   * - r20
     - rmu
     - bbc7c39
     - GDS, full sign-off, make signoff; SIGNOFF PASS (mutants 26 of 30 with the bench's test-mode release)
     - +0.057 (func)
     - 0
     - +0.041
     - 0
     - 0 (drc pass), 0 router violations
     - die 6,131.52 x 1,752.03
   * - r21
     - rmu_slice
     - fc65d1d, cb1f106
     - GDS, full sign-off, make signoff; SIGNOFF PASS (antenna figures in the abstract)
     - +0.011 (func)
     - 0
     - +0.046
     - 0
     - 0 (drc pass), 0 router violations
     - 1,776,109 um2, 51.7%
   * - r21
     - rmu
     - cb1f106 to 8783bb1
     - GDS, full sign-off, make signoff; SIGNOFF FAIL (macros: the slice's views written again during the top's sign-off); antenna deck 10 markers on 5 nets
     - +0.057 (func)
     - 0
     - +0.041
     - 0
     - 0 (drc pass), 0 router violations
     - die 6,131.52 x 1,752.03
   * - r22
     - rmu_slice
     - fc65d1d (stages), 3e9ea21 (views)
     - GDS, full sign-off, make signoff; SIGNOFF PASS (r21's database)
     - +0.011 (func)
     - 0
     - +0.046
     - 0
     - 0 (drc pass), 0 router violations
     - 1,776,109 um2, 51.7%
   * - r22
     - rmu
     - 3e9ea21
     - GDS, full sign-off, make signoff; SIGNOFF PASS; antenna deck 0 markers; flat core_clk skew 1.790 ns (fails)
     - +0.116 (func)
     - 0
     - +0.042
     - 0
     - 0 (drc pass), 0 router violations
     - die 6,131.52 x 1,752.03
   * - r23
     - rmu_slice
     - 3f1025f
     - GDS, full sign-off, make signoff from a fresh clone; SIGNOFF PASS
     - +0.011 (func)
     - 0
     - +0.046
     - 0
     - 0 (drc pass), 0 router violations
     - 1,776,109 um2, 51.7%
   * - r23
     - rmu
     - 3f1025f
     - GDS, full sign-off, make signoff from a fresh clone; SIGNOFF PASS; antenna deck 0 markers; flat core_clk skew 0.470 ns
     - +0.112 (func)
     - 0
     - +0.042
     - 0
     - 0 (drc pass), 0 router violations
     - die 6,131.52 x 1,752.03
   * - r24
     - rmu_slice
     - 2d531b2
     - GDS, full sign-off, make signoff from a fresh clone; SIGNOFF PASS; r23's database
     - +0.011 (func)
     - 0
     - +0.046
     - 0
     - 0 (drc pass), 0 router violations
     - 1,776,109 um2, 51.7%
   * - r24
     - rmu
     - 2d531b2
     - GDS, full sign-off, make signoff from a fresh clone; SIGNOFF PASS, but 25 of the first 30 mutants caught (miss); r23's database
     - +0.112 (func)
     - 0
     - +0.042
     - 0
     - 0 (drc pass), 0 router violations
     - die 6,131.52 x 1,752.03

Notes by run
------------

Run r12 made release 1.0 (``runs/r12_release.rst``). Run r14 is a later ``make signoff`` from a clean clone, with the flow inputs of commit 5343a34 (``runs/r14_release.rst``). Its third slice ECO round took setup from -0.701 to -0.208 ns, and the top's tree balance brought flat core_clk skew within 0.7 ns (0.450 ns at slow, r12 1.479 ns).

Run r15 (at 1d8eb70) made the slice's electrical check and both levels' pin-access padding pass. Run r16 (at 09e9b03) routed the clock nets without the tree builder's double-spacing rule, whose pin vias every ECO round's router marked and rerouted on Metal2 and Metal3 (clock segments below Metal4 82 to 34 in the slice, 468 to 147 at the top). Run r17 (at 3ba4ac2) set the clock cells of each net above the leaf buffers side by side before global routing (clock segments below Metal4 34 to 14 in the slice and 147 to 54 at the top). Run r18 (at 67924f5) made the slice's electrical check pass and took slice setup to -0.131 ns with repeaters from 150 um.

Run r19 (at d336917) signed off the slice for the first time. Where setup still failed after the third ECO round, the last round resized 9 cells and set 4 endpoint flops onto their far drivers (168ff8f), which took slice setup from -0.131 to +0.011 ns. The top stayed open on mutants alone (25 of 30).

Run r20 (at bbc7c39) gave SIGNOFF PASS at both levels for the first time, with the top's bench checking a release in test mode with ``acc_clk`` stopped, and ``signoff run --release`` passed on its build.

Run r21 added antenna figures to every signal pin of both abstracts. Its top sign-off failed only because the slice's views were written again under it, and the stricter antenna deck on the merged top GDS found 5 nets from slice outputs at ratios of 206.9 to 225.6 against 200, whose slice drivers reach their pins through Metal5.

Run r22 (at 3e9ea21, on r21's slice database) put a diode beside each top gate on such a slice output, and the antenna deck found no marker. Both levels gave SIGNOFF PASS, but flat core_clk skew rose to 1.790 ns at slow, because global routing sent one clock net from a channel buffer 5.2 mm round the crowded south strip.

Run r23 (at 3f1025f) was one ``make signoff`` from a fresh clone. It gives clock nets that global routing detours straight guides, and flat core_clk skew came back to 0.470 ns at slow and 0.301 ns at fast with both levels at SIGNOFF PASS.

Run r24 (at 2d531b2) repeated r23 from a fresh clone, with the same databases. The top's mutant count became a listed miss, because its bench catches 25 of the first 30 mutants drawn and sign-off reaches 26 only by setting mutant 8 aside.
