signoff-final: make signoff from a clean checkout
=================================================

A clean clone of commit ``8227e7f``, with ``build`` a link to an empty folder, ran::

    env -i PATH=... PDK_ROOT=... PDK=... FLOW_HOME=... PYTHON_EXE=... HOME=(empty folder) make -k -j2 signoff

It started at 06:58:34 UTC, took 222 min 1 s, and exited with status 2. The one failing target was the clock report, which exits 3 on ``core_clk``'s insertion miss (listed in ``signoff/pending`` as clock_insertion). With ``-k``, every other check ran. Every stage of every level ran from synthesis. The main stage times at 6 (``detect``) and 8 threads, with both partitions' chains side by side, were: ``detect`` route 2,803 s and ECO 2,241 s; ``excise`` route 2,787 s and ECO 2,529 s; the top's route 1,272 s and ECO 3,141 s.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``signoff run signoff/detect.toml``
     - SIGNOFF PASS, 29 passed; setup +0.505 ns, hold +0.061 ns, record within its bar
   * - ``signoff run signoff/excise.toml``
     - SIGNOFF PASS, 29 passed; setup +0.179 ns, hold +0.058 ns
   * - ``signoff run signoff/nbis.toml``
     - SIGNOFF OPEN, 29 passed; open: mutants (22 of 30) and record, both listed; setup +0.743 ns, hold +0.057 ns
   * - flat timing
     - MET in func, shift and capture at ss and ff; setup +0.178 ns, hold +0.055 ns at ff
   * - clock report
     - ``core_clk`` 5.469 to 6.002 ns, skew 0.533 ns (insertion MISSED, skew met); ``adc_clk`` 2.254 to 2.393 ns (0.138 ns); ``reg_clk`` 1.275 to 1.289 ns (0.014 ns)
   * - design figures
     - 138,487 placed cells without taps, fill and decap; 45.2% utilization
   * - OCC simulation
     - PASS on the RTL and the synthesized top, 8 seeds each
   * - four-state simulation
     - PASS at 8,007 ns
   * - scan shift
     - PASS, 16 chains, 0 failed
   * - OCC gate-level simulation
     - PASS at ss and at ff (172 trials each)

Every figure equals the one from the existing build folder: eco-7 for the partitions' sign-off, eco-8 for the top and the own checks. The top's ECO trim printed the same lines (``142 targets, 4.998 to 5.966 ns``, ``85 cells in front of 71 targets, 24 buffers to far loads``). The flow repeats exactly at its pinned thread counts.

The commits after ``8227e7f`` change documents, run records and the pending list's wording, plus ``scripts/hand_off_views.sh``, ``scripts/abstract_views.sh`` and ``scripts/make_platform.sh``, whose pipelines now let ``grep`` read to the end (run record views-eco8). None of these changes what a stage builds: the abstracts' Liberty files came out with the same md5 sums.

Views
-----

Then ``make views`` ran in the same clean build folder, at the same commit. It took 5 min 18 s, with every flow stage kept on its stamp, and wrote 35 views listed in ``build/views/manifest.tsv`` (exit status 0). That commit's views script still held the ``grep -q`` pipeline that once failed on ``VGND`` (run record views-eco8). It passed in this run. The views are not committed.
