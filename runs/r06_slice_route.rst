r06: slice routed, ECO and full sign-off
========================================

The slice was routed by the flow (``make slice-route``), repaired on the routed database by the ECO stage (``flow/common/eco.tcl``), finished to GDS, and written as views one corner a session (``make slice-views``).
Then ``signoff run signoff/rmu_slice.toml --record`` ran in full, and ``make slice-manufacturability CHECK_STAGE=6_final`` and ``make scan-slice`` on the final database.

.. image:: img/slice_routed_r06.png

Cause
-----

The flow's own routed slice, signed off before any ECO, missed setup by 0.941 ns at the slow corner, on 659 endpoints::

   fail setup/func/slow_1p08V_125C: -0.94109 ns, u_engine.u_table.valid[0]$_DFF_PN0_/Q to u_engine.bank_write_word[15]$_SDFF_PP0_/D; 659 of 7921 endpoints miss, by 246.1 ns in all
   fail slew/func/slow_1p08V_125C: 7 pins over; worst u_engine.bank_write_word[13]$_SDFF_PP1_/D 2.769 ns (at most 2.507)
   fail hold/func/fast_1p32V_m40C: -0.020727 ns, u_scatter.bank_data[30]$_DFFE_PP_/Q to u_sort_bank1.u_macro/A_DIN[14]

The flow's last repair ran at global routing and saw -0.001 ns. Its wires are estimated from the platform's per-layer RC, while sign-off extracts the routed wires with the kit's rules and takes 1.12 times their capacitance at the slow corner. On this path an sg13g2_a21oi_1 drove 169 fF with a 2.16 ns slew after routing.
Three scan_out ports met their chain's last flop with no buffer between, and the structure check asked for a reason on seven constant l_data bits and five unread inputs.

Fix
---

- An ECO stage between routing and the final report. It extracts both corners from the routed wires and scales them as sign-off does (``flow/common/extract.tcl``), adds a buffer at every output port driven by logic, runs design repair, setup repair with 0.3 ns of margin and hold repair with 0.04 ns, legalizes only new and resized cells, puts diodes in on the global routes, and routes every wire again.
  Its slack before rerouting matched sign-off's exactly (-0.941 ns). Rerouting all wires cost 0.38 ns of setup in a first run with 0.05 ns of margin, hence the 0.3 ns.
- Every wire is rerouted because the resizer had handed part of a routed wire to a new net, whose leftover pieces stopped the detailed router (DRT-1010, non-orthogonal wire).
- A first ECO run moved each port onto a new net. The old net kept the port's name, so the written netlist showed a loop and two drivers on ``scan_out[2]``, and the equivalence and RTL checks failed. The buffer now takes the old driver onto a new net and leaves the port's net as it was.
- Structure exceptions with their reasons in ``signoff/rmu_slice.toml``.
- Views are written from ``flow/rmu_slice/views.sdc`` (no input driving cell), one corner a session, with the corner's extraction.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - flow only
     - r06
   * - setup, slow (ns)
     - -0.941, 659 endpoints
     - -0.299, 13 endpoints, TNS -1.167
   * - hold, fast (ns)
     - -0.021, 4 endpoints
     - +0.028
   * - slew and capacitance
     - 7 and 1 pins over
     - none
   * - port buffers
     - 3 ports without
     - pass
   * - antenna
     - pass
     - 3 nets over, ratios 205, 205 and 282 (limit 200)
   * - router violations, drc, lvs
     - 0, pass, pass
     - 0, pass, pass
   * - static IR drop (limit 2.0%)
     - 0.26%
     - 0.26%
   * - power, workload
     - 27.6 mW
     - 27.7 mW
   * - sign-off verdict
     - FAIL (structure, electrical, slack)
     - FAIL without the pending list (antenna, slack), mutants open; 25 checks pass
   * - clock segments off Metal4 and Metal5
     - 88 on 54 nets
     - 77 on 47 of 427 nets, longest 27.5 um
   * - scan shift simulation
     - not run
     - 4 chains of 971, pass

The remaining setup misses are the union-find table's forward match into the node bank's write word, the path that r03 already showed at placement.
The antenna misses come from the ECO's own rerouting, which repairs antennas on the global routes only.

The floorplan check (``make slice-floorplan-check CHECK_STAGE=6_final``) passes on the final database: utilization 48.3% against 52%, macro channels of 30 um or more, four chains of 971 flops. Its new channel item failed as it should on a copy with one node bank moved 15 um off the west core edge (``FAIL macro channels of 30 um or more (4 macros, narrow: u_engine.g_bank\[0\].u_bank.u_macro 15.00 um to the core edge)``).

The full run also passes lock, design, size, structure, equiv, rtl, crossings, placement, routing, grid, lvs, parasitics, electrical, corners, power, ir, drc, gatesim, bench and coverage (99.4% of lines, 99.0% of branches).

Not run: a second ECO round; the strict antenna deck of the kit; fill density (sign-off's drc reports that it did not check density).
