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

Outlines
--------

A partition outline is sized so that its placed standard cells (after scan replacement and placement repair) fill 60 to 65 percent of the free area, which is the core less every macro with its 10 um halo. The growth from synthesis to placement was measured on the first detect placement (``detect-place-1``): 217,411 um2 at synthesis became 267,796 um2 placed, a factor of 1.232. The first excise placement measured 1.129.

detect holds four 479.78 x 397.5 um macros, each at least 60 um from the core edge and from its neighbours, in two columns with the FFT logic between them. Its height is fixed by the macros: 2 x 60 + 2 x 397.5 + 73.8 um, where 73.8 is the 60 um gap plus up to 6.9 um of snapping for each row of macros, so the core is 990.08 um tall (364 rows). At 62.5 percent the free area is 1.232 x 216,326 / 0.625 = 426,400 um2, and with 4 x 499.78 x 417.5 = 834,600 um2 of macros and halos the core is 1,261,000 um2, so 1,273.74 um wide. The central channel is then 194 um. The placed result was 61.1 percent.

excise holds the 683.1 x 416.54 um kernel macro at the north edge. At the first outline (1,389.2 x 965.6 um core) its cells filled 57.2 percent (591,738 um2 in 1,034,480 um2). For 62.5 percent the free area is 946,800 um2 and the core 1,253,700 um2. The core is made 788.8 um tall (290 rows) and 1,589.3 um wide, so that the top fits it above detect (below).

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - core (um)
     - first estimate (um)
   * - detect
     - 1,284.78 x 1,000.96
     - 1,273.74 x 990.08
     - 1,300 x 950
   * - excise
     - 1,600.34 x 799.68
     - 1,589.30 x 788.80
     - 1,150 x 800
   * - nbis
     - 2,875.92 x 2,061.76
     - 2,855.68 x 2,040.00
     - 2,550 x 1,820

The top core counts every standard cell of every level with taps (detect 267,500 um2, excise about 607,700, the top's own logic about 96,000 placed and 33,000 of taps, so about 1,004,000 um2) and the seven SRAMs (1,617,000 um2). At 45 percent that is 5,825,000 um2, or 2,855.7 x 2,039.8 um at 1.4 to 1. It holds detect in the southeast (60 um from the south and east edges), excise north centre 803 um from the west edge (60 um east of the delay-line column) and 60 um from the north edge, and the two delay lines stacked 60 um from the west edge, with 119 um between detect and excise. The figure for the top's own cells is an estimate from its synthesis, and the outline is fixed only at RTL freeze.
