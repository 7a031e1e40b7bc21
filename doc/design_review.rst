Design review
=============

Before design work the architecture was reviewed by working concrete cases through it: area and pins against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. Every finding below was shown by a failing case, and the fix is in this specification and Interface. A second review of the architecture after the first fixes gave DR14 to DR17. A later change to the architecture gets the same review and its rows are added here.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - A Hann-windowed carrier 40 dB over threshold at bin position 49.15 marks bins 47 to 51, four cancellers take bins 49, 50, 48 and 51, and a second carrier 20 dB lower gets none.
     - serious
     - Only local maxima of the averaged power are listed, and a bin within two bins of a held carrier counts as assigned.
     - bench run ``test=allocation``, which checks that exactly two cancellers are assigned, one to each carrier
   * - DR2
     - A canceller with a 0.01 weight error on a carrier at tone position 294.91 gets corrections whose angle turns 31.7 degrees a symbol, so after about six symbols the correction doubles the error.
     - serious
     - ``SYMBOL_PERIOD`` and ``WINDOW_START`` are registers, each canceller records its NCO phase at the window start, and the refinement turns its sum by the conjugate of that phase within the 16-cycle bound.
     - bench run ``test=closedloop`` (nine symbols with an off-tone carrier, residual power falling from symbol to symbol) and the ``bench_refine_cycles`` goal of ``signoff run signoff/nbis.toml``
   * - DR3
     - With operands banked by address bit 0, stage 1 reads words 0 and 128 from one macro port, seven of eight stages conflict in every butterfly, and the FFT takes about 2,270 cycles against 1,600.
     - serious
     - The bank is the XOR of all eight address bits. The split reads each pair over two cycles, one word a cycle, so the 42 pairs of 127 that share a bank cost nothing extra.
     - the assertions ``butterfly_banks_differ`` in the detect sequencer and ``operand0_port0_single``, ``operand1_port0_single`` in ``detect``, active in every bench run, and the ``bench_fft_cycles`` goal
   * - DR4
     - A carrier at 1.81 MHz peaks in bin 12, outside the default band 13 to 204, and its canceller starts 94 kHz away.
     - minor
     - ``BAND_START`` and ``BAND_END`` reset to 12 and 205.
     - bench run ``test=workload``, with carriers at 1.81 and 29.98 MHz that must be listed and held
   * - DR5
     - At ss the OCC's mux and gate take about 0.95 ns and a ``clkbuf_16`` repeater about 0.65 ns/mm, so a register file at the east edge 3.5 mm from the OCC comes to about 4.0 ns against 3.8 ns.
     - serious
     - OCC budget 1.0 ns, a trunk of ``clkinv_16`` repeaters at about 0.46 ns/mm, the core-side register file between the partitions, and the farthest sink at 3.97 mm and about 3.6 ns in the core of the target (Specification, Clock plan). The core from the first synthesis brings it to 4.32 mm and 3.8 ns, with no margin left.
     - the project's flat clock report at ss (insertion delay and skew over all levels and macro clock pins, ``make clock-report``) and flat timing (``make flat-timing``), both part of ``make signoff`` on the final databases, and the ``clocks`` check of each level
   * - DR6
     - Operand bank 0 uses ``din0`` on its bottom edge and ``dout1`` on its top with logic only to its north and east, so one 32-bit bus runs 500 to 650 um round the macro (75 to 140 fF against 27.6 fF on ``dout``), and the delay lines stand 17 um from ``excise``.
     - serious
     - A 40 um channel along every pin edge that does not face its logic, counted in the outlines, macros 60 um from partition edges, and ``excise`` 60 um east of the delay-line column (Specification, Floorplan).
     - ``make excise-check`` in CI and ``make detect-check`` and ``make nbis-check`` (macro edges and spacing of 60 um, halos, orientation), and the global-route congestion report of each level
   * - DR7
     - The SRAM supply rings are on met3 and met4 and are reached only from met5, so partitions whose top supply layer is met4 leave five macros unconnected, failing placement in CI and the grid, IR and LVS checks.
     - serious
     - Each partition has met5 straps on the top's pitch and offset, strapped to its SRAM rings, as its supply pins, and its limits allow met5 for supply.
     - placement of ``excise`` in CI (``make ci``, where an unconnected supply fails), and the ``grid`` and ``ir`` checks of ``signoff run signoff/detect.toml`` and ``signoff run signoff/excise.toml``
   * - DR8
     - The refinement's eight multipliers and per-canceller accumulators add about 9,000 cells, so ``excise`` comes to about 27,000 at four cancellers and the design to about 43,000 against 38,000.
     - minor
     - ``excise`` is estimated at 11,000 plus 4,000 a canceller, and the first synthesis sets ``NUM_CANCELLERS``.
     - the ``size`` check of each level and the cell count of the first synthesis in the run table
   * - DR9
     - With N from 1 to 4 and no zero, a pattern for ``core_clk`` alone still fires the adc OCC, so FIFO words cross in an order that varies from die to die.
     - serious
     - N runs from 0 to 4 on a 3-bit register, 0 meaning no pulse, and each pattern enables one fast clock.
     - the OCC simulation with every N from 0 to 4 on both OCCs, switching between shift and capture, which counts pulses and measures every phase against 45% of its period (``make occ-sim``, part of ``make signoff``)
   * - DR10
     - ``adc_rst_n`` alone clears ``wr_gray`` from 01111 while the read pointer is 7, and the core side can see 15 in passing and then 0 with the read pointer at 15, a fill of 17 in a 16-entry FIFO.
     - serious
     - Each reset is also synchronized into the other domain of every crossing it shares, listed as a reset crossing and counted in the minimum lengths, and the FIFO is emptied on both sides.
     - bench run ``test=resets`` (each reset alone in mid-traffic, all three together, and each reset in each cycle of a register transfer) and the ``crossings`` check. The run applies the minimum lengths of 8, 5 and 3 cycles of each pin's own clock (96.0, 66.7 and 60.0 ns) to ``core_rst_n``, ``adc_rst_n`` and ``reg_rst_n``, and also resets of 300 to 500 ns.
   * - DR11
     - In shift, core flops see ``scan_clk`` about 4.6 ns late and reg-domain flops under 1 ns, so the scan ports of the reg, adc and clock-control chains sit 1.6 to 3.7 ns from the mean against 1.2 ns allowed.
     - serious
     - Generated clocks of ``scan_clk`` at each OCC output and at the ``reg_clk`` mux, and each chain's scan ports timed against its own tree's clock.
     - the ``clocks`` and ``slack`` checks of ``signoff run signoff/nbis.toml`` in shift mode at both corners
   * - DR12
     - A canceller moved from bin 57 to bin 120 within a symbol gets the sum built for its old carrier, and a weight load and a correction in one cycle lose one of them.
     - serious
     - A canceller ignores every correction whose window started before it was assigned or moved (DR14), a correction still in flight when a load arrives is dropped, and the allocator's load wins over a correction in the same cycle.
     - bench run ``test=move``, which moves a canceller while decisions stream and forces the collision cycle
   * - DR13
     - The clock-control chain has no clock in func and capture, and the OCC's own flops have none in shift, so ``check_setup`` reports unclocked registers.
     - minor
     - Every mode's constraints define every clock that reaches a register or hold its pin constant with a written reason, and every port has a shift budget of 40% of its clock's period.
     - ``signoff run --early`` in CI on every level, in every mode
   * - DR14
     - With ``DECISION_DELAY`` of 1 or more, the phase recorded at a window start is overwritten by the next window before the decisions of its symbol arrive, so the correction is turned by the wrong phase.
     - serious
     - Each canceller keeps its last four recorded phases and the refinement takes the one ``DECISION_DELAY`` symbols back. A canceller assigned after that window started ignores the correction.
     - bench run ``test=closedloop`` (decisions arriving in the next window with ``DECISION_DELAY`` 1, and two windows later with ``DECISION_DELAY`` 2) and ``test=move`` (corrections ignored for a canceller assigned after the referenced window)
   * - DR15
     - A reset from another domain cleared the flops of a crossing asynchronously while their own clock ran, so a flop feeding running logic could change at any point of that clock's cycle.
     - serious
     - Both assertion and release of a foreign reset pass a synchronizer, and the result is applied as a synchronous clear to the crossing logic. Held address and data registers have no reset.
     - the ``crossings`` check (reset scheme) and bench run ``test=resets``
   * - DR16
     - Registering ``out_ready`` before it acts either halves the output rate or lets ``out_valid`` fall or ``out_data`` change without a transfer.
     - serious
     - ``out_ready`` acts on the output registers in the same cycle, with 12.0 - 6.6 - 0.36 = 5.04 ns left after the external delay and uncertainty.
     - bench runs ``test=backpressure`` (stalls inside and past the slack, valid/ready rules) and ``test=fullrate`` (the ``bench_samples_per_cycle`` goal), and the ``slack`` check on the ``out_*`` budget
   * - DR17
     - A reset of one domain left the impulse detector's copy of ``IMPULSE_THRESHOLD`` and ``IMPULSE_GUARD`` different from the registers, so samples were flagged by stale settings.
     - serious
     - Both sides of the settings handshake are reset by either reset, the core side sends every setting again after release, and the ADC front end writes nothing into the FIFO until they have arrived.
     - bench run ``test=resets``, which checks that the impulse detector keeps the programmed threshold and guard across a reset of its own domain

