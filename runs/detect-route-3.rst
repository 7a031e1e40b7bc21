detect-route-3: detect routed to zero violations on the wider outline
=====================================================================

The main flow took detect from its global route (detect-grt-3, 1,560.32 um core) through detailed routing and the final report with 8 threads (``scripts/flow_stage.sh detect route 8``, then ``finish``). Detailed routing ran 62 minutes. Its first pass started at 26,934 violations and reached zero after nine rounds, where detect-route-1 on the narrower outline had stalled at 21,852. Antenna repair then added 229, 72, 33 and 16 diodes in four rounds, each followed by a short detailed route that returned to zero::

   [INFO DRT-0199]   Number of violations = 26934.
   [INFO DRT-0199]   Number of violations = 3698.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO GRT-0015] Inserted 229 diodes.
   ...
   [INFO ANT-0002] Found 0 net violations.

.. image:: detect-route-3.png

.. list-table::
   :header-rows: 1

   * - figure
     - global route (detect-grt-3)
     - final (detect-route-3)
   * - setup, slow corner (ns)
     - -0.004
     - -0.03 (u_collector index to product)
   * - hold (ns)
     - +0.049
     - +0.04
   * - routing violations
     - 
     - 0
   * - antenna violations
     - 
     - 0, with 1,956 diodes
   * - wire length (um)
     - 
     - 1,381,990
   * - cells without taps and fill
     - 41,455
     - 41,805
   * - utilization
     - 
     - 68%

The final figures are the flow's own, from its extraction at the slow and fast corners. Sign-off's run on this database is recorded separately. The GDS (``6_final.gds``) was merged in 103 s, so the top can now be streamed with both partitions.
