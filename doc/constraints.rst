Constraints
===========

Every level is timed in three modes, each with its own SDC under ``constraints/LEVEL/``: functional (``func.sdc``), scan shift (``shift.sdc``) and at-speed capture (``capture.sdc``). A fourth file, ``flow.sdc``, is the one that the physical flow reads. The sign-off configurations ``signoff/nbis.toml``, ``signoff/detect.toml`` and ``signoff/excise.toml`` name the three mode files, and the specification's limits (``signoff/LEVEL.limits.toml``) hold every figure below to its bound. All figures hold at ss, 1.60 V, 100 C and are checked again for hold at ff, -40 C, 1.95 V.

Clocks
------

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks defined
     - held constant
   * - func
     - 0
     - 0
     - ``core_clk`` 12.0 ns, ``adc_clk`` 13.333 ns, ``reg_clk`` 20.0 ns, at their pins
     - ``scan_clk`` low
   * - shift
     - 1
     - 1 at every scan flop, functional clock gate and partition; timed at the top's pin
     - ``scan_clk`` 40.0 ns at its pin, and the generated clocks ``scan_clk_core``, ``scan_clk_adc`` and ``scan_clk_reg``
     - ``core_clk``, ``adc_clk`` and (at the top) ``reg_clk`` low
   * - capture
     - 1
     - 0
     - ``core_clk``, ``adc_clk`` and ``reg_clk`` as in func
     - ``scan_clk`` low

The functional clocks are mutually asynchronous. No clock groups are declared. Every path between two of them is either one of the crossings listed below, with its own bound, or a fault that timing shows as a violation.

In func and capture ``core_clk`` and ``adc_clk`` pass their OCC (fast clock gate, then the output mux with select low) and keep their names, so no generated clock is needed. The OCC counters are clocked by the fast clock pin directly and belong to the same clock. ``reg_clk`` passes the ``u_reg_clock_mux`` test mux on its ``A0`` input.

In shift the output of each OCC mux and of the ``reg_clk`` mux carries ``scan_clk`` into a tree of its own. The trees differ by about 3 ns (see Specification, Clock plan), so each gets a generated clock of divide ratio 1, and the scan ports of each chain are timed against the clock of the tree they belong to.

