First synthesis and partition outlines
======================================

Each level was synthesized at the slow corner (ss, 1.60 V, 100 C) for 12.0 ns with the flow's settings: hierarchical synthesis, the ABC area script, ``-noabc`` in the generic passes and no adder map. The RTL was the working tree of 22 December 2026 at about 21:00 (excise and the top) and 20:50 (detect), with ``NUM_CANCELLERS`` at 4. Counts are standard cells from ``1_synth.odb`` without taps, fill and decap, and without the SRAMs. The top was counted from its Yosys statistics with ``detect`` and ``excise`` as black boxes.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flops
     - cell area (um2)
     - planned cells
   * - detect
     - 36,110
     - 2,797
     - 216,326
     - 10,000
   * - excise
     - 95,106
     - 4,081
     - 523,985
     - 27,000
   * - nbis (own logic)
     - 7,550
     -
     - 78,092
     - 6,000
   * - all levels
     - 138,766
     -
     - 818,403
     - 38,000

The total is 3.7 times the specification's 38,000 cells. Most of it is in the multipliers: each excise canceller holds 12,400 cells (7,640 of them in its estimate multiplier), the refinement unit 47,000 (eight multiply-add units of 3,000 to 5,400 cells) and the detect butterfly 16,900. The synthesis settings account for part of it. Excise synthesized with the stock ABC speed script and the platform's adder map came to 39,278 cells and 394,300 um2, against 95,106 cells and 523,985 um2 with the flow's settings (1.33 times the area, 2.4 times the cells). The stock result was not placed, so its slack is unknown.

After this synthesis ``NUM_CANCELLERS`` was set to 3 and the excise RTL was shortened. excise then synthesized to 80,906 cells (447,657 um2, 3,517 flops) at 23:45, and all levels together to 124,566 cells.

Outlines
--------

A partition outline is sized so that its placed standard cells (after scan replacement and placement repair) fill a planned share of the free area: 62.5 percent for detect, within the plan's 60 to 65, and 55 percent for excise, for the reason given below. The free area is the core less every macro with its 10 um halo, less the soft blockages between stacked macros, and less a 40 um routing channel along every macro pin edge that faces the outline (the channel must stay free for the nets that run round the macro). The growth from synthesis to placement was measured on the first placements: 1.232 for detect (217,411 um2 at synthesis, 267,796 placed) and 1.125 for excise (447,756 and 503,661).

detect holds four 479.78 x 397.5 um macros, each at least 60 um from the core edge and from its neighbours, in two columns with the FFT logic between them. Its height is fixed by the macros: 2 x 60 + 2 x 397.5 + 73.8 um, where 73.8 is the 60 um gap plus up to 6.9 um of snapping for each row of macros, so the core is 990.08 um tall (364 rows). The macros with their halos take 834,600 um2, the blockages between stacked macros 69,500 um2 beyond the halos, and the channels (two edges of each macro) 105,300 um2 beyond the halos. At 62.5 percent, 260,500 um2 of placed cells need 416,800 um2 free, so the core is 1,426,200 um2 and 1,440.72 um wide, with a central channel of 361 um.

excise holds the 683.1 x 416.54 um kernel macro at the north edge, with a channel along its north edge. With ``NUM_CANCELLERS`` at 3 (80,906 cells, 447,657 um2) the placed cells take about 503,700 um2. The kernel with its halo takes 306,900 um2 and the channel 20,500 um2 beyond it. Sized for 62.5 percent (1,437.04 x 788.8 um) excise reached 63.7 percent, overflowed the global route and missed timing, while at 54.9 percent it met both (excise-place-3 record). It is therefore sized for 55 percent: 915,800 um2 free and a core of 1,243,200 um2, which at 788.8 um (290 rows, so that the top holds it above detect) is 1,577.80 um wide.

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - core (um)
     - first estimate (um)
   * - detect
     - 1,451.76 x 1,000.96
     - 1,440.72 x 990.08
     - 1,300 x 950
   * - excise
     - 1,588.84 x 799.68
     - 1,577.80 x 788.80
     - 1,150 x 800
   * - nbis
     - 2,875.92 x 2,061.76
     - 2,855.68 x 2,040.00
     - 2,550 x 1,820

The top core counts every standard cell of every level with taps (detect about 267,500 um2, excise about 520,000, the top's own logic about 107,000 placed and 33,000 of taps, so about 927,500 um2) and the seven SRAMs (1,617,000 um2). At 45 percent that is 5,655,000 um2, or 2,814 x 2,010 um at 1.4 to 1. The core was first set from the four-canceller excise at 2,855.68 x 2,040 um (5,825,600 um2), which is kept until RTL freeze: it holds detect in the southeast (60 um from the south and east edges), excise north centre 803 um from the west edge (60 um east of the delay-line column) and 60 um from the north edge, and the two delay lines stacked 60 um from the west edge, with about 87 um between detect and excise. Counted this way the top is at about 44 percent. The figure for the top's own taps is an estimate, and the outline is fixed only at RTL freeze.
