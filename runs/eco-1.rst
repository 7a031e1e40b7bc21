eco-1: first repair round on the routed partitions
==================================================

The ECO stage (``scripts/flow_stage.sh LEVEL eco``, ``flow/scripts/eco.tcl``) copies a level's routed ``6_final`` into the flow variant ``eco``, extracts it with the kit's OpenRCX rules (maximum for the slow corner, minimum for the fast one), repairs slew, load, setup and hold against the extracted nets, legalizes only new and resized cells, destroys the wires of every net whose pins changed or moved, and routes those nets again with up to three rounds of antenna repair. The flow's final report and GDS merge then follow in the same variant.

Two attempts stopped before the round below. With the extraction in the repair session, the detailed router stopped on a reordered wire (``DRT-1010 Unsupported non-orthogonal wire``), so the extraction now runs in a session of its own. The next attempt routed detect cleanly and then failed ``check_placement`` after filling (``DPL-0011 Padding check failed``), because the conb_1 padding used for legalization was still set; it is now cleared before the fillers go in, and the routed database is written before that step.

.. list-table::
   :header-rows: 1

   * - figure
     - detect
     - excise
   * - slew, load and fanout violations seen by the round
     - 880
     - 723
   * - setup at the round's own extraction (ns)
     - -0.119
     - -0.532
   * - cells added, nets routed again
     - 62, 419
     - 73, 599
   * - antenna rounds (nets, diodes)
     - 27 nets and 319 diodes, 3 and 24, then 0
     - 16 nets and 88 diodes, then 1 net and 5 diodes, 1 net left
   * - run time on 4 threads
     - 43 min
     - 108 min

Sign-off of the repaired databases (signoff-2) shows that the round did not do its job. Its repair ran on the extracted nets, but the nets that repair itself made had no parasitics at all, so it judged a clkbuf_1 able to drive 600 um of wire. In detect that repeater and its diodes read 3.649 ns of slew, and in excise setup fell from -0.121 ns (signoff-1, before the round) to -1.013 ns on 21 endpoints, with 195 slew misses up to 3.259 ns on ``u_registers`` repeaters. The round also took out the buffer at excise's ``scan_out[0]`` (port buffers check) and left one antenna violation (``u_refine_gate/u_cell/SCE``, ratio 978.55).

An attempt to give the new nets placement estimates while keeping the extracted ones (``estimate_parasitics -placement`` before ``read_spef``) stopped at the first repair with ``EST-0104 inconsistent parasitics state``. The next round has to estimate the nets it changes by some other means, keep the output ports' buffers, and allow more antenna rounds; until then, excise's base database (signoff-1) is the better one.
