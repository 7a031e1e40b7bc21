excise-place-1: excise placed on its first outline
==================================================

excise was taken through placement (4 threads) with ``constraints/excise/flow.sdc`` on a 1,389.2 x 965.6 um core, with ``NUM_CANCELLERS`` at 4. Every flop is a scan flop, with the five clock gates in.

.. image:: excise-place-1.png

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells placed
     - 98,786
   * - cells in the free area
     - 57.2 percent
   * - WNS core_clk, slow (ns)
     - +0.337
   * - TNS (ns)
     - 0
   * - hold, fast, ideal clocks (ns)
     - +0.051
   * - global-route overflow
     - 49
   * - global placement
     - 1,602 s
   * - floorplan to placed database
     - about 40 minutes

The worst paths run inside each canceller from its sampled phase to the sine and cosine table registers::

   g_canceller[0].u_canceller/sample_phase[8]$_DFFE_PN0P_/Q -> g_canceller[0].u_canceller/cos_2[15]$_DFF_PN0_/D   0.34
   g_canceller[1].u_canceller/sample_phase[8]$_DFFE_PN0P_/Q -> g_canceller[1].u_canceller/sin_2[15]$_DFF_PN0_/D   0.46
   u_refine/queue_count[1]$_DFF_PN0_/Q -> u_registers/read_data[8]$_DFFE_PN0P_/D                                 0.75

Global placement took most of the run: the routability pass ran six rounds and reverted each time (``GPL-0089 ... could not reach target``) and added 47 percent of inflation. Global routing of the placed cells left 49 overflows, so excise routes where detect does not. Its cells filled only 57.2 percent of the free area, so the outline was reduced to 1,589.3 x 788.8 um (see the first-synthesis record).

The hold figures in this record were read from the first path group only, by an early version of the placement summary, and are not in runs.csv.
