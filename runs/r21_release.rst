r21: antenna figures in both abstracts
======================================

Run r21 was the first build with antenna figures on every signal pin of both abstracts (``flow/views/antenna.tcl``), which the top's antenna repair then read from the slice abstract.
It ran in a clean clone with ``build/`` linked to an empty folder under ``/var/cache``, 8 threads for every OpenROAD stage and ``SIGNOFF_JOBS = 6``, on 2026-12-26:

- 13:49 to 14:59 UTC: ``make slice-final`` at fc65d1d, whose slice flow inputs are those of every later commit of this run;
- 15:01: the clone moved to cb1f106, and ``make slice-views`` wrote the slice's views with their antenna figures;
- 15:06: ``make signoff`` at cb1f106, which reused the slice's stages and views by their content stamps;
- during the top's flow the clone moved on to 2b47642 (the antenna deck) and 8783bb1 (a count of diodes in the abstract check), which change no stage input of the top.

The move to 8783bb1 changed the content stamp of the slice's views, so the top's views step wrote the slice's views again (15:43 to 15:44, to the same bytes) while the top's sign-off read them. That broke the top's sign-off, as below, and the run is not a sign-off run. Its findings led to r22.

Slice
-----

Every figure repeats r20's, and the picture is r20's to the byte::

    PASS  antenna      1 of 1 items passed, 164 s
    PASS  slack        42 of 42 items passed, 619 s
    PASS  mutants      2 of 2 items passed, 1374 s
    SIGNOFF PASS rmu_slice: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The slice abstract has figures on all 85 signal pins. Five inputs reach no gate in the slice (``t_data[31:28]`` and ``test_mode``), so they have no gate area, and the antenna check of the abstract passes::

    nets into blocks: 496, 1 of them with antenna diodes
    antenna figures: 85 signal pins of rmu_slice, 5 unused inputs, 0 faults
    ANTENNA FIGURES PASS

Top
---

``signoff run signoff/rmu.toml --record``::

    PASS  antenna      1 of 1 items passed, 124 s
    PASS  slack        36 of 36 items passed, 314 s
    ERROR macros       9 of 11 items passed, 598 s
    PASS  mutants      2 of 2 items passed, 1785 s
    PASS  drc          3 of 3 items passed, 2576 s
    SIGNOFF FAIL rmu (not signed off): 28 passed; failed: macros; not applicable: lock, frozen, rebuilt, faults, record

The two items that did not pass are ``lef/rmu_slice`` and ``liberty/rmu_slice``: "there is no file build/rmu_slice/out/rmu_slice.lef", and the same for the slow view, in the minute in which the views were being written again.
Every other figure repeats r20's (setup +0.057 ns, hold +0.041 ns, mutants 26 of 30), and so do flat timing and the picture.
Sign-off's note of r20, "the antenna check has no ANTENNAGATEAREA for the inputs of rmu_slice in its LEF", is gone.

The antenna repair at global routing found 82 violations and inserted 43 jumpers on 38 nets and 52 diodes, and the first ECO round 4 diodes more. None of those diodes is on a net into a slice.
All 174 nets into a slice input are driven by a top cell, since the flow buffers every input port at the port, so the driver's diffusion gives each the kit's limit of 3,200 or more. The router logs its jumpers by count only, so whether one of them lies on a net into a slice is not known.

The top abstract has figures on all 116 signal pins, and the abstract check and the antenna check of the abstract pass.

Antenna deck
------------

check_antennas reads no ANTENNAPARTIALMETALAREA (on r21's routed slice, an SRAM address pin given 5,000 um2 of partial metal kept its ratio of 11.91 on Metal2), so the merged top GDS went through the kit's antenna deck, made stricter (``make antenna-deck``, 1,347 s at 4 threads)::

    fault: 10 markers of Ant.b_Metal4
    fault: 10 markers of Ant.b_Metal5
    fault: 10 markers of Ant.b_TopMetal1
    fault: 10 markers of Ant.b_TopMetal2
    ANTENNA DECK FAIL: 4 faults

The ten gates are the D inputs of five label-stage flops of the top in the south strip, on five nets from slice outputs:

.. list-table::
   :header-rows: 1

   * - net
     - Metal4 alone
     - Metal1 to Metal4
   * - ``u_slice0/l_data[20]``
     - 166.1
     - 213.4
   * - ``u_slice0/l_data[21]``
     - 170.3
     - 225.6
   * - ``u_slice1/l_data[21]``
     - 198.1
     - 207.3
   * - ``u_slice2/l_data[21]``
     - 197.7
     - 206.9
   * - ``u_slice3/l_data[21]``
     - 198.1
     - 207.3

Inside the slice, each output buffer reaches its Metal4 pin through Metal5. Until Metal5 is made, the top's Metal4 wire on the flop therefore joins no diffusion, and the limit is 200. check_antennas counts the slice pin's diffusion on every layer, so it passed these nets.
The fix (3e9ea21, run r22): the abstracts give a pin's diffusion on the highest metal of its net inside the block, and before global routing the top puts a diode beside every top gate on a slice output whose diffusion lies above the pin's layer.

The same deck passed r21's slice GDS with no marker (473 s).
