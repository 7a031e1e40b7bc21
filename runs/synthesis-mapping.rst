synthesis-mapping: cell count against placed slack
===================================================

The first synthesis came to about 3.4 times the specification's 38,000 cells over all levels, and most of the count is two-input NAND and NOR cells (36,526 nand2 of 80,977 cells in excise at three cancellers). To find whether the count could fall without losing the 12.0 ns clock, the flow's synthesis settings were changed one at a time and each result was taken through global and detailed placement of detect and excise on their current outlines. Every other setting, the constraints and the outlines were the flow's. The RTL was that of commit 40c0c68 for detect and fc78c79 for excise (``NUM_CANCELLERS`` 3). Slack is at the slow corner with placement parasitics and ideal clocks, read by ``scripts/place_summary.tcl``.

.. list-table::
   :header-rows: 1

   * - level
     - synthesis
     - synthesized cells
     - placed cells
     - WNS (ns)
     - TNS (ns)
   * - detect
     - flow (ABC area script, ``-noabc``, Kogge-Stone carry, no adder map)
     - 36,114
     - 38,647
     - +0.005
     - 0
   * - detect
     - flow with Booth multipliers and Kogge-Stone carry
     - 34,588
     - 37,269
     - +0.386
     - 0
   * - detect
     - ABC speed script, Booth, no Kogge-Stone
     - 22,747
     - 28,976
     - -2.443
     - -117.6
   * - detect
     - ABC speed script, Kogge-Stone
     - 23,534
     - 29,985
     - -2.753
     - -141.3
   * - excise
     - flow
     - 80,977
     - 83,866
     - +0.988
     - 0
   * - excise
     - flow with Booth multipliers and Kogge-Stone carry
     - 75,211
     - 78,525
     - +0.814
     - 0
   * - excise
     - stock (ABC speed script, the platform's full-adder map)
     - 33,405
     - 38,343
     - -7.849
     - -2738.9

The stock mapping builds every adder from full-adder cells in a ripple chain, so the weight loops and multiplier trees miss by up to 7.8 ns, although it needs 2.4 times fewer cells and about 25 percent less area. The ABC speed script keeps the Kogge-Stone carry but restructures the logic into larger cells whose placed delay is worse, and misses by 2.4 to 2.8 ns. Only the area script with ``-noabc`` meets the clock, and it maps into many small cells. Booth multipliers save 4 to 7 percent of the cells at equal or better slack and are the next change to the flow's synthesis.

The 38,000-cell figure is therefore not reached with any mapping that closes timing. The cell area, not the count, sets the floorplan, and it is about 1.5 times the specification's estimate of 0.48 mm2. What was not tried: writing each complex multiply as single products so that Booth applies to all of them, and sharing the refinement's rotation multipliers between cancellers.
