bench-mutants-detect: detect's survivors answered in the spectrum run
=======================================================================

The sign-off run of detect-3 caught 23 of the 30 mutants drawn over all modules of ``detect``, against a bar of 26, and 17 of 20 in control logic. Seven survived in the draw over all modules. Four of them sit in the marking and averaging stages, where the bench compared the published list to the bit but no frame it sent could show the change. The other three change nothing that the top's ports show, as far as the RTL was read.

Causes
------

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no run saw it
   * - 1
     - ``high_threshold[8]`` of the marker inverted at the flop
     - The register reloads its own output while it holds, so an inverted output bit flips back after one hold cycle. Pairs of bins arrive every second cycle, so a bin of the high half is decided one hold after its threshold was loaded and sees the right value. Only bin 129, which is decided after bin 128 and the first junction cycle, reads its threshold two holds later, and no frame had a threshold near the average of bin 129.
   * - 7
     - ``valid3`` of the averaging stage never reset
     - The stage runs on the gated engine clock, which stops in reset, so the flop keeps a 1 through a reset in the pass. At the first edge of the next frame the stale average is written and reaches the marker, which decides the neighbour bin from its own frozen state and lists it if it was a peak. The existing reset in the split of the spectrum run stopped where that neighbour was no peak.
   * - 8
     - ``high_hold[28]`` of the power stage stuck at 0
     - The square of a high-half bin before the exponent is restored stayed below 2^28 in every frame of the bench, since block floating point keeps the words under the guard level.
   * - 23
     - bit 5 of ``left`` inverted in the junction cycle of bin 128
     - Bin 128 is compared with bin 127 only in that cycle, and no frame had the two within 32 codes.

Changes to the testbench
------------------------

All changes are in the ``spectrum`` run of ``tb/nbis_tb.sv``. A new function forms a frame of the bench's carriers as the sample generator does and runs it through the exact model, so that a run can choose its levels before the frame is sent. The split and square part of the exact model moved into a function of its own, which the model and the new function share.

.. list-table::
   :header-rows: 1

   * - check
     - aimed at
   * - after the frame with the thresholds and band at their limits, detection is stopped and all 256 ``SPECTRUM_DATA`` words are read back and compared to the exact model (averaged power and threshold)
     - every averaged power, where only bins 40 to 90 were read before
   * - a carrier at bin 129 at the level where its square lies between 2^28 and 2^29, with a threshold 256 codes below the average when bit 8 of the average is set and one code below otherwise; the model must list bin 129 first
     - mutants 1 and 8
   * - bins 127 and 128 at two pairs of levels that put bin 128 level with bin 127 and one code below it, with the same code of bin 127 in both frames, so that every bit of that code decides one of the two lists
     - mutant 23
   * - a comb of 97 carriers on the even bins 12 to 204, neighbours in opposite phase at the frame start, so that every even bin is a peak above its threshold (checked in the model before the frame). A core reset falls 1,150, 1,201, 1,252 or 1,303 cycles after the frame, and then only a carrier above the band (bin 240.37) is sent, whose list must be empty
     - mutant 7, and ``valid1`` of the power stage in the top's draw

Two first tries failed on the way. A silent input after the core reset left the output unable to find its place again, and the unchanged RTL then failed with ``samples of edges 126049 to 126053 lost``. The carrier above the band replaces it. The comb frame was at first not the first frame after ``ENABLE`` rose, so its averages were a quarter of its powers and stayed under the thresholds, and the never-reset flop wrote a value that listed nothing. The comb now starts from ``ENABLE`` low.

Results
-------

