nbis-route-2: the top on detect's wider outline, with buffered clock ports
===========================================================================

The top was placed, clocked and routed again against detect's wider outline, with the partitions' views from their routed databases (``NBIS_ABSTRACT_FROM=finish``, one corner a session). Three changes to the clock tree came with it, each from signoff-1 and the top's clock report:

- every clock port (core_clk, adc_clk, reg_clk, scan_clk) drives a clkbuf_16 next to its pin, so no register hangs on a port;
- scan_clk, which enters on the east edge and which the flow holds low, reaches the OCCs in the southwest through six clkbuf_8 repeaters and the register clock mux through one (``flow/scripts/clock_ports.tcl``);
- the core_clk trunk starts with a clkbuf_16 after the OCC's mux2_4, which had taken 0.82 ns into the trunk's first stage, and the decision port has its own branch, because the tree builder had reached it over one 0.54 pF leaf net and clocked it 1.1 ns after the mean.

The first attempt also showed that the flow constraints timed scan_en through the OCC's clock select into the whole tree, ending at the tree builder's dummy loads (``clkload72/Y``, -2.003 ns), and that repair then put a buf_12 into the clock tree. The flow SDC now cuts those paths at the clock selects, which exist only while test_mode and scan_en are free. Global routing then overflowed by 25 to 27 edges in the register file's channel between the partitions, at 8% of all tracks in use (``GRT-0232`` after repair), and the top now takes smaller global-route reductions (met1 0.20, met2 0.15, met3 and met4 0.05).

Clock arrivals at the slow corner after the tree, with placement parasitics:

.. list-table::
   :header-rows: 1

   * - registers
     - first attempt (12 extra pairs)
     - this run (11 extra pairs)
   * - decision port (141)
     - 6.803 to 7.175 ns
     - 6.559 to 6.906 ns
   * - stream output (155)
     - 6.587 to 6.612 ns
     - 6.551 to 6.569 ns
   * - predictor (610)
     - 6.378 to 6.896 ns
     - 6.371 to 6.878 ns

Global routing finished with no overflow (6.2% of tracks), and detailed routing reached zero violations in 25 minutes on 4 threads. The flow's final report reads -0.53 ns, on a shift path from scan_en into excise's scan_in[4] that the flow times on core_clk; in sign-off's shift mode that path is timed on scan_clk. The GDS merges both partitions' ECO layouts. The top's own ECO round and its sign-off had not finished when this was written.
