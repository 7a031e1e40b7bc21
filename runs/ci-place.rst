ci-place: excise through placement from a clean build folder
============================================================

``make ci-place`` takes excise through synthesis, floorplan and placement in the CI variant of the flow and then runs ``scripts/flow_check.sh`` on the placed database. The CI variant differs from the full flow in placement only: global placement runs without its timing and routability passes, and repair_design is left out, so the cells are legalized as globally placed. In the full flow those passes take 20 to 27 minutes on excise (1,231 s at 8 threads, 1,602 s at 4), and repair_design on an untimed placement took longer than the rest of the stage (more than 11 minutes before it was stopped). The checks judge constraints, macros, supplies, keep-outs, pins, layers and scan, none of which needs them. Slack is read from the full flow.

Run from empty stamps and results with 8 threads on 23 December 2026:

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - synthesis
     - 136 s
   * - floorplan
     - 65 s
   * - placement
     - 374 s
   * - checks and stamps
     - about 60 s
   * - total (``time make ci-place``)
     - 10 min 34 s

Every check passed, with the chain rules noted as not judged because the chains are not stitched yet. The cells filled 59.5 percent of the free area, below the full flow's 63.7 percent because no repair buffers or resized cells are in. A first CI run on the outline sized for four cancellers failed on ``utilization/free: 50.6 percent`` after ``NUM_CANCELLERS`` went to 3, and took 10 min 48 s.

After excise was sized for 55 percent of its free area (1,588.84 x 799.68 um), the CI run was repeated from empty stamps with 8 threads: synthesis 117 s, floorplan 59 s, placement 334 s, 9 min 19 s in all. Every check passed, and the cells filled 52.3 percent of the free area against the planned 55.
