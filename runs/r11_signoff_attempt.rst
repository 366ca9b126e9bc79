r11: the first make signoff from a clean checkout
================================================

Run r11 was ``make signoff`` in a clean clone of commit f6a6908, with ``build/`` linked to an empty folder under ``/var/cache``, 8 threads for every OpenROAD stage.
Before any sign-off step the clone was moved on to ccc4c27, which changes only ``tests/ci.mk`` (both ``signoff run`` calls of the target gain ``--record``), so the flow's inputs are those of f6a6908.
The run did not finish. The slice's first ECO round was still in detailed routing after 2 hours 50 minutes (see below), when it was stopped, since the top's flow and both sign-off runs could no longer follow within the session. Neither level reached ``signoff run`` in r11, and no figure of the README comes from it.

.. image:: img/slice_routed_r11.png

Changes
-------

- Detailed placement optimizer on again, each call followed by a legalization with the pin-access padding (``flow/common/padding.tcl``).
- Top, after the clock tree: a register clock pin on a net that also drives clock buffers gets a ``sg13g2_buf_4`` of its own (``flow/top/post_cts.tcl``).
- Top, before global routing: a clock net led through a channel gets a ``sg13g2_buf_16`` at both mouths (``flow/top/pre_global_route.tcl``).
- Every OpenROAD stage at 8 threads (``FLOW_THREADS``), and ``make signoff`` runs the slice's sign-off beside the top's flow.

Slice
-----

The clean run and a second build of the slice in the working tree, from the same inputs, gave the same repair tables and slack to the last figure through global routing, so the thread count pins the result.

.. list-table::
   :header-rows: 1

   * - stage (setup at slow, func)
     - r10
     - r11
   * - detailed placement, HPWL after legalization
     - not recorded
     - 2,082,609 um, 1,970,663 um after the optimizer and mirroring, no placement violation
   * - after the clock tree, repair's estimate
     - +0.001
     - +0.001
   * - after global routing, repair's estimate
     - -0.920
     - -0.398 (20 endpoints, no overflow)
   * - routed, extracted
     - -1.931
     - -0.940 (TNS -52.7)
   * - ECO round 1
     - -0.821
     - not finished

With the optimizer the table-to-bank logic stays closer together, and the routed, extracted slack improved by 1.0 ns.
The worst paths still start in the union-find table (``u_table.pending``, ``u_table.forward_match``) and end on the node bank's address and write word, with about 20 cells and a final net of some 185 fF to the bank's input flops.
The fix at its cause remains a pipeline stage in the RTL.

The ECO round's detailed routing kept 8 Metal2 spacing violations (12 in its last routes) between signal nets and ``VDD`` (``net9988`` at x 1,090.7, y 602.2 um and ``_13939_`` at x 675.3, y 283.4 um)::

    violation type: Metal Spacing
        srcs: net:net9988 net:VDD
        bbox = (1090.6600, 602.1350) - (1090.8500, 602.4250) on Layer Metal2

The ECO routes the nets of a violation again up to twice, and each attempt ran the router's full 64 iterations on the same 8 violations (about 25 minutes each), before the antenna rounds, which route again in the same way.
Destroying a signal net's wires did not clear these faults against a supply shape. The ECO now ends its retries when a retry leaves the same nets in violation (``flow/common/eco.tcl``), and the next step is to look at the supply shapes at those two points (the Metal2 jumpers of ``pdn_jumpers.tcl`` or the rails), which the slice's own routing stage met with no violation left.

Top trials at global routing
----------------------------

These ran on trial tops built in the working tree from slice views of early slice databases (floorplan, then clock tree), and are not part of the committed flow unless stated.

