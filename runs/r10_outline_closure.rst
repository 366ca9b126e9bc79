r10: both levels on the specification's outline
===============================================

Both levels were rebuilt on the outline of the locked die-area goals: the slice from its floorplan to views (``make slice-views``, 6 threads for placement to routing, 8 for the ECO rounds), the top from synthesis to GDS (4 threads), and ``signoff run --record`` at both levels.
The top's flow read slice views written from the slice's routed database before its ECO rounds (``build/rmu_slice_pre``, same outline and pins), so that it could start 40 minutes earlier; sign-off of the top reads the final slice views.

.. image:: img/slice_routed_r10.png

Changes
-------

- Slice outline 1,482.24 x 1,198.26 um (goal 1,785,000 um2), core 4.8 um from the east and west edges, node banks either side of a 200 um channel on the south edge instead of in the corners.
- Top outline derived from 28.8 um channels and 48.48 um row ends at 3.5:1 (6,131.52 x 1,752.03 um, goal 10,900,000 um2).
- Wire RC per layer and corner fitted to the kit's extraction of the r06 slice (``flow/common/fit_layer_rc.py``), used from the clock tree on. The platform's Metal5 capacitance was half the extracted value, and its Metal2 and Metal3 resistance five times too high::

     28894 nets, mean absolute error 12.7% of capacitance, 0.2% of resistance
     Metal2: 505322 um, 144.2 aF/um, 0.441 ohm/um
     Metal3: 836288 um, 187.8 aF/um, 0.442 ohm/um
     Metal4: 504089 um, 157.6 aF/um, 0.434 ohm/um
     Metal5: 458834 um, 164.7 aF/um, 0.440 ohm/um
     via: 20.08 ohm per cut

- ECO rounds (``flow/common/eco.tcl``) read extraction from a session of their own and route again only the nets of changed cells, with antenna repair on the detailed routes. The second round routes clock nets that still run below Metal4 again (``flow/common/clock_reroute.tcl``), and at the top a third round repairs hold after that.
- Top: tile SRAM capture flops placed at their pins, the acc_clk root chain and crossing delay cells removed (no shift path needs them under the shift protocol), long clock wires buffered after the SRAM clock pins move, clock leaf nets free to use every layer at global routing.
- Slice and top: antenna repair at global routing in the project's hook, and the detailed placement optimizer off.

Failed steps
------------

