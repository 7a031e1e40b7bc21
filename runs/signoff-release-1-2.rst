signoff-release-1-2: make signoff and make views from a clean checkout of commit 2531656
=========================================================================================

A clean clone of commit ``2531656`` (release 1.1's flow, with the clock-gate assertions in the RTL and the hand-off views of run record views-eco9) ran, with ``build`` a link to an empty folder and an empty ``HOME``::

    env -i PATH=... PDK_ROOT=... PDK=... FLOW_HOME=... PYTHON_EXE=... HOME=(empty folder) make -k -j2 signoff
    make views

It started at 03:16:38 UTC. ``make -k -j2 signoff`` took 242 min 33 s (14,553 s) and exited with status 2, for the clock report alone, which exits 3 on ``core_clk``'s insertion miss (pending row clock_insertion). With ``-k``, every other check ran. ``make views`` then took 21 min 16 s (1,276 s) and exited with status 0. Every stage of every level ran from synthesis. Nothing else ran on the machine, so the stages took less time than in release 1.1 at the same thread counts (6 for ``detect``, 8 for the others):

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.1
     - release 1.2
   * - ``detect`` detailed route, ECO round
     - 2,848 s, 2,037 s
     - 2,538 s, 2,167 s
   * - ``excise`` detailed route, ECO round
     - 2,843 s, 2,462 s
     - 2,617 s, 2,357 s
   * - ``nbis`` detailed route, ECO round
     - 3,291 s, 3,523 s (shared with eco-9 and a CI run)
     - 3,204 s, 3,060 s
   * - ``make -k -j2 signoff``, ``make views``
     - 261 min 41 s, 5 min 24 s (the old views)
     - 242 min 33 s, 21 min 16 s

Route times are the flow's own (``Elapsed time`` of ``5_2_route.log``); ECO times run from the stage's input stamp to its stamp.

Results
-------

.. image:: signoff-release-1-2.png

The top's final database of this run (``scripts/flow_image.sh nbis`` on ``eco/6_final.odb``): the same picture as eco-9's, pixel size and file size alike (57,533 bytes).


.. list-table::
   :header-rows: 1

   * - check
     - release 1.1
     - release 1.2
   * - ``signoff run signoff/detect.toml``
     - SIGNOFF PASS, 29 passed; setup +0.505 ns, hold +0.061 ns
     - SIGNOFF PASS, 29 passed; setup +0.505 ns, hold +0.061 ns
   * - ``signoff run signoff/excise.toml``
     - SIGNOFF PASS, 29 passed; setup +0.179 ns, hold +0.058 ns
     - SIGNOFF PASS, 29 passed; setup +0.179 ns, hold +0.058 ns
   * - ``signoff run signoff/nbis.toml``
     - SIGNOFF OPEN, 29 passed; open: mutants (22 of 30) and record; setup +0.731 ns, hold +0.025 ns
     - SIGNOFF OPEN, 29 passed; open: mutants (22 of 30, 18 of 20 in control) and record; setup +0.731 ns, hold +0.025 ns
   * - top's drop, clock slew, coverage
     - 0.291%, 142.17 ps, 98.9% of lines and 98.3% of branches
     - 0.291%, 142.17 ps, 98.9% of lines and 98.3% of branches
   * - flat timing
     - MET in func, shift and capture at ss and ff; setup +0.178 ns, hold +0.025 ns at ff
     - the same, line for line
   * - clock report
     - ``core_clk`` 5.219 to 5.688 ns, skew 0.469 ns (insertion MISSED, skew met); ``adc_clk`` 2.277 to 2.407 ns (0.129 ns); ``reg_clk`` 1.269 to 1.285 ns (0.017 ns)
     - the same, line for line
   * - design figures
     - 138,428 placed cells without taps, fill and decap; 45.2% utilization
     - the same, line for line
   * - OCC simulation
     - PASS on the RTL and the synthesized top, 8 seeds each
     - PASS on the RTL and the synthesized top, 8 seeds each
   * - four-state simulation
     - PASS at 8,007 ns
     - PASS at 8,007 ns
   * - scan shift
     - PASS, 16 chains, 0 failed
     - PASS, 16 chains, 0 failed
   * - OCC gate-level simulation
     - PASS at ss and at ff
     - PASS at ss and at ff
   * - ``make views``
     - 35 views; the four defects of run record views-eco9
     - 37 views with their manifest; every check of ``scripts/hand_off_views.sh`` passed, and the model check passed (below)

Each level's ``report.json`` was compared with release 1.1's clean run, figure by figure: 93 of 94 figures of ``detect`` and ``excise`` and 117 of 118 of ``nbis`` are equal, and the one that differs in each is the bench's own simulation time (``rtl_simulation_s``). The final netlists of all three levels have release 1.1's md5 sums (``detect`` 64139cf6…, ``excise`` 7cb5f940…, ``nbis`` a7c2d683…), the top's ECO round printed the same lines (``371 slew, load and fanout violations``, ``146 targets, 5.089 to 5.675 ns at ss``), and the summaries of flat timing, the clock report and the design figures are equal line for line. The clock-gate assertions and the bench changes since release 1.1 therefore move no database, and the flow repeats exactly at its pinned thread counts.

The top's draw has the same ten survivors as in run record clock-gate-checks (1, 7, 8, 16, 17, 23, 30, 31 over all modules; 95 and 96 in control logic), one mutant proved equivalent and two set aside.

Hand-off views
--------------

``make views`` wrote 37 views from the release's databases and checked each as run record views-eco9 describes:

.. list-table::
   :header-rows: 1

   * - view
     - release 1.1
     - release 1.2
   * - Liberty models of ``nbis``
     - func ss, tt, ff; clock-to-output -0.427 to +0.105 ns against the flat latest at ss, up to +0.521 ns over the flat earliest at ff
     - func ss, tt, ff and shift ss, ff; model check PASS, every clock-to-output, setup and hold arc +0.000 ns from flat timing, 0 arcs missing or outside 20 ps
   * - netlists
     - without the diodes
     - 1,376, 2,732 and 404 diode instances, the other lines equal to the flow's netlists; flat read at ss, tt and ff: 6,241 unannotated drivers, none with loads
   * - SDC
     - source the sign-off tool's helper
     - stand alone; each of the nine files, read alone, gives every endpoint its source's slack (largest difference 0.000000 ns over 42,090, 63,240 and 32,571 func endpoints)
   * - merged GDS
     - 788,029 duplicate shapes
     - 0 extra shapes in ``detect``, ``excise`` and both SRAMs; 498 cells defined by more than one source, 0 defined differently
   * - LEF
     - pins not compared
     - 785 rectangles, each on a pin shape of its own pin (210 by label, 575 supply shapes by property); all 785 GDS pin shapes within their pins' rectangles

Every view file equals the one that ``make views`` wrote on eco-9's databases (run record views-eco9), except in dates: the nine SPEF files differ only in their ``*DATE`` line, and the merged GDS of ``nbis`` only in the dates of its library header and 507 cell headers (a record-by-record comparison; 3,048 bytes).

Release bars
------------

After ``make views``, in the same checkout and build folder and with the same empty ``HOME``, the partitions ran under the release bars, side by side::

    signoff run signoff/detect.toml --release -j 7 --out build/signoff/detect-release
    signoff run signoff/excise.toml --release -j 7 --out build/signoff/excise-release

Both exited 0, in 923 s and 1,545 s: SIGNOFF PASS, 29 passed each, with ``release`` true in the report. ``detect``: setup +0.505 ns, hold +0.061 ns, mutants 86.7% over all modules and 85.0% in control logic. ``excise``: setup +0.179 ns, hold +0.058 ns, mutants 90.0% and 80.0%. Setup, hold, synthesized cells (35,600 and 80,914) and power equal the figures of run record release-checks.

Not run
-------

The top cannot pass ``--release``, nor ``--record``, while its mutant bar is open (pending row nbis:mutants), so neither ran. DRC and LVS ran on the flow's GDS of each level, not on the merged view.
