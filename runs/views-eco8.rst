Hand-off views of eco-8
=======================

``make views`` built the 35 views from eco-8's final databases: the top of run eco-8, and the partitions of eco-7, whose databases eco-8 kept. Each partition's SPEF comes from its sign-off folder of eco-7, and the top's from eco-8's sign-off of the top. The views, their checks and their limits are those of run record views-eco7. Only the differences are given here.

Runs
----

The first ``make views`` stopped in the LEF step with ``nbis.lef has no met5 pin VGND``, although the LEF holds ``VGND`` on met5 (``RECT 2874.32 1944 2875.92 1945.6`` and 171 more). The check piped ``sed`` into ``grep -q`` under ``set -o pipefail``. ``grep -q`` stops at the first match, and ``sed`` then fails on the broken pipe, so the pipeline failed. ``VPWR``'s section was read before ``grep`` stopped, and ``VGND``'s was not. The same pattern stood in ``scripts/abstract_views.sh``. There, inside an ``if``, a broken pipe would make the test for a met5 obstruction false, so it could pass a LEF that still had one. Both, and two like them on ``head`` output, now let ``grep`` read to the end (``grep PATTERN >/dev/null``).

The second ``make views`` took 9 min 52 s in all. It first ran the partitions' abstract stage again, because ``scripts/abstract_views.sh`` had changed. The Liberty files that stage wrote are unchanged (same md5 sums). The views script's own steps took 2 min 25 s::

    hand_off_views: netlists took 12.4 s
    hand_off_views: parasitics took 67.5 s
    hand_off_views: gds took 32.3 s
    hand_off_views: lef took 3.8 s
    hand_off_views: liberty slow took 9.8 s
    hand_off_views: liberty typical took 9.4 s
    hand_off_views: liberty fast took 9.4 s
    hand_off_views: 35 views in /work/main/build/views, listed in manifest.tsv

.. list-table:: The top's views, rebuilt from eco-8 (bytes; the partitions' views are eco-7's)
   :header-rows: 1

   * - view
     - eco-8
   * - ``nbis/nbis.v``
     - 1,959,569
   * - ``nbis/nbis_hierarchical.v``
     - 31,337,378
   * - ``nbis/nbis_ss_100C_1v60.spef``
     - 18,987,473
   * - ``nbis/nbis.gds``
     - 235,262,814
   * - ``nbis/nbis.lef``
     - 56,273
   * - ``nbis/nbis_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - 146,802, 146,812, 146,810

Timing model against flat timing
--------------------------------

The comparison of run record views-eco7 was repeated on the views of the release run's build folder (eco-8), now by ``sta/model_check.py``, which ``make views`` runs after the views. It takes four sta sessions side by side (flat and model, at ss and ff) and 49 s. The flat sessions read the hierarchical netlist with the three levels' SPEF and ``func.sdc`` without driving cells, with propagated clocks. The model sessions read the top's Liberty in a wrapper with the same clocks, case analysis and 0.020 pF loads, also with propagated clocks. With an ideal clock the timer takes the clock-tree-path arcs of the clock pins off the clock-to-output (``dec_ready`` read 1.34 ns instead of 6.94 ns at ss).

.. list-table:: Model minus flat arrival, eco-8 (ns)
   :header-rows: 1

   * - ports
     - ss, flat latest
     - ff, flat latest
     - ss, flat latest without derates
     - ff, flat earliest
   * - ``dec_ready``
     - -0.112 to -0.104
     - -0.040 to -0.020
     - +0.224 to +0.228
     - +0.212 to +0.231
   * - ``out_data[15:0]``
     - -0.253 to -0.176
     - -0.088 to -0.056
     - +0.103 to +0.148
     - +0.156 to +0.187
   * - ``out_valid``
     - -0.232 to -0.196
     - -0.085 to -0.064
     - +0.104 to +0.147
     - +0.158 to +0.187
   * - ``reg_ack``
     - -0.056 to -0.010
     - -0.015 to +0.008
     - +0.067 to +0.109
     - +0.068 to +0.092
   * - ``reg_rdata[31:0]``
     - -0.057 to +0.088
     - -0.015 to +0.054
     - +0.067 to +0.214
     - +0.068 to +0.146
   * - ``scan_out[14:0]``
     - -0.431 to +0.100
     - -0.122 to +0.261
     - -0.072 to +0.475
     - +0.065 to +0.530
   * - all 132 port edges, median
     - -0.011
     - +0.029
     - +0.201
     - +0.146

The spread is narrower than on eco-6 (-0.680 ns at ss, +0.49 ns for the earliest arrival at ff), and the signs are the same. A setup check at chip level on the ss model is optimistic by up to 0.43 ns on ``scan_out`` and 0.25 ns on ``out_data``, and a hold check on the ff model by up to 0.53 ns. ``scan_out[15]`` has no timed path in functional mode and is left out.

The script was seen to fail on a views folder without ``nbis_fast.lib`` (``model check: the model session at ff failed``, exit 1). Its sessions accept two kinds of warnings only, the antenna diodes that the SPEF carries and the netlist leaves out (25,005 lines at ss and 26,919 at ff), and ``No common period`` on path searches to the scan outputs.

Not run
-------

``make views`` did not run from a clean checkout here. The model check ran by hand on the release run's views, not inside ``make views``.