- The first slice placement (core 9.6 um from the edges) reached 894,400 um2 after global routing, 52.0% of its core, so the core was widened within the same die.
- The stage's own placement check then stopped on one padding violation that the detailed placement optimizer made (``u_histogram.bucket[24][6]``), so the optimizer is off. Global routing setup at the slow corner went from -0.034 ns with it to -0.920 ns without it, on the same table-to-bank paths.
- Global routing stopped on a diode that the stage's own antenna repair could not legalize (DPL-0033), hence the repair in the hook.
- The early top (slice views from the slice's clock tree) overflowed Metal5 by a track a tile in 34 tiles around the FIFO, where the gated word clocks' leaf nets were held to Metal4 and Metal5. A region adjustment only lowered capacity further; freeing the leaf nets removed every overflow.
- The first ECO version estimated new nets from placement beside the extracted values and stopped with EST-0104; its buffer-removal step then stopped the incremental router with GRT-0703.

Correlation
-----------

Worst setup slack at the slow corner, func, by stage. The flow's figures from the clock tree to global routing are its own estimates with the fitted RC; from routing on they come from extraction in a session of its own (``extract_stage.tcl``).

.. list-table::
   :header-rows: 1

   * - stage
     - rmu_slice (ns)
     - rmu (ns)
   * - after the clock tree, repair's estimate
     - +0.001
     - +0.012
   * - after global routing, repair's estimate
     - -0.920
     - 0.000
   * - routed, extracted
     - -1.931
     - +0.051 (hold -0.133)
   * - ECO round 1, repair's view
     - -0.633
     - +0.040 hold
   * - ECO round 1, extracted
     - -0.821
     - +0.049 (hold +0.039)
   * - ECO round 2, repair's view
     - -0.434
     - +0.068
   * - ECO round 2, extracted
     - -0.925
     - +0.068 (hold -0.151)
   * - ECO round 3 (top only), extracted
     - not run
     - +0.069 (hold +0.002)
   * - sign-off
     - -0.925 (57 endpoints, TNS -9.07)
     - +0.069 (hold +0.002)

Sign-off's slack on the slice equals the flow's extracted figure to the picosecond, so the flow now sees sign-off's parasitics after routing.
Before routing the fitted RC still misses by 1 ns on the slice, because the global router's detours around the node banks are not in the placement estimate.
With extracted parasitics the repair can resize and swap pins but cannot insert buffers (RSZ-0075 on every attempt), and routing the changed nets again cost 0.19 and 0.49 ns in the two rounds, the second with the clock rerouting.

Slice result
------------

The slice's setup misses are the union-find table's forward match into the node bank's address and write word, about 40 cells deep (7 ns at slow), the path of runs r03 and r06.
Moving the banks closer shortened its last wire, but the path now also ends on ``bank_address``, and without the placement optimizer the logic in between spread further. Three attempts have missed it (the r06 ECO, and in this run the bank placement, the fitted RC and the incremental ECO), and the cure is a pipeline stage in the RTL, which is an architecture change after the freeze.

Top result
----------

.. image:: img/top_routed_r10.png

Sign-off's slack at the top equals the flow's extracted figure after the third round (+0.069 ns setup at slow, +0.002 ns hold at fast).
The second round's clock rerouting had moved the clock arrivals and left hold at -0.151 ns, which the third round, without clock rerouting, repaired.

.. list-table::
   :header-rows: 1

   * - figure
     - r08 sign-off
     - r10 sign-off
   * - setup, func, slow (ns)
     - +0.218
     - +0.069
   * - hold, func and shift, fast (ns)
     - -0.010 func, -2.14 shift
     - +0.002 both
   * - tile SRAM outputs over 64 fF
     - 10 pins
     - none (electrical passes)
   * - static IR drop of the top grid (limit 1.0%)
     - 1.82%
     - 0.89%
   * - clock pin slew at typical (limit 150 ps)
     - 166 ps, 2 pins
     - 409 ps, 2 pins
   * - port-register skew, core_clk, slow (limit 0.5 ns)
     - pass
     - 0.909 ns, 1 register
   * - flat skew within core_clk, slow and fast (limit 0.7 ns)
     - 3.02, 1.40
     - 1.573, 0.979
   * - clock segments below Metal4 (manufacturability script)
     - 245
     - 514
   * - die area (goal 10,900,000 um2)
     - 11,831,575
     - 10,742,607

The new clock misses sit on one register-tree trunk into the south strip. The channel buffering at global routing (``flow/top/pre_global_route.tcl``) put an ``sg13g2_buf_16`` at the north end of the middle channel on that trunk, and the trunk net then carries 2.0 mm of wire to three leaf buffers spread over 300 um of the south strip and to one flop (``u_collector.write_data[0]``) that the tree builder hung on the trunk itself.
That flop sees 409 ps of slew, and the south strip's core_clk registers arrive up to 0.91 ns after the mean.
A second buffer at the channel's south end, tried after the run on the early top at global routing, moved the flop's slew at slow only from 354 to 340 ps (placement estimate), so the channel length is not the cause. The flop on the trunk and the trunk's spread in the south strip are, and the next attempt is a clock tree for the south strip built from its own channel entry point. The trial is not part of the committed flow.

The clock segments below Metal4 rose because the leaf nets were freed to every layer at global routing, and nets above the leaves were then routed low before their guides were trimmed; three rounds of rerouting took 131 such nets down to 109.

Checks of the run
-----------------

- ``signoff run --record``: the slice fails setup, and antenna and goals fail only because their pending rows had nothing left under them (those rows are removed); 26 other checks pass. The top fails clocks (slew, port skew), mutants (25 of 30) and levels stay open, and ir, slack, electrical and goals fail only on pending rows that now have nothing under them (removed); 23 checks pass, drc in 3,138 s.
- ``make slice-floorplan-check`` and ``make top-floorplan-check`` on the final databases: pass (utilization 51.5%, channels 28.8 um, row ends 48.48 um, aspect 3.4997:1).
- ``make slice-manufacturability`` and ``make top-manufacturability``: 25 and 514 clock segments below Metal4, no reserved-track or padding miss.
- ``make scan-slice scan-top``: pass on all 20 chains.
- ``make flat-timing``: skew 1.573 ns slow and 0.979 ns fast against 0.7 ns, setup -0.925 ns (inside the slices), hold +0.002 ns.
- ``make views``: all views written, abstract check passes, model check fails at every corner (input setup up to 0.349 ns and clock insertion up to 0.203 ns off flat timing at slow), because ``write_timing_model`` sets the 5% derate aside and stops the insertion at the slices' clock pins.
- Not run: ``make signoff`` from a clean checkout at one commit. The levels were built stage by stage while the flow changed, and the top's flow read slice views from before the slice's ECO rounds.
