r13: ECO trials on run r12's databases
======================================

Run r13 is a set of trials, not a full run: the ECO scripts of commit 784124b on copies of run r12's routed databases (flow inputs of 5127228), each step run by hand with the flow's make at 6 to 8 threads, and partial sign-off on the top's result.
They decided the changes of 784124b.
A release run of 784124b (``make signoff`` in a clean clone) was started on 2026-12-24 at 14:16 UTC and stopped after a few seconds, in synthesis, because its 3 h 40 min would not have ended within the working session; no full run has been made at 784124b.
Every figure below names the database that it comes from. The trials' databases are not in the repository.

Port references
---------------

Cause of r12's top setup miss (-0.120 ns on 9 ISP inputs, flow's extraction +0.026 ns).
The SDCs count each port delay from the register nearest the clock's mean arrival, which ``at_mean_arrival`` (sign-off's helper) picks when the SDC is read.
On r12's final top, timed by hand:

.. list-table::
   :header-rows: 1

   * - session
     - reference register of core_clk
     - its clock arrival at slow (late)
     - s_axis_tlast to shadow_gains[19], slow
   * - sign-off (``signoff run --only slack``, one corner a run, parasitics before the SDC)
     - ``u_front.u_preprocessor.smooth_row[0][362]``
     - 3.3765 ns
     - -0.1197 ns
   * - flow as in r12 (slow and fast loaded, SDC before parasitics)
     - ``u_front.u_preprocessor.smooth_row[1][371]``
     - 3.2304 ns
     - +0.0264 ns
   * - flow of 784124b (parasitics first, ``flow/common/port_offsets.tcl``)
     - ``u_front.u_dispatcher.g_lane[3].lane_data[20]``, with offsets to sign-off's registers at slow and at fast
     - input offset -0.0251 ns
     - -0.1197 ns

With the offsets the flow's hold slacks at fast on the input ports equal sign-off's: 0.1434 against 0.14335 ns (``shadow_gains[20]`` from ``s_axis_tdata[4]``), 0.1581 against 0.15813 ns (``m_axis_tvalid`` from ``m_axis_tready``), 0.1834 against 0.18342 ns (``staging_k[11]``).
``signoff run signoff/rmu.toml --only sdc,slack,exceptions,constrained`` on r12's top with the SDC of 784124b gave the figures of r12 (setup -0.11969 ns, hold +0.008284 ns), and sdc, exceptions and constrained passed: sign-off adds no offset.

Top: third round and electrical round
-------------------------------------

On r12's second-round database (``5_5_eco2`` and its extraction), with 784124b's scripts:

- third round (``flow/top/eco3.tcl``): 1 chain end moved, 22 leaves delayed by 66 buffers, 2 clock pins buffered, 383 cells changed, 620 nets routed again; flow's extraction after it setup +0.097 ns, hold +0.007 ns, one pin over a limit (``hold6580/X``, 0.31 pF against 0.30 pF);
- electrical round: one net buffered (``net6579``, buffer ``electrical_buffer_net6579``); flow's extraction after it -0.017 ns on ``scan_en`` into ``u_slice3/scan_en``, a path that only the flow times (it leaves ``scan_en`` free with no share outside; sign-off holds it by case analysis in func and gives it 16 ns in shift).