Clock plan of the rebuilt design
--------------------------------

The clock plan that followed the first full pass (Specification, Clock plan) was reviewed in the same way, against the requirements and the run records, and through the scripts that build it: the leaf drivers placed before the tree, the balance of leaves and SRAM clock pins after it, the partitions' latency files, the trunk's balance on the levels' midpoints and the ECO round's clock session. DR18 to DR20 came from the review of the architecture's clock amendment and are restated with the fix as built. DR21 to DR24 came from this review. Figures are at ss (100 C, 1.60 V) unless ff is named, from the run records given, from the kit's Liberty, and from timing read on two trial databases of the clock-tree stage on the eco-5 placement: excise J of run record clock-tree-trial, and a trial of the top with the present trunk and leaf scripts (build variant trialT), which has no run record yet.

Some cases were worked without finding a fault. The gate copies share the gate's enable and test enable, so the function and the scan path are those of the one gate. With the refinement gate's enable buffered to its 148 copies (``repair_design`` in a read-only session on trial J), the worst clock-gating setup is +4.31 ns, since a copy's clock pin now lies one cell ahead of its registers instead of near the root, and the worst gating hold before that repair is +6.57 ns. In trial J every register's arrival at ff is 0.384 to 0.400 of its arrival at ss, and 0.387 to 0.400 in the top trial, so a balance made at ss holds at ff to within about 0.1 ns while the spread itself shrinks to about 0.1 ns. With the midpoints within 0.1 ns, two levels whose spreads differ still skew by at most 0.1 + (0.25 + 0.25) / 2 = 0.35 ns. The top's clock-tree stage hashes both partitions' latency files and stops when one is missing, and they come from the same database, extraction and constraints as the views. ``adc_clk`` (2.44 to 2.53 ns) and ``reg_clk`` (1.43 to 1.45 ns) in the top trial stay inside their limits. The budget's sums in the Specification, Clock plan are right for the parts it lists (0.80 + 1.48 + 2.85 to 3.05 = 5.1 to 5.3 ns, and 1.10 + 1.28 to 1.36 = 2.38 to 2.46 ns).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - DR18
     - In the first full pass the ``adc_clk`` tree read 2.38 ns from the pin for 354 sinks within 400 um of its OCC. ``excise`` cannot move toward the OCC, so from a west-edge pin its trunk branch stays about 1,700 um (0.78 ns) and its east sinks lie about 1,985 um from the pin, at least 0.65 ns more than the ``adc_clk`` tree spans. That is 2.38 + 0.65 + 0.78 = 3.81 ns against 3.8 ns before the larger sink count and the gate stage.
     - serious
     - The budget is derived from measured parts and a one-tree trial on ``excise``'s placement (run record clock-tree-trial). The partitions' clock pins stand at the middle of the edges that face the channel between them, every register group of at most 16 clock pins within 150 um has its own leaf driver, and the leaves are balanced. The figure that this reaches (5.1 to 5.3 ns against 3.8 ns) and what limits it are recorded in the Specification, Clock plan.
     - flat clock report of eco-7: ``core_clk`` 5.167 to 5.939 ns, missed as the Specification, Clock plan derives; ``excise``'s latency from its pin 2.448 to 2.713 ns on its final extraction (run record eco-7)
   * - DR19
     - ``detect``'s registers at 3.40 to 3.45 ns with SRAM and port-register outliers at 3.65 ns (mean about 3.43 ns) and ``excise``'s at 3.20 to 3.25 ns with outliers at 3.00 ns (mean about 3.23 ns) meet a balance of the means to 0.20 ns, yet give 0.65 ns of flat skew against 0.6 ns.
     - moderate
     - The levels are balanced on the midpoint of their earliest and latest arrivals to within 0.1 ns, and each level's own spread, the top's trees and SRAM clock pins included, stays within 0.25 ns. Leaves and SRAM clock pins are delayed to within 0.05 ns of their level's latest, and the trunk delays each level's branch from the partitions' latency files and the top's own arrivals.
     - flat clock report of eco-9: 0.469 ns, met (eco-8: 0.533 ns). In eco-7 the midpoints agreed within 0.07 ns at the top's tree stage on placement parasitics, but the routed extraction moved the levels apart (0.772 ns); the ECO trim now plans on the clock report's extraction (run records eco-7, eco-8, eco-9)
   * - DR20
     - In ``test_mode`` the reset synchronizers are bypassed. A capture pattern with N = 2 that holds ``core_rst_n`` low for 1 us would pass about 83 ``core_clk`` pulses through an OCC fast gate that opened in reset, so flops without reset capture 83 times where ATPG expects 2, and a reset still low when ``scan_en`` falls can leave a phase under 45% of the period.
     - moderate
     - Only the functional gates open while their domain's reset is asserted (``detect``'s engine gate, ``excise``'s refinement and canceller gates, the register file's configuration gate, the predictor's interpolator gate; the register file's request and answer gates clock data registers without a reset and keep their enables). The OCC gates' enables have no reset term, the ``reg_clk`` test mux is unchanged, and the leaf and balance scripts leave every instance under ``u_occ_*`` alone.
     - the OCC gate-level simulation with a capture under each reset asserted, on eco-5's routed top at ss and ff (run record occ-gate-sim: 40 reset cases a corner, each exactly N); to be repeated on the rebuilt top
   * - DR21
     - In the top trial 15 of the 16 fourth-level nets of the top's tree arrive at about 4.4 to 4.7 ns before the trunk's delays, and ``clkbuf_4_3_0_clock_trunk_top_6_out`` at 4.9 ns with 0.81 ns of slew, over the 0.75 ns limit, so its leaf buffers take 0.64 ns instead of about 0.3 ns. Its 14 leaves were the only ones left without balance cells. The other 160 were given 643 cells to reach them and the top's registers ended at 5.55 to 5.79 ns (midpoint 5.67 ns). The trunk balance can only add delay, so both partitions must then follow, about 0.45 ns above the middle of the budget's 5.1 to 5.3 ns, and every path between levels carries the derate on that much more clock.
     - moderate
     - Proposed: before the leaves are balanced, a tree net over the slew limit is repaired or the stage fails. Built: at the top, a tree net whose loads see more than 0.45 ns at ss is split, a copy of its driver taking the farther half of its loads, and the leaves are then balanced again from the start (``flow/scripts/clock_split_top.tcl``). In the second top trial three nets were split. The partitions' trials showed no such net, and their leaves drive at most 16 registers each through a ``clkbuf_16``.
     - the top's clock-tree stage of eco-7, where leaf buffers under every tap and a median split at 0.25 ns in up to three rounds replaced this split, and sign-off of the top in eco-7, which passes clock-pin slew at tt (15 pins over in eco-6)
   * - DR22
     - The trunk adds one ``clkbuf_16`` to a late branch each round, about 0.19 to 0.22 ns in the top trial, against a tolerance of 0.1 ns. Two levels 0.106 ns apart then trade places every round (0.106 ns one way, then 0.21 - 0.106 = 0.104 ns the other), and every level gains one step every two rounds until the rounds run out. The script now stops at half a step, so the midpoints can end up to about 0.11 ns apart (0.104 ns in the top trial), and after its 20 rounds it ends without an error whatever the midpoints are.
     - minor
     - Proposed: finer steps, and a failing stage when the midpoints end more than 0.1 ns apart. Built: whole buffers toward the latest midpoint at the start, never past it by more than half a buffer, then a fine step that changes one of the late branch's drive-16 cells to drive 8 per round. The last top trial ended with the midpoints at 6.184, 6.234 and 6.214 ns. The stage does not fail on a wider result; the flat clock report judges the skew.
     - the top's clock-tree stage of eco-7, which balances each of the top's branches as a level of its own and takes back a swap that widens the range (midpoints within 0.07 ns); the flat clock report of eco-7 still misses skew
   * - DR23
     - Every level runs the ECO round's clock session (``NBIS_ECO_CLOCK`` 1), and ``excise`` and the top also halve feed nets (``NBIS_ECO_SPLIT_FEED`` 1). In ``eco-5`` that step made ``excise``'s decision registers' branch 0.64 ns late against the mean (run record eco-5), two and a half times the 0.25 ns that a level may spread. A partition's latency file is written after its round, so the trunk sees the new figures, but nothing restores the level's own spread. At the top the round runs after the trunk balance, so the top's midpoint moves against the partitions' and nothing measures it before sign-off.
     - moderate
     - Built: every level leaves its trees as routed in the ECO round (``NBIS_ECO_CLOCK`` 0), so the round mends the last violations only.
     - to be covered by the flat clock report on the ECO databases of all three levels
   * - DR24
     - The trunk balance adds a partition's latency, taken on its extraction with an ideal edge at the clock pin, to the top's own arrivals on placement parasitics. On ``excise``'s eco-5 database the extraction moves register clock arrivals by -0.16 to +0.17 ns against the placement estimate (median -0.08 ns, 2.3%), and in the top trial the trunk drives the partition pins with 0.12 ns of slew, which adds about 0.05 ns to the first ``clkbuf_16`` against an ideal edge. If the top's 4.3 ns after the root moves as ``excise``'s tree did, both errors make the top early by about 0.1 ns after routing, the whole tolerance of the midpoints.
     - minor
     - Built in eco-7: the top's ECO round reads its arrivals on the routed extraction and delays every target more than 0.4 ns early (``flow/scripts/eco_skew.tcl``). In eco-7 it planned on the flow's nominal-RC extraction, which read ``detect`` 0.27 ns earlier than the clock report's max-RC extraction. Since eco-8 it plans on a max-RC extraction of the routed top, with each partition's latency on its own max-RC extraction at the transition that the trunk gives its pin.
     - flat clock report of eco-9: 0.469 ns, met (eco-8: 0.533 ns); the plan read 5.167 to 5.919 ns on eco-7's final top, where the clock report read 5.167 to 5.939 ns (run records eco-8, eco-9)