``signoff run signoff/detect.toml --only lock,design,bench,mutants -j 2 --out build/bench/detect-mut1``, with the default draw, which is the draw of detect-3::

    PASS  bench        15 of 15 items passed, 365 s
    FAIL  mutants      2 of 3 items passed, 825 s
            fail pending/*: nothing fails under the pending row detect:mutants: remove the row

    all      90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 1 set aside)
    control  85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

The only failing item is the pending row ``detect:mutants``, which now has nothing under it and is to be removed from ``signoff/pending``. The twelve runs of the bench took 12.9 s together in that run (``spectrum`` 3.8 s, ``closedloop`` 2.2 s).

.. list-table::
   :header-rows: 1

   * - draw
     - before (sign-off of detect-3)
     - after (``build/bench/detect-mut1``)
     - bar
   * - all modules
     - 23 of 30
     - 27 of 30
     - 26
   * - control logic
     - 17 of 20
     - 17 of 20
     - 14

.. list-table::
   :header-rows: 1

   * - mutant
     - failing run and line
   * - 1
     - ``spectrum``: carrier at bin 129, level 1447.6, threshold 0x86fe: JAMMER_COUNT 0, the exact model lists 1
   * - 7
     - ``spectrum``: carrier above the band after a core reset 1252 cycles into a comb frame: JAMMER_COUNT 1, the exact model lists 0
   * - 8
     - ``spectrum``: carrier at bin 129, level 1447.6, threshold 0x86fe: JAMMER_COUNT 0, the exact model lists 1
   * - 23
     - ``spectrum``: bin 128 level with bin 127 at code 0x80dc: JAMMER_COUNT 0, the exact model lists 1

Of the four resets in the comb, those at 1,252 and 1,303 cycles catch mutant 7. At 1,150 and 1,201 cycles the stage held bins 242 and 217, as a local build with probes on the averaging stage showed, and their neighbours lie above the band and are never listed.

Survivors that stay
-------------------

None of these was proved by the tool, so all stay survivors.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no test sees it
   * - 10
     - ``magnitude_im[2]`` stuck at 0 in the imaginary bound of the bank 0 guard
     - The bound drops by 4 only where bit 2 of that magnitude is set, and the scale decision changes only if that word alone decides its stage with a bound from 16,384 to 16,387. The guard sweep of the spectrum run brings the largest bound of each stage to either side of 16,384 within one step of the integer input, but the deciding word of none of its frames has this form. A frame built for it is possible with the new frame function and was not made.
   * - 11
     - ``u_reset_bypass.select`` inverted
     - In functional mode the partition then takes the top's synchronized reset directly and leaves reset at the same edge as the top's core logic, one edge early. At that edge every detect input with a reset (``smp_valid``, ``cfg_req``) comes from a top register that the same reset has cleared, so every detect register loads its reset value again, as far as the RTL was read. In test mode the partition leaves reset one edge late, by the same argument. The difference is therefore not seen at the ports of ``nbis``. A check in test mode would also run the final netlist with scan chains in place, which the bench does not do.
   * - 30
     - ``list_power[8]`` stuck at 0
     - ``list_power`` drives only ``jam_power``, which ``excise`` does not use. ``JAMMER0`` to ``JAMMER7`` are read from the published list, not from this register.
   * - 91 (control)
     - ``tag2[25]`` stuck at 1 in ``tag2.valid && tag2.split`` of the butterfly hold
     - not analysed, since the control draw meets its bar
   * - 94 (control)
     - the window address compare inverted in ``table_free``
     - A window access then waits while the collector reads another word and proceeds while it reads the same one. Both outcomes are allowed, because a window access during a frame may use the old or the new coefficients and may wait. With the collector idle the access proceeds at once as before.
   * - 103 (control)
     - ``table_free`` stuck at 0 for ``answer_data``
     - ``answer_data`` is then not cleared on the acknowledge of a table write. The register port shows read data only after a read, so the value is never seen.

Not checked
-----------

The local mutant runs that led to these checks used builds of the bench with the mutated netlists of detect-3 and of the top's last draw, outside the repository. Coverage of detect with the changed bench stays at 99.349 % of lines and 99.022 % of branches (``signoff run signoff/detect.toml --only lock,design,coverage -j 4 --out build/bench/detect-cov1``), as in detect-3. The gate-level runs and excise's draw were not run with the changed bench.