- One buffer at the south mouth of the middle channel, ahead of all 271 south-strip core_clk sinks, before the clock tree: the tree builder then skipped the whole core_clk net (``CTS-0105 Net "core_clk" already has clock buffer``), so it was dropped.
- The committed trunk-sink buffers found 6 pins on trunk nets on one trial tree (``u_collector.write_data[0]`` among them, the r10 pin) and none on the next, once the tree builder's dummy loads were no longer counted as branches.
- The committed far-mouth buffers: 12 core_clk nets cross the slice row, 10 of them in the middle channel. At global routing the top's core_clk registers arrived between 2.73 and 3.54 ns at slow, south strip 2.82 to 3.54, north 2.73 to 3.48, so the south strip is no longer late. The spread comes from shallow leaves (2.7 to 3.0 ns) and the FIFO's gated word clocks (3.54 ns).
- Leaf balance after the tree (buffers ahead of every leaf more than 0.15 ns early against the 90th percentile): 991 buffers on 462 leaves took the bulk to 3.11 to 3.85 ns, but 25 registers to 4.2 and 4.79 ns, so the placement estimate is no basis for it, and it was dropped.
- Leaf clock nets typed as signals during global routing, so that only the nets above the leaves keep Metal4 and Metal5: the router gave the nets above the leaves lower-layer guides in the same tiles (7,475 against 7,336), so it was dropped.

Trial top on pre-ECO slice views
--------------------------------

After the clean run was stopped, the top was built in the working tree as in run r10: from slice views written one corner a session from the slice's routed database before any ECO round (``make top-slice-early-views SLICE_EARLY_STAGE=5_route``), through routing and three ECO rounds, with the committed flow of f6a6908 and the ECO retry rule above.
The slice's first ECO round was built again beside it with that rule, and its routing again held 4 violations through every iteration for 50 minutes, so it was stopped as well.

.. image:: img/top_trial_r11.png

.. list-table::
   :header-rows: 1

   * - stage (flow's extraction, slow setup and fast hold)
     - setup (ns)
     - hold (ns)
   * - routed
     - +0.046
     - -0.089
   * - ECO round 1
     - +0.095
     - +0.044
   * - ECO round 2 (clock nets rerouted)
     - +0.098
     - -0.063
   * - ECO round 3
     - +0.202
     - +0.037

At global routing the top's core_clk registers arrived between 2.68 and 3.53 ns at slow, and the slice views give 1.65 to 2.05 ns of insertion behind slice pins that arrive at 1.16 to 1.18 ns, so the flat spread at that stage was about 0.85 ns before extraction.
No trunk net carried a register clock pin on this tree (``FLW-0994 0 clock pins``), and 26 nets were led through channels before global routing.

``signoff run signoff/rmu.toml --only clocks,slack`` on the third ECO round's database, with the pre-ECO slice views in ``build/rmu_slice/out``, is a partial run on a trial database and no sign-off::

    PASS  slack        36 of 36 items passed, 31 s
    OPEN  clocks       12 of 16 items passed, 54 s
      fail port_skew/func/slow_1p08V_125C/core_clk: 0.69359 ns (at most 0.5), u_fifo.u_write.release_count[0]$_DFF_PN0_/CLK at 4.133, mean 3.44; 125 of 254 port registers over
      fail slew/func/typ_1p20V_25C: 156.9 ps (at most 150), u_collector.write_data[0]$_DFFE_PP_/CLK; 1 of 4433 pins over
      fail port_skew/func/typ_1p20V_25C/core_clk: 0.57001 ns (at most 0.5), u_fifo.u_write.release_count[0]$_DFF_PN0_/CLK at 2.799, mean 2.229; 1 of 254 port registers over
    figures: period_ns=9.708 setup_slack_ns=0.19664 hold_slack_ns=0.043971

.. list-table::
   :header-rows: 1

   * - figure
     - r10 sign-off
     - r11 trial top, partial run
   * - setup, slow (ns)
     - +0.069
     - +0.197
   * - hold, fast (ns)
     - +0.002
     - +0.044
   * - clock pin slew at typical, worst (limit 150 ps)
     - 409 ps, 2 pins
     - 156.9 ps, 1 pin
   * - core_clk port-register skew, slow, typical, fast (limit 0.5 ns)
     - 0.909, 0.766, 0.649
     - 0.694, 0.570, 0.468

The far-mouth buffers took the worst clock slew from 409 to 157 ps and the port-register skew down by a quarter, and both still miss.
The worst pin and the worst port register are the same as in r10, both in the south strip. At the slow corner the tool counts 125 of the 254 port registers over, against 1 at typical, which we have not yet broken down by region. The next step is to balance the leaves where their arrival is measured after routing, not on the placement estimate.

Not run
-------

- ``signoff run`` at either level, the manufacturability, floorplan and scan scripts on final databases, the views and flat timing: the run was stopped in the slice's ECO.
