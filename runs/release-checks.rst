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
