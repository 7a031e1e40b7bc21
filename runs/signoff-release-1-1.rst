signoff-release-1-1: make signoff and make views from a clean checkout of commit 38e265f
=========================================================================================

A clean clone of commit ``38e265f`` (the flow with the top's ``scan_en`` tree), with ``build`` a link to an empty folder, ran::

    env -i PATH=... PDK_ROOT=... PDK=... FLOW_HOME=... PYTHON_EXE=... HOME=(empty folder) make -k -j2 signoff
    make views

It started at 11:44:34 UTC. ``make -k -j2 signoff`` took 261 min 41 s and exited with status 2, for the clock report alone, which exits 3 on ``core_clk``'s insertion miss (pending row clock_insertion). With ``-k``, every other check ran. ``make views`` then took 5 min 24 s and exited with status 0. Every stage of every level ran from synthesis. The main stage times at 6 (``detect``) and 8 threads were: ``detect`` route 2,848 s and ECO 2,037 s, ``excise`` route 2,843 s and ECO 2,462 s, the top's route 3,291 s and ECO 3,523 s. The top's stages shared the machine with the lowest-priority run eco-9 of the same commit and with a CI run, which is why its route took 3,291 s against eco-8's 1,272 s.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``signoff run signoff/detect.toml``
     - SIGNOFF PASS, 29 passed; setup +0.505 ns, hold +0.061 ns
   * - ``signoff run signoff/excise.toml``
     - SIGNOFF PASS, 29 passed; setup +0.179 ns, hold +0.058 ns
   * - ``signoff run signoff/nbis.toml``
     - SIGNOFF OPEN, 29 passed; open: mutants (22 of 30) and record, both listed; setup +0.731 ns, hold +0.025 ns
   * - flat timing
     - MET in func, shift and capture at ss and ff; setup +0.178 ns, hold +0.025 ns at ff
   * - clock report
     - ``core_clk`` 5.219 to 5.688 ns, skew 0.469 ns (insertion MISSED, skew met); ``adc_clk`` 2.277 to 2.407 ns (0.129 ns); ``reg_clk`` 1.269 to 1.285 ns (0.017 ns)
   * - design figures
     - 138,428 placed cells without taps, fill and decap; 45.2% utilization
   * - OCC simulation
     - PASS on the RTL and the synthesized top, 8 seeds each
   * - four-state simulation
     - PASS at 8,007 ns
   * - scan shift
     - PASS, 16 chains, 0 failed
   * - OCC gate-level simulation
     - PASS at ss and at ff
   * - ``make views``
     - 35 views in ``build/views`` with their manifest; merged GDS, LEF, Liberty, netlist and link checks passed

The partitions' figures equal eco-7's, and the top's and the own checks' equal eco-9's. The top's final netlist has the same md5 sum as eco-9's, and its ECO round printed the same lines (``146 targets, 5.089 to 5.675 ns``, ``371 slew, load and fanout violations``). The flow repeats exactly at its pinned thread counts.

Timing model against flat timing
--------------------------------

``make views`` ran ``sta/model_check.py`` on the new views (run record views-eco8 describes the method)::

    ports              edges   ss, model - flat late   ff, model - flat late  ss, flat without derates  ff, model - flat early
    dec_ready              2        -0.127 to -0.119        -0.046 to -0.026          +0.208 to +0.212        +0.204 to +0.223
    out_data[15:0]        32        -0.281 to -0.200        -0.098 to -0.063          +0.041 to +0.113        +0.131 to +0.173
    out_valid              2        -0.257 to -0.220        -0.092 to -0.071          +0.071 to +0.113        +0.146 to +0.174
    reg_ack                2        -0.056 to -0.010        -0.015 to +0.009          +0.067 to +0.109        +0.068 to +0.092
    reg_rdata[31:0]       64        -0.053 to +0.089        -0.014 to +0.055          +0.068 to +0.214        +0.067 to +0.147
    scan_out              30        -0.427 to +0.105        -0.119 to +0.262          -0.083 to +0.466        +0.066 to +0.521
    all, median          132                  -0.026                  +0.029                    +0.201                  +0.144

A chip-level setup check on the ss model is optimistic by up to 0.43 ns (``scan_out``), and a hold check on the ff model by up to 0.52 ns. The merged GDS carries the same 788,029 duplicate shapes as eco-8's, and the flat sessions found 1,376, 2,732 and 404 diode pins of ``detect``, ``excise`` and ``nbis`` in the ss SPEF that the netlists leave out.

Not run
-------

``signoff run --release`` was not repeated on the partitions. Their flow and inputs are unchanged since eco-7, on whose databases it passed (run record release-checks), and this run reproduced eco-7's figures. The top cannot pass it while its mutant bar is open.
