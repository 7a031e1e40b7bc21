bench-gatesim: register port checks before the first reset has acted
=====================================================================

The gate-level runs of ``excise`` failed in every one of the twelve runs from the second random start, on the synthesized and on the final netlist alike. The other two random starts and the start from all ones passed. The run was repeated on the unchanged bench with ``signoff run signoff/excise.toml --only lock,design,gatesim -j 4 --out build/bench2/gatesim-excise-1``::

    OPEN  gatesim      0 of 24 items passed, 590 s
            fail synth/test=workload: fails from seed2: BENCH FAIL (4 errors), after: ERROR at 1.1 ns: reg_ack still high 1 ns into a reg reset

Each failing log holds the same four errors and nothing after them::

    ERROR at 1.1 ns: reg_ack still high 1 ns into a reg reset
    ERROR at 1.1 ns: reg_rdata not 0 1 ns into a reg reset
    ERROR at 15.9 ns: reg_ack high while the reg domain is in reset
    ERROR at 15.9 ns: reg_ack rose without a request

Cause
-----

The bench raises all three reset pins at time 0 and lowers them 0.1 ns later, so that the assertion is an edge. A copy of the bench with probes on the top's RTL (``build/bench2/dbg``) showed that in the second start both flops of the reg reset synchronizer begin at 0. The falling pin then changes nothing at the synchronizer's output, so ``register_port`` sees no falling edge on its reset and keeps its random ``reg_ack`` of 1 and its random ``reg_rdata``. The first ``reg_clk`` edge comes at 15.93 ns, because the clock starts 5.93 ns late and then waits half a period. At that edge the flops take their reset branch and clear. The bench had judged the port at 1.1 ns and at that first edge, before the reset had acted.

This concerns only the RTL of the top, which both netlist runs of ``excise`` keep. A flop of the kit is cleared by the level of its reset, so the top's own gate-level runs clear the port at once. They had passed.

Fix
---

The bench now judges ``reg_ack`` and ``reg_rdata`` at ``reg_clk`` edges only after the first edge that falls inside a reg reset. The check 1 ns into a reg reset is made for every reg reset after that one, which covers each reset of the ``resets`` run. No check of the RTL runs was removed.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - gatesim items passed
     - folder
   * - excise, bench before the fix
     - 0 of 24
     - ``build/bench2/gatesim-excise-1``
   * - excise, bench after the fix
     - 24 of 24
     - ``build/bench2/gatesim-excise-2``
   * - nbis, bench after the fix
     - 24 of 24
     - ``build/bench2/gatesim-nbis-1``
   * - excise, bench with the exact refinement checks (see bench-mutants)
     - 12 of 12 on the synthesized netlist, final netlist not run
     - ``build/bench2/gatesim-excise-3``
   * - nbis, the same bench
     - 12 of 12 on the synthesized netlist, final netlist not run
     - ``build/bench2/mut-nbis-1``

With all 24 items passed, excise's gatesim check reads ``nothing fails under the pending row excise:gatesim: remove the row``, so that row of the pending list must go.

The last two runs came after ``signoff/excise.toml`` and ``signoff/nbis.toml`` had moved their routed databases to the ECO variant, which had not been built yet, so neither final netlist was simulated with the later bench::

    error final/build: files.odb: there is no file build/flow/excise/results/sky130hd/excise/eco/6_final.odb
    error final/build: files.odb: there is no file build/flow/nbis/results/sky130hd/nbis/eco/6_final.odb
