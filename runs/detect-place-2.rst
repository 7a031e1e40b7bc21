detect-place-2: detect placed on its derived outline
====================================================

detect was taken through synthesis, floorplan and placement (``make detect-place``, 4 threads) with the agreed flow constraints (``constraints/detect/flow.sdc``: 3 percent setup uncertainty, 5 percent derates, 10 percent on the SRAMs, partition ports at 8.4 ns of the 12.0 ns period) and the outline derived in the first-synthesis record. Every flop is a scan flop, and the single clock gate is in. Timing is at the slow corner with ideal clocks and placement parasitics.

.. image:: detect-place-2.png

Flops are blue, other logic green, placement buffers orange. The soft blockages between stacked macros (yellow) stay nearly empty, and the logic fills the central channel and the 60 um rings round the macros.

.. list-table::
   :header-rows: 1

   * - figure
     - detect-place-1
     - detect-place-2
   * - constraints
     - stand-in, clock and ports only
     - flow.sdc
   * - core (um)
     - 1,323 x 1,012
     - 1,273.74 x 990.08
   * - cells placed
     - 40,008
     - 38,647
   * - cells in the free area
     - 53.1 percent
     - 61.1 percent
   * - WNS core_clk (ns)
     - +0.038
     - +0.005
   * - TNS (ns)
     - 0
     - 0
   * - hold, fast, ideal clocks (ns)
     - +0.071
     - -0.090
   * - global-route overflow
     - 5,465
     - 5,642
   * - global placement
     - 202 s
     - 346 s

The worst path runs from the split unit's mode flop through the butterfly multiplier::

   Startpoint: u_engine/u_split/square$_DFF_PN0_ (sdfrbp_2)
   Endpoint:   u_engine/u_butterfly/re_im_low[20]$_DFF_P_ (sdfxtp_1)
      0.804    0.804 ^ u_engine/u_split/square$_DFF_PN0_/Q
      0.403    1.206 ^ u_engine/place9396/X (buf_12)
      0.620    1.826 ^ u_engine/u_butterfly/place9394/X (buf_4)
      0.629    2.455 ^ u_engine/u_butterfly/place9393/X (buf_4)
      ...
     11.167   data arrival time
      0.005   slack (MET)

Every one of the 25 worst endpoints starts at this flop, which steers the multiplier inputs of all lanes and reaches them through three buffers (1.65 ns). A copy of it for each lane would give the multipliers that time back. The path meets, so the RTL was not changed.

The global route of the placed cells overflows on met1 and met2 (1,441 and 3,557 of 5,642) at 66 and 74 percent use. detect will not route as it stands. The GPL routability pass reported ``Routability final weighted congestion: 1.3319`` and could not reach its target. This must be solved before the clock tree (lower density in the central channel, layer adjustments in the global route, or fewer cells).

Not checked here: clock tree, routing, hold with a real tree (the -0.090 ns is with ideal clocks), DRC.

The hold figures in this record were read from the first path group only, by an early version of the placement summary, and are not in runs.csv.