``signoff run signoff/rmu.toml --only slack,electrical,clocks`` on that database (r12's slice views, r12's netlist)::

    FAIL  electrical   19 of 20 items passed
            fail pending/capacitance/*: nothing fails under the pending row rmu:electrical:capacitance/*: remove the row
    FAIL  slack        36 of 37 items passed
            fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row rmu:slack:setup/func/slow_1p08V_125C: remove the row
    PASS  clocks       16 of 16 items passed
    figures: period_ns=9.708 setup_slack_ns=0.18751 hold_slack_ns=0.007219

Both failures are pending rows with nothing left under them. The rows stay in ``signoff/pending`` until a full run shows the same.

.. image:: img/top_trial_r13.png

Slice: electrical round and repeaters
-------------------------------------

On r12's final slice database (``5_5_eco2`` and its extraction; flow's extraction, which equals sign-off at the slice in r12):

.. list-table::
   :header-rows: 1

   * - step
     - changed
     - setup at slow (ns)
     - TNS (ns)
     - hold (ns)
   * - r12 final
     -
     - -0.774 (sign-off)
     - -9.631
     - +0.047
   * - electrical round
     - 2 nets buffered (``_14459_`` beside ``_51354_``, ``sort_read_data1[1]`` beside the SRAM), 4 cells, 117 nets routed again; no net over a limit after it
     - -0.768
     - -9.665
     - +0.049
   * - round, repeaters ahead of the setup repair
     - 31 repeaters, 176 cells, 399 nets
     - -0.273
     - -1.642
     - +0.049
   * - then a round with repeaters ahead of the repair again
     - 12 repeaters, 69 cells, 176 nets
     - -0.324
     - -2.088
     - +0.050
   * - or then a round without repeaters
     - 20 cells, 59 nets
     - -0.304
     - -2.055
     -
   * - round, repeaters after the setup repair (as in 784124b)
     - 14 repeaters, 123 cells, 319 nets
     - -0.212
     - -1.645
     -
   * - then a round without repeaters (as in 784124b)
     - 32 cells, 75 nets
     - -0.179
     - -0.609
     -

The flow of 784124b runs these rounds from the routed database, not from r12's final one. The same chain from r12's routed slice (``5_route`` and its extraction), as the Makefile runs it:

.. list-table::
   :header-rows: 1

   * - stage (flow's extraction)
     - changed
     - setup at slow (ns)
     - TNS (ns)
     - hold (ns)
   * - routed (r12)
     -
     - -0.940
     - -52.689
     -
   * - round 1 (repair, then repeaters)
     - 2 nets buffered for limits, 14 repeaters, 293 cells, 851 nets
     - -0.773
     - -11.127
     -
   * - round 2 (repair, no repeaters, clock nets on Metal4 and Metal5 again)
     - 88 cells, 171 nets
     - -0.640
     - -14.971
     - +0.003
   * - electrical round
     - no net over a slew or capacitance limit; database written unchanged
     - -0.640
     - -14.971
     - +0.003

r12's rounds on the same routed database gave -0.964 and -0.774 ns.

Ahead of the repair, the repair worked on repeater nets that had no parasitics yet and ended at -0.541 ns by its own view against -0.273 ns extracted; 784124b places them after it.
r12's worst path had about 45 stages, and two of its nets, each a nand2_2 driving one load 490 to 660 um away (214 and 245 fF), took 0.83 and 0.87 ns.
After the first round the worst path (-0.273 ns) had no net over 0.16 pF; what remains is the logic depth from the table's forward match to the bank address, which the pipeline stage in the RTL listed in ``signoff/pending`` would remove.

.. image:: img/slice_trial_r13.png

Views
-----

On r12's databases, with ``flow/views/liberty.tcl`` of 784124b (views built outside a full run; the GDS and SDC targets were not built), the model check passes at every corner:

.. list-table::
   :header-rows: 1

   * - corner
     - input setup
     - input hold
     - early insertion
     - late insertion
     - outputs
   * - slow, r12
     - 0.3729
     - 0.3247
     - -1.2853
     - -0.2025
     - 0.0032
   * - slow, 784124b
     - 0.0001
     - 0.0001
     - 0.0000
     - 0.0000
     - 0.0032
   * - typ, r12
     - 0.2378
     - 0.2158
     - -0.8285
     - -0.1417
     - 0.0028
   * - typ, 784124b
     - 0.0001
     - 0.0001
     - 0.0001
     - 0.0000
     - 0.0028
   * - fast, r12
     - 0.1524
     - 0.1506
     - 0.0611
     - -0.1037
     - 0.0029
   * - fast, 784124b
     - 0.0001
     - 0.0001
     - 0.0000
     - 0.0000
     - 0.0029

Largest difference against flat timing in ns; tolerance 0.010 ns. The input figures are now taken from the same timing session that the flat side uses, so for inputs the check shows the writing and the coverage of the model rather than an independent calculation.
Weaknesses found and not yet mended: the slice's own Liberty views (``flow/common/views.tcl``) carry no derate either, so the slice part of the top's insertion (1.336 to 1.664 ns at slow) is underated by about 0.07 to 0.08 ns; and the hand-off SDC (``flow/views/sdc.tcl``) is written in a session with both corners loaded, so its core_clk reference register differs from sign-off's by up to 25 ps at slow.

Flat skew
---------

Mean clock arrival at slow (midway between early and late) of the top's registers on r12's routed top, by group: the stage registers of slices 0 and 1 at 2.79 to 3.32 ns, those of slices 2 and 3 at 3.74 to 3.89 ns; 206 of the top's 4,259 core_clk registers lie above 3.65 ns and 86 below 2.95 ns (median 3.16 ns). Not yet attempted.
