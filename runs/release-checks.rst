release-checks: the release bars on the signed-off partitions
=============================================================

``signoff run signoff/LEVEL.toml --release`` applies the release bars, under which an open item fails. It ran on the two partitions, whose databases are eco-7's (kept by eco-8), in the existing build folder at commit ``564145b``, with ``-j 3`` beside other runs::

    signoff run signoff/detect.toml --release -j 3 --out build/signoff/detect-release
    SIGNOFF PASS detect: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

    signoff run signoff/excise.toml --release -j 3 --out build/signoff/excise-release
    SIGNOFF PASS excise: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

.. list-table:: Figures of the release runs
   :header-rows: 1

   * - figure
     - ``detect``
     - ``excise``
   * - setup at ss
     - +0.505 ns
     - +0.179 ns
   * - hold at ff
     - +0.061 ns
     - +0.058 ns
   * - cells after synthesis
     - 35,600
     - 80,914
   * - power
     - 52.32 mW
     - 43.21 mW

Both equal the figures recorded in ``runs/signoff.csv`` for eco-7. The checks that had nothing to judge are the same in both: no frozen database, no committed view to rebuild, no hardened block inside, no bounded goal and no project fault.

The top was not run with ``--release``: its mutant bar is open (22 of 30 against 26, run record bench-mutants-top), so it cannot pass the release bars.

Repeat on the RTL with the clock-gate assertions
------------------------------------------------

The assertions of run record clock-gate-checks changed the partitions' RTL but not their netlists, so the stages were restamped and the databases stayed eco-7's. The release bars were applied again at commit ``8350a9e``, in the existing build folder, with ``-j 6`` beside other runs::

    signoff run signoff/detect.toml --release -j 6 --out build/signoff/detect-release
    SIGNOFF PASS detect: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

    signoff run signoff/excise.toml --release -j 6 --out build/signoff/excise-release
    SIGNOFF PASS excise: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

They took 1,013 s and 1,745 s. Every figure above came out the same (setup +0.505 and +0.179 ns, hold +0.061 and +0.058 ns, 35,600 and 80,914 cells, 52.32 and 43.21 mW), and the mutant draws gave 26 of 30 and 27 of 30 as before.

