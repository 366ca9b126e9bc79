r09: top clock, grid and second ECO round
=========================================

The top was rebuilt from synthesis to GDS (``make top-final``, 4 threads) with the slice views of r06, to test the fixes that run r08 called for.
This run was judged with the flow's own timing on extracted parasitics only: ``signoff run`` was not repeated on it, so the sign-off figures of record stay those of r08, and ``signoff/pending`` is unchanged.

.. image:: img/top_routed_r09.png

Changes
-------

- Tile SRAM clock pins hang only on leaf nets of the register tree (``flow/top/post_cts.tcl``). Both now sit on ``clknet_leaf_*_core_clk_regs`` nets, where r08 had a slice macro-tree leaf and a repair net.
- A chain of 25 ``sg13g2_buf_4`` at the acc_clk root brings its mean register arrival close to that of the core_clk register tree: 2.940 ns apart at slow and 1.462 ns at fast before, -0.234 ns and +0.120 ns after. Delay cells sit on the 15 FIFO synchronizer inputs and on both reset ports.
- Rails of the strips next to the slice row get Metal2 jumpers to a stacked rail (134 jumpers), since the straps stop short of them.
- repair_design at the top runs with a 30% capacitance margin, for the tile SRAM outputs.
- The flow-only ``set_max_delay`` from ``scan_en`` to the slices' pins is gone; it counted the input delay at the register tree's mean arrival and missed by 0.62 ns.
- A second ECO round (``flow/common/eco2.tcl``) repairs against the first round's extracted wires and routes again only the nets of changed cells, with antenna repair on the detailed routes. A chain running west at the acc_clk root overflowed Metal5 around the FIFO at global routing (23 overflows); running north it routed with none.

Result
------

Shift timing on the tree database, one corner a session with ``flow/sdc/rmu_shift.sdc`` and placement parasitics (scratch script, not committed): worst removal +0.12 ns and worst crossing hold 0.00 ns at fast, against -0.90 ns and -1.06 ns at fast in r08.

.. list-table::
   :header-rows: 1

   * - figure (flow, extracted, func)
     - r08 sign-off
     - r09 flow
   * - setup, slow (ns)
     - +0.218
     - +0.232
   * - hold, fast (ns)
     - -0.010
     - +0.022
   * - antenna violations after routing
     - 0
     - 0
   * - tile SRAM outputs over 64 fF
     - 10 pins
     - 1 pin in the flow's check (``A_DOUT[14]``, 70 fF)

Open
----

- Sign-off was not run on r09, so its IR drop, clock slew, shift timing on extracted wires, drc and flat skew are not measured.
- The second ECO round on the slice (with r06's database) reached +0.011 ns in repair but timed -0.93 ns (TNS -43.7 ns) after routing, on the union-find table words, so the slice keeps its first-round database. The cause was not found. A first attempt had shown that pin swaps left wires on the wrong nets; with pin connections in the change test the result did not improve.
- The placement check after fill still reports DPL-0033 at both levels (a diode under a padded cell's blocked layer), left to the manufacturability script.
