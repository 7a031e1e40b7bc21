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
     - the project's flat timing run after each clock tree, at ss (insertion delay and skew over all levels and macro clock pins, to be added as ``make flat-timing``, which is not yet in the repository), and the ``clocks`` check of each level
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
     - the OCC simulation with every N from 0 to 4 on both OCCs, switching between shift and capture, which counts pulses and measures every phase against 45% of its period (to be added as ``make occ-sim``, which is not yet in the repository)
   * - DR10
     - ``adc_rst_n`` alone clears ``wr_gray`` from 01111 while the read pointer is 7, and the core side can see 15 in passing and then 0 with the read pointer at 15, a fill of 17 in a 16-entry FIFO.
     - serious
     - Each reset is also synchronized into the other domain of every crossing it shares, listed as a reset crossing and counted in the minimum lengths, and the FIFO is emptied on both sides.
     - bench run ``test=resets`` (each reset alone in mid-traffic, all three together, and each reset in each cycle of a register transfer) and the ``crossings`` check. The run applies 160, 106.7 and 160 ns to ``core_rst_n``, ``adc_rst_n`` and ``reg_rst_n``, longer than the minimum lengths of 96.0, 66.7 and 60.0 ns.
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
