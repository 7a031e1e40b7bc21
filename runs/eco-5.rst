eco-5: ECO round with hold-buffer trimming and whole reroute of rule nets, top trunk split for the decision port
==============================================================================================================

The partitions' routed databases of ``eco-4`` were kept, and only their ECO rounds were run again (detect 2,872 s on 6 threads, excise 4,418 s on 8). The top was rebuilt from synthesis on the new views (synthesis 13 s, floorplan 15 s, placement 104 s, tree 52 s, global route 98 s, detailed route 790 s, finish 48 s, ECO round 1,427 s, all on 8 threads). The changes against ``eco-4``:

* **Delay cells on near-critical paths.** excise-5 missed setup by 0.385 ns on ``dcs_data[32]`` into ``decision[32]`` through two ``dlygate4sd3_1`` (1.30 and 1.36 ns at ss), while sign-off read hold on that path at +0.639 ns at ff. The repair session now tries faster cells (``buf_2``, ``clkdlybuf4s15_1``, ``dlymetal6s2s_1``, ``dlygate4sd1_1``, ``dlygate4sd2_1``) for every delay cell on a path under 0.8 ns of setup slack, fastest first, and keeps the first that leaves hold at +0.15 ns at every corner and gains setup. On excise-5's extraction a trial took the worst setup from -0.335 to +0.026 ns with 20 of 30 such cells. In the round it changed 17 of 18 cells on excise, none on detect and 1 on the top.
* **Margins.** Slew aims at 65% of the limit (was 80%), since detect-5's scan-enable loads read 0.808 ns where the estimate had 0.6. Hold aims at +0.06 ns (was 0.03).
* **Feed nets.** A tree driver that the clock session moves among its sinks lengthens the net above it, which then carries one more buffer. With ``NBIS_ECO_SPLIT_FEED`` (excise and the top) that net is halved as well, one level up.
* **Nets with a non-default rule.** The round's router left twelve of the top's trunk nets open in ``eco-4``. Those nets are now taken up whole and routed from their guides, and ``scripts/spef_opens.py`` fails the finish stage and the round on an open net in their extraction. It found none at any level in this run (top: ``9779 nets, 0 open``).
* **Top trunk.** The decision port's registers lie in two groups 832 um apart. Each group now gets its own trunk branch, and the shorter branch got three inverter pairs so that the taps arrive within 0.1 ns at ss (5.491 and 5.430 ns with placement parasitics). A trial on eco-4's placement read the groups' registers at 6.41 and 5.95 ns against a mean of 6.64 ns. The tree builder had put every leaf buffer of the one tree at y 1,150 um before.
* **Top pins.** The host and test pins stand on the east edge above detect (y 1,103 to 2,062 um). In eco-4 the scan_out pins beside detect had their buffers 1,660 um away on detect's west side and read up to 2.07 ns of slew.

A clock-session step that would give late port registers a clock buffer of their own from the net above their leaf was tried on detect-5's extraction and dropped: it gained only 0.05 ns, because the nets above those leaves are late too, and the leaves near the mean lie 900 to 1,600 um away.

.. image:: eco-5.png

The top of ``eco-5`` after its round: delay lines in the northwest, ``excise`` north centre, ``detect`` southeast, the host and test pins on the east edge above detect.

Partitions
----------

.. list-table:: full sign-off runs of the rounds (detect 4 jobs, excise 4 jobs)
   :header-rows: 1

   * - check
     - detect-5 (eco-4)
     - detect-6 (eco-5)
     - excise-5 (eco-4)
     - excise-6 (eco-5)
   * - setup (ns)
     - +0.313
     - +0.252
     - -0.385 on 11 endpoints
     - +0.063
   * - hold (ns)
     - -0.003 at ff on 2 endpoints
     - +0.041
     - -0.013 at ff on 2 endpoints
     - -0.023 at ff on 5 endpoints (``cfg_wdata[0]`` into ``request_data[0]``), removal -0.016 in shift on 6
   * - slew over 0.75 ns at ss
     - 21 pins, 0.808 ns
     - none (worst 0.540 ns)
     - 41 pins, 1.091 ns
     - none (worst 0.519 ns)
   * - clocks
     - port-register skew 0.530 ns
     - port-register skew 0.523 ns (7 of 117 over 0.5)
     - pass
     - port-register skew 0.639 ns (37 of 188 over 0.5)
   * - DRC, LVS, antenna, equivalence, crossings, gate-level runs, drop, bench
     - pass
     - pass (drop 0.041%, 50.4 mW)
     - pass
     - pass (drop 0.044%, 43.1 mW)
   * - mutants
     - 27 of 30
     - 27 of 30, 17 of 20 in control
     - 27 of 30
     - 27 of 30, 16 of 20 in control

detect now misses only its port-register skew, by 23 ps, and its size. The seven late port registers (``reset_retimed_n``, ``sample_flag`` and others at 3.96 ns against a mean of 3.437) hang on leaves of one late branch of core_clk_regs.

excise meets setup and slew. The feed step halved refine_clk's second-level net as intended, but also core_clk_regs's two first-level nets, whose third-level drivers the clock session had moved, and the decision registers' branch is now later (``decision[37]`` at 4.082 ns against a mean of 3.443). Before repair the session's estimate read -0.857 ns on the reset recovery into ``decision[22]`` under the flow's constraints, against -0.043 ns in eco-4. The hold and removal misses are of 23 and 16 ps. The feed step should be held to the nets whose own sinks break the slew limit.