Shift also times the switch between shift and capture at the top. ``scan_en`` is held at 1 by case analysis on the scan-enable pins of the scan flops, the functional clock gates and the partitions, as the chains' shift cycles need, and its pin stays free, so that its moves reach the clock-control logic as timed data: the OCCs' scan gates and control chains and the select (``test_mode & scan_en``) of each clock mux. Its input delay counts from the fall of ``scan_clk`` at its pin, 0.0 to 16.0 ns, because the OCC description (Timing of the test controls) lets ``scan_en`` change only while ``scan_clk`` is low and no earlier than that fall. A data check at each clock mux (``set_data_check`` from the mux's ``scan_clk`` input ``A1`` to its select ``S``) then asks that the select moves at least 0.1 ns after ``scan_clk`` has fallen at the mux (hold) and settles before ``scan_clk`` rises there again (setup), in both directions of the switch, at every corner. ``test_mode`` changes only while ``scan_en`` is low, so the select never follows it. ``reg_clk`` is held low in shift, as the tester does, so that the ``reg_clk`` mux carries ``scan_clk`` alone.

The specification's limits count every shift port's budget from the mean arrival of ``scan_clk`` at its registers, and the control chains' registers lie about 4.2 ns after the ``scan_clk`` pin at ss. Counted that way a budget of 16 ns would let ``scan_en`` move 0.2 ns after the next rise of ``scan_clk`` at its pin, which the OCC description forbids, and no select delay meets both sides of the check then. The shift SDC therefore keeps the description's pin timing, and sign-off's ``sdc`` check reports the port as an open item (``signoff/pending``).

.. list-table::
   :header-rows: 1

   * - generated clock
     - pin
     - registers
   * - ``scan_clk_core``
     - ``u_occ_core/u_output_mux/u_cell/X``
     - core domain, ``detect``, ``excise``, chains 0 to 12
   * - ``scan_clk_adc``
     - ``u_occ_adc/u_output_mux/u_cell/X``
     - adc domain, chain 13
   * - ``scan_clk_reg``
     - ``u_reg_clock_mux/u_cell/X``
     - reg domain, chain 14
   * - (``scan_clk`` itself)
     - ``scan_clk`` pin
     - clock-control chain 15 in both OCCs

The partitions see only their ``core_clk`` pin. It carries ``core_clk`` in func and capture and ``scan_clk`` in shift, so the partition's shift SDC defines a clock named ``scan_clk`` of 40 ns on that pin.

Margins
-------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - setup uncertainty
     - 3% of the period: 0.36 ns (``core_clk``), 0.4 ns (``adc_clk``), 0.6 ns (``reg_clk``), 1.2 ns (``scan_clk`` and its generated clocks)
   * - hold uncertainty
     - 0.05 ns on every clock
   * - derates
     - 0.95 early and 1.05 late on every cell and net delay
   * - SRAM derates
     - 0.90 early and 1.10 late on the cell delays of ``sky130_sram_1kbyte_1rw1r_32x256_8`` and ``sky130_sram_2kbyte_1rw1r_32x512_8``, which have a typical view only
   * - maximum transition
     - 0.75 ns on the whole design
   * - input driver
     - ``sky130_fd_sc_hd__buf_4`` on every input, clocks included
   * - output load
     - 20 fF on every output

The SRAM views limit ``addr0``, ``addr1`` and ``wmask0`` to 0.04 ns of transition, which no kit cell can drive at any load. These pins are listed as ``[[timing.macro_pin]]`` in each configuration and held to the design's 0.75 ns instead, close to the 0.5 ns that the views give the other SRAM inputs. The setup and hold tables of those pins are flat over their whole index, so a slower edge changes no check.

Port budgets of ``nbis``
------------------------

External delays count from the mean clock arrival at the port registers (``at_mean_arrival`` from the sign-off command's SDC procedures), except ``adc_data``, which counts from the ``adc_clk`` pin. Every minimum delay is 0.0 ns except ``adc_data``.

.. list-table::
   :header-rows: 1

   * - ports
     - clock (func, capture)
     - func and capture
     - clock (shift)
     - shift
   * - ``adc_data``
     - ``adc_clk`` at the pin
     - valid 2.0 to 5.5 ns
     - ``scan_clk_adc``
     - 16.0 ns
   * - ``dec_data``, ``dec_valid`` in, ``dec_ready`` out
     - ``core_clk``
     - 4.8 ns
     - ``scan_clk_core``
     - 16.0 ns
   * - ``out_ready`` in, ``out_data``, ``out_valid`` out
     - ``core_clk``
     - 6.6 ns
     - ``scan_clk_core``
     - 16.0 ns
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata`` in, ``reg_ack``, ``reg_rdata`` out
     - ``reg_clk``
     - 8.0 ns
     - ``scan_clk_reg``
     - 16.0 ns
   * - ``scan_in``, ``scan_out`` of chains 0 to 12
     - ``core_clk``
     - 4.8 ns
     - ``scan_clk_core``
     - 16.0 ns
   * - ``scan_in[13]``, ``scan_out[13]``
     - ``adc_clk``
     - 5.333 ns
     - ``scan_clk_adc``
     - 16.0 ns
   * - ``scan_in[14]``, ``scan_out[14]``
     - ``reg_clk``
     - 8.0 ns
     - ``scan_clk_reg``
     - 16.0 ns
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``core_clk``
     - 4.8 ns
     - ``scan_clk``
     - 16.0 ns
   * - ``core_rst_n``, ``adc_rst_n``, ``reg_rst_n``
     - none (asynchronous)
     - 12.0 ns maximum delay
     - none
     - 12.0 ns maximum delay

Scan ports outside shift are given 40% of the period of their chain's clock, as the specification's limits ask in capture. Chain 15 has no clock in func or capture because ``scan_clk`` is held, so its ports are given the ``core_clk`` budget and time no path. ``test_mode`` is under case analysis in every mode and carries no delay, and so is ``scan_en`` in func and capture; in shift ``scan_en`` is timed from the fall of ``scan_clk`` at its pin (see Clocks).

Port budgets of the partitions
------------------------------

Every partition port is registered on both sides (see Interface, Partition ports). A path across a partition edge therefore holds one register's clock-to-output or setup and its local wire on each side, and the top's wire in between. The specification (Timing budgets) gives each partition side 3.24 ns of the 12.0 ns period.

.. list-table::
   :header-rows: 1

   * - share
     - derivation
     - value
   * - partition side, pin to register with setup, or register to pin
     - 12.0 - 0.36 - 8.4
     - 3.24 ns
   * - external delay at a partition pin, each way
     - 12.0 - 0.36 - 3.24
     - 8.4 ns
   * - top wire between two partitions, skew included
     - 12.0 - 0.36 - 2 x 3.24
     - 5.16 ns
   * - shift, each way
     - 40% of 40 ns
     - 16.0 ns

All partition inputs except ``core_clk``, ``test_mode`` and ``scan_en`` get the 8.4 ns budget, ``core_rst_n`` included, because the top releases it from a synchronizer clocked by the same ``core_clk`` tree. Every output gets the same budget. Minimum delays are 0.0 ns. These budgets are set by the project, not locked, and each partition's configuration holds its SDCs to them.

Flow constraints
----------------

``flow.sdc`` is the functional SDC with ``test_mode`` and ``scan_en`` left free, so that the scan paths (each chain's ``Q`` to ``SCD``) are timed on the functional clocks and get hold repair in the flow. The sign-off modes then fix both controls by case analysis, except ``scan_en`` at the clock-control logic in the top's shift mode. The flow cuts the test controls' paths through the clock muxes, and the top's ECO round meets the shift mode's select checks with delay cells of its own (Integration notes). At the top both controls fan out to every domain, so they are bounded by a 12.0 ns maximum delay with the hold check cut, as for the resets. In a partition they take 40% of the ``core_clk`` period. ``scan_clk`` stays held in the top's ``flow.sdc``, so the short clock-control chain is timed only in the shift mode.

The flow sources ``flow.sdc`` again after clock tree synthesis with ``::clock_tree_built`` set. The file then propagates every clock, and ``at_mean_arrival`` returns a reference pin, so the port budgets follow the built tree. A file may be sourced any number of times after the tree, because each input keeps the same clock and edge.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - exception
     - modes
     - reason
   * - ``set_case_analysis 0`` on ``scan_clk``
     - func, capture, flow (top)
     - ``scan_clk`` is held low outside shift, so the clock-control chain keeps the pulse counts that the last shift loaded.
   * - ``set_case_analysis`` on ``test_mode`` and ``scan_en``
     - every mode; in the top's shift mode ``scan_en`` on the scan-enable pins of the scan flops, functional clock gates and partitions
     - they select the mode (see Clocks); the ``scan_en`` pin itself stays free in the top's shift mode so that the switch between shift and capture is timed at the clock muxes.
   * - ``set_case_analysis 0`` on ``reg_clk``
     - shift (top)
     - The tester holds ``reg_clk`` low in shift (OCC description, Timing of the test controls).
   * - ``set_data_check`` from each clock mux's ``A1`` to its ``S``, with ``set_multicycle_path -setup 1`` and ``-hold -1`` to the three ``S`` pins
     - shift (top)
     - A data check takes its setup on the same edge and its hold on the edge before. The two multicycle settings put both on the edges that the OCC description names: a move of ``scan_en`` after a fall of ``scan_clk`` is checked against that fall (hold, 0.1 ns) and against the rise that follows (setup). They ease nothing; the gate-level OCC run, which drives ``scan_en`` 0.1 ns after that fall and checks every pulse at the muxes' outputs, is their testbench check.
   * - ``set_case_analysis 0`` on ``core_clk`` and ``adc_clk``
     - shift (top)
     - The tester stops both fast clocks in shift. Outside the OCC muxes they reach only the OCC counters, which shift holds cleared.
   * - generated clocks ``scan_clk_core``, ``scan_clk_adc``, ``scan_clk_reg``
     - shift (top)
     - Each tree's chains are timed against their own tree (see Clocks).
   * - ``set_max_delay 12.0 -ignore_clock_latency`` and ``set_false_path -hold`` from the reset pins
     - every mode (top)
     - Each reset is asserted asynchronously and released through two-flop synchronizers, and in test mode it bypasses them while the clocks are stopped.
   * - ``set_max_delay 12.0 -ignore_clock_latency`` and ``set_false_path -hold`` from ``test_mode`` and ``scan_en``
     - flow (top)
     - Both change only between patterns, while no clock pulse reaches the registers.
   * - ``set_max_delay 12.0 -ignore_clock_latency`` and ``set_false_path -hold`` on each crossing below
     - func, capture, shift, flow (top)
     - In func the clocks are asynchronous and each crossing is synchronized or qualified. In capture ATPG pulses one clock in each pattern and sets the other OCC to 0, so no pattern launches and captures across a crossing. In shift every scan mux takes its chain's input and no chain crosses trees, so the crossings carry nothing that a flop keeps.
   * - ``set_max_delay 12.0 -ignore_clock_latency`` and ``set_false_path -hold`` from ``core_rst_n``
     - capture (partitions)
     - Test mode passes the partition's reset pin around its retiming flop straight to the flops, and the tester changes it only while no clock pulses.

No path is cut in full and no clock group is declared, so every crossing keeps its 12.0 ns bound, which is the specification's ``max_delay_ns``. Every exception has its reason written right above it in the SDC. In shift all registers are clocked from ``scan_clk``, and paths within one tree are timed as synchronous paths of 40 ns. The crossings between trees keep their func bounds, because the trees differ by up to 5 ns and a functional crossing timed for hold across them would call for repair that shift does not need.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - crossing
     - from
     - to
     - scheme
   * - FIFO write pointer, Gray coded
     - ``u_sample_fifo/write_gray`` (``adc_clk``)
     - ``u_sample_fifo/g_pointer_sync[i].u_write_sync/stage1`` (``core_clk``)
     - two-flop synchronizer
   * - FIFO read pointer, Gray coded
     - ``u_sample_fifo/read_gray`` (``core_clk``)
     - ``u_sample_fifo/g_pointer_sync[i].u_read_sync/stage1`` (``adc_clk``)
     - two-flop synchronizer
   * - FIFO overflow toggle
     - ``u_sample_fifo/overflow_toggle`` (``adc_clk``)
     - ``u_sample_fifo/u_overflow_sync/stage1`` (``core_clk``)
     - two-flop synchronizer
   * - FIFO words
     - ``u_sample_fifo/storage`` (``adc_clk``)
     - ``u_sample_fifo/smp_data``, ``smp_flag`` (``core_clk``)
     - qualified by the write pointer
   * - settings request
     - ``u_settings/request`` (``core_clk``)
     - ``u_settings/u_request_sync/stage1`` (``adc_clk``)
     - two-flop synchronizer
   * - settings acknowledge
     - ``u_settings/acknowledge`` (``adc_clk``)
     - ``u_settings/u_acknowledge_sync/stage1`` (``core_clk``)
     - two-flop synchronizer
   * - impulse threshold and guard
     - ``u_settings/held_threshold``, ``held_guard`` (``core_clk``)
     - ``u_settings/adc_threshold``, ``adc_guard`` (``adc_clk``)
     - qualified by the request
   * - register port request
     - ``u_register_port/request`` (``reg_clk``)
     - ``u_register_file/u_request_sync/stage1`` (``core_clk``)
     - two-flop synchronizer
   * - register port write flag, address and data
     - ``u_register_port/request_write``, ``request_address``, ``request_data`` (``reg_clk``)
     - ``u_register_file/cfg_we``, ``address``, ``cfg_wdata`` (``core_clk``)
     - qualified by the request
   * - register port answer
     - ``u_register_file/answer`` (``core_clk``)
     - ``u_register_port/u_answer_sync/stage1`` (``reg_clk``)
     - two-flop synchronizer
   * - register port read data
     - ``u_register_file/answer_data`` (``core_clk``)
     - ``u_register_port/reg_rdata`` (``reg_clk``)
     - qualified by the answer
   * - resets in their own domain
     - ``core_rst_n``, ``adc_rst_n``, ``reg_rst_n``
     - ``u_core_reset_sync``, ``u_adc_reset_sync``, ``u_reg_reset_sync``
     - reset synchronizer, func only
   * - resets into other domains
     - ``adc_rst_n``, ``core_rst_n``, ``reg_rst_n``
     - ``u_adc_reset_to_core``, ``u_core_reset_to_adc``, ``u_reg_reset_to_core``, ``u_core_reset_to_reg``
     - two-flop synchronizer of the level, func only
   * - resets in test mode
     - the three reset pins
     - every flop of their domain, through the ``u_bypass`` test mux
     - listed as other in shift and capture

The partitions have one clock and no crossing.

Sign-off configuration
----------------------

The ``[files]`` of each level name the flow's synthesis netlist ``1_2_yosys.v`` in ``build/flow/LEVEL/results/sky130hd/LEVEL/base/`` and the databases of the ECO round, ``6_final.odb`` and ``6_final.gds`` in ``build/flow/LEVEL/results/sky130hd/LEVEL/eco/``. At the top, ``detect`` and ``excise`` are hardened blocks whose LEF and Liberty (slow, typical and fast, one corner a session) come from ``build/flow/LEVEL/abstract/`` and whose GDS is the partition's ``eco/6_final.gds``. The kit SRAMs are named at every level that holds one. Scan ports and ``scan_en`` are ``[[inserted]]`` at layout, with ``scan_en`` held at 0 for the functional comparison.

The IR-drop check at the top is fed where the chip's supply ring meets the met5 straps, at both ends of every strap on the west and east edges of the die (x = 0.80 and 2,875.12 um). The straps stand at the same die coordinates on every level, ``VGND`` at y = 13.6 + 27.2 k and ``VPWR`` at y = 27.2 k, so the top has 75 straps of each net, two feed points a strap. The partitions are fed over their met5 supply pins. Each SRAM counts as 5 mW, as the specification's limits give.

Runs
----

``signoff run --early`` passed lock, sdc, constrained and exceptions in all three modes at all three corners on each level, with these inputs:

.. list-table::
   :header-rows: 1

   * - level
     - input
     - result
     - timed endpoints
   * - ``detect``
     - the flow's ``3_place.odb`` (taps judged too)
     - SIGNOFF PARTIAL, nothing failed
     - 20,640
   * - ``excise``
     - the flow's ``2_floorplan.odb`` (taps judged too)
     - SIGNOFF PARTIAL, nothing failed
     - 35,781
   * - ``nbis``
     - ``1_2_yosys.v`` of an ORFS synthesis with the flow's synthesis settings and port-only partitions
     - SIGNOFF PARTIAL, nothing failed
     - not given (partitions without Liberty)

An early run leaves out slack, clock latencies, reference pins and whatever a partition without Liberty hides at the top (its paths, unconstrained endpoints and unclocked registers). The scan chains were not stitched in any of these inputs, so the scan ports were not judged. ``signoff/pending`` lists every check that cannot pass yet.
