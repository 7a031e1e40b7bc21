Floorplan check on a bad input
==============================

``scripts/flow_check.sh`` runs ``scripts/check_floorplan.tcl`` on a placed database. On the database of detect-place-2 every item passed. To see it fail, a copy was changed in a scratch session: the window macro was unfixed, turned to R0, moved 3 nm off the grid and out of the core, one NAND gate's VPWR pin was put on VGND, and two lines naming objects that do not exist were added to a copy of the SDC. The check then exited with 1 and reported::

   FAIL constraints/matched: 3 messages while reading the SDC
   FAIL macros/fixed/u_window/u_macro: PLACED
   FAIL macros/grid/u_window/u_macro: origin 1019.003 65.600
   FAIL macros/inside/u_window/u_macro: 1019.0 65.6 1498.8 463.1
   FAIL macros/orientation/u_window/u_macro: R0, planned MY
   FAIL keepout/halo: 2502 cells within 10 um of a macro
   FAIL placement/legal: DPL-0033
   FAIL supply/pins: 1 supply pins off VPWR and VGND
   FAIL supply/grid/VPWR: PSM-0069
   FAIL supply/grid/VGND: PSM-0069

with the SDC messages ``[WARNING STA-0363] pin 'no_such_block/D' not found.`` and ``[WARNING STA-0366] port 'no_such_port' not found.``

The first run of the check on a real database also failed, on ``supply/pins: 17276 supply pins off VPWR and VGND``: the buffers that repair_design adds during placement had no supply connections. A ``global_connect`` after detailed placement (``flow/scripts/detail_place_post.tcl``) fixed it, and the next detect run passed.

The chain items (at most 1,000 flops, one clock) are not judged until the chains are stitched. Until then each scan flop shifts its own output, and the check reports ``NOTE scan/chains: not stitched yet``.