Top
---

The top was signed off in full on its round's database (``build/signoff/nbis-6``, 8 jobs), with the partitions' views written from detect-6's and excise-6's databases one corner a session.

.. code-block:: text

    PASS  routing      6 of 7 items passed    (the seventh: the pending row is stale)
    FAIL  lvs          12 of 13 items passed  (likewise)
    OPEN  clocks       33 of 36 items passed
            fail slew/func/tt_025C_1v80: 248.29 ps (at most 150), u_register_file/settings_update$_DFF_PN0_/CLK; 3 of 1838 pins over
    OPEN  electrical   25 of 28 items passed
            fail slew/func/ss_100C_1v60: 6 pins over; worst scan_out[0] 1.062 ns (at most 0.75), scan_out[1] 1.034 ns
    SIGNOFF FAIL nbis (not signed off)

.. list-table:: the top before and after
   :header-rows: 1

   * - check
     - nbis-5 (eco-4)
     - nbis-6 (eco-5)
   * - setup, hold (ns)
     - +0.365; -0.086 at tt on 2 endpoints
     - +0.767; +0.045
   * - open nets, routing and DRC errors
     - 12 open trunk nets, 3 shorts, 18 minimum-area errors
     - none
   * - clocks
     - 118 clock pins over 150 ps at tt (1,570 ps), port-register skew 1.460 ns
     - 3 clock pins over 150 ps at tt (248 ps), port-register skew passes
   * - slew over 0.75 ns at ss
     - 144 pins, worst 2.269 ns
     - 6 output pins, worst ``scan_out[0]`` at 1.062 ns
   * - gate-level runs
     - 8 of 12 tests fail from seed3
     - the same 8 fail from seed3
   * - equivalence, crossings, antenna, grid, drop, power, bench, coverage
     - pass (drop 0.25%, 133.1 mW)
     - pass (drop 0.22%, 133.6 mW)
   * - mutants
     - 22 of 30
     - 22 of 30

The three slow clock pins hang on the top's own tree, whose first-level drivers the round's clock session moved among their sinks. The scan_out pins now stand above detect, and their slew fell from up to 2.07 ns to 1.06 ns, but six still break the limit.

The gate-level miss from seed3 was traced in a rebuild of the bench with a monitor on detect's reset and engine clock. In that start the top's reset synchronizer begins at 0, so detect's ``rst_n`` never falls, and ``u_engine_gate`` is enabled only by ``engine_start`` or ``engine_run``, both starting at 0, so the engine clock gives no edge while reset is held. The two-state simulation of detect's RTL then keeps the engine's random start (``u_average.write_enable`` at 1, ``jammer_count`` at 15), and the first access to the spectrum table at 79.33 us meets the stuck write enable. A level-sensitive clear would have cleared those flops in silicon. With the gate also enabled during reset (``!rst_n``), all eight tests passed from seed3 in that rebuild. The change is in the RTL of detect, and excise's refine and canceller gates have the same form, so it waits for the partitions' next rebuild from synthesis.

Own scripts
-----------

On the final netlists and databases of eco-5:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - flat timing (``make flat-timing``)
     - setup +0.064 ns at ss in func and capture, +5.063 ns in shift; hold -0.161 ns at ss on 3 endpoints and -0.254 ns at ff on 26 (``out_ready`` into ``u_predictor/u_stream_output``), -0.224 ns at ff in shift on 12
   * - clock report (``make clock-report``)
     - core_clk 5.055 to 7.034 ns over 7,548 sinks and 14 SRAM clock pins, skew 1.979 ns (targets 3.8 and 0.6 ns); adc_clk 2.376 to 2.457 ns, reg_clk 1.399 to 1.431 ns
   * - design figures (``make design-figures``)
     - 140,552 placed cells without taps, fill and decap; utilization 45.3%; die 2,875.92 x 2,061.76 um (1.395)
   * - scan shift (``make scan-sim``)
     - pass, 16 chains; 1,824, 2,735 and 3,414 flops on the chains of the top, detect and excise
   * - four-state run (``make xprop-sim``)
     - pass, 143 output transfers with no unknown data
   * - OCC run (``make occ-sim``)
     - pass on the RTL and on the top's synthesized netlist of eco-5 (its default), N from 0 to 4

The flat hold misses on ``out_ready`` show what the partitions' views and the top's port budgets hide: the input counts from the mean clock arrival (5.479 ns at ss), and ``u_stream_output``'s registers are clocked 1.2 ns later.

Left open
---------

* ``flow/scripts/pin_sides.tcl`` still holds the top's former pin sides, which the top no longer reads (it reads ``pin_sides_top.tcl``). The file is among the partitions' placement inputs, so the branch goes at their next rebuild.
* The feed step should be held to nets whose own sinks break the slew limit, which would keep excise's core_clk_regs tree as in eco-4.
* detect's seven late port registers, excise's decision registers and the top's three slow clock pins need the tree builder's balance mended, not the ECO.
* The RTL change for the gate-level miss, in detect and excise, needs both partitions rebuilt from synthesis.

CI passed on a clean clone with an empty HOME on commit ``c11aea9``, which holds every flow change of this run (18 minutes, exit 0).
