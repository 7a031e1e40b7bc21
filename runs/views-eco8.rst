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

Not run
-------

The comparison of the top's timing models with flat timing was not repeated on eco-8. ``make views`` did not run from a clean checkout here.
