Antenna check of the final GDS
==============================

``make antenna-gds-LEVEL`` runs ``scripts/antenna_gds.sh`` on the level's ECO GDS (``build/flow/LEVEL/results/sky130hd/LEVEL/eco/6_final.gds``) and writes ``build/antenna/LEVEL/antenna.txt``. The flow's ``check_antennas`` sees a partition or an SRAM only through its LEF, with the run-time gate area of 0.06 um2 on each input pin (Specification, Antennas). The KLayout deck ``scripts/antenna_gds.drc`` instead extracts the nets of the merged GDS, the cells', SRAMs' and partitions' own poly, diffusion and metal included, and measures each structure against the specification's limits: on each of li1 to met5 the side area over the gate area, and on mcon and via to via4 the cut area over the gate area. The limit is the layer's PWL at the diffusion area that joins the structure through the layers up to the checked one. The deck evaluates the PWL exactly with KLayout's ``evaluate_nets`` and extends its last segment beyond 22.5 um2, as the router's checker does. A cut is measured in the same extraction as the metal below it, so the eleven checks take six extractions.

The wrapper exits 1 on a violation, and also when KLayout fails, writes no report, prints a warning or an error, or when the report misses a category, an item misses a figure, a figure is not a number or the summary does not end in its count line. ``antenna.txt`` has one line per structure over its limit, worst ratio over limit first, with the centre of its lowest-left gate, its net in the extraction, its figures, and the cell and input pin that draw that gate. ``make antenna-nets-LEVEL`` adds the instance pin and its net from the level's final database (``scripts/antenna_gds_nets.py``). With ``ANTENNA_FRACTION`` below 1 the structures over that fraction of their limit are listed too, marked ``near`` and not counted; the figures below that are not violations come from such runs.

Bad input
---------

``scripts/antenna_gds_probe.py`` writes three layouts into the folder that it is given, each with one ``sky130_fd_sc_hd__inv_1`` copied at run time from the installed library. Its input A carries a via stack to met3 (as a cell of its own, like the router's via cells) and a met3 wire of 300 x 0.3 um. ``wire.gds`` has nothing else. ``diode.gds`` adds a ``sky130_fd_sc_hd__diode_2`` beside the inverter, joined by mcon and a met1 strap to the stack. ``upper.gds`` joins the same diode to the wire only through its own stack to met4 and a met4 strap that comes down on the wire through via3.

By hand: the inverter's gates are 0.15 um long over diffusion 0.65 and 1.00 um wide, 0.2475 um2 in all. The wire's outline, which covers the stack's met3 pad, has a perimeter of 2 x (300 + 0.3) = 600.6 um, so its side area is 600.6 x 0.8 = 480.48 um2 and its ratio 480.48 / 0.2475 = 1,941.33. The diode's diffusion is 0.63 x 0.69 = 0.4347 um2, for a limit of 2,609 + 400 x (0.4347 - 0.0225) = 2,773.88. In ``upper.gds`` the met4 outline is 0.4 x 1.305 um, a side area of 3.41 x 0.8 = 2.728 um2 and a ratio of 11.02.

.. list-table:: Probe results at 4 threads
   :header-rows: 1

   * - layout
     - layer
     - ratio by hand
     - ratio, deck
     - limit, deck
     - diffusion, deck
     - exit
     - time
   * - ``wire.gds``
     - met3
     - 1,941.33
     - 1,941.33
     - 400.00
     - 0
     - 1, 1 violation
     - 2.9 s
   * - ``diode.gds``
     - met3
     - 1,941.33
     - 1,941.33
     - 2,773.88
     - 0.4347 um2
     - 0, 0 violations
     - 3.1 s
   * - ``upper.gds``
     - met3
     - 1,941.33
     - 1,941.33
     - 400.00
     - 0
     - 1, 1 violation
     - 3.3 s
   * - ``upper.gds``
     - met4
     - 11.02
     - 11.02
     - 2,773.88
     - 0.4347 um2
     - (within its limit)
     -

The reported gate is at 0.675 0.560 um, the inverter's NMOS gate, named ``sky130_fd_sc_hd__inv_1 A``. In ``diode.gds`` the diode counts from met1 up (li1 ratio 0.46 against 75 with no diffusion, met1 5.47 against 2,773.88), and the cuts' limits follow their own PWL (via and via2 21.65 with the diode, 6 without). Each probe took 0.39 GB.

``make antenna-gds-probe`` (``scripts/antenna_gds_selftest.sh``) writes the three layouts into ``build/antenna/probe`` and runs the check on each at one thread. It passes only when ``wire.gds`` and ``upper.gds`` each exit 1 with one violation, the met3 line at the inverter's gate with ratio 1,941.33 against 400.00, and ``diode.gds`` exits 0 with none. ``make ci`` and ``make -k signoff`` run it, so every run of either shows the check failing on the layout of this fault: metal joined to its diode only through a higher layer. It took 9 s. On a mutant copy of the deck that joins every layer before the first check, so that a diode counts through any metal, it failed: ``upper exit 0, 0 violations, 0 met3 lines at the inverter's gate; expected exit 1, 1 and 1``.

The wrapper's own failures were run on ``wire.gds``, with a stand-in for ``klayout`` on the ``PATH`` where the deck itself could not be made to fail. Each exited 1:

.. list-table::
   :header-rows: 1

   * - input
     - message
   * - top cell ``no_such_cell``
     - ``klayout failed with status 1`` (KLayout: cell name not found)
   * - stand-in writes no report
     - ``klayout wrote no report``
   * - report without the via4 category
     - ``report unreadable: no category via4``
   * - an item without its ratio
     - ``report unreadable: item met3 1: no ratio``
   * - a limit written as text
     - ``report unreadable: item met3 1: limit is not a number``
   * - report cut in half
     - ``report unreadable: cannot load ...: XML parser error``
   * - a good report with an expression warning in the log
     - ``klayout reported the lines above``
   * - summary interpreter ``/bin/false``
     - ``summary failed with status 1``
   * - ``ANTENNA_THREADS=four``
     - ``ANTENNA_THREADS four is not a count``

The warning case is real: the first deck called ``net.circuit`` in its expression, which KLayout refused with ``Warning: Cannot call non-const method circuit``, and that layer's check then returned no structure at all with exit status 0.

The stock gcd design
--------------------

ORFS's gcd for sky130hd was built in ``/var/cache/nbis-probe/gcd`` with 4 cores in 2 min 34 s. ``check_antennas`` found 0 net and 0 pin violations on its final database, and the deck found 0 violations on its ``6_final.gds`` in 5.3 s with 0.40 GB. To compare the figures, both ran over every structure (``check_antennas -verbose``, and the deck at ``ANTENNA_FRACTION=0``), and each structure's layer, ratio and limit at two decimals were matched:

.. list-table:: gcd, structures with a nonzero ratio
   :header-rows: 1

   * - layer
     - check_antennas
     - deck
     - in check_antennas only
     - in the deck only
   * - li1
     - 37
     - 981
     - 36
     - 980
   * - mcon
     - 632
     - 923
     - 0
     - 291
   * - met1
     - 824
     - 884
     - 6
     - 66
   * - via
     - 633
     - 832
     - 0
     - 199
   * - met2
     - 497
     - 498
     - 2
     - 3
   * - via2
     - 118
     - 134
     - 0
     - 16
   * - met3
     - 86
     - 89
     - 0
     - 3
   * - via3, met4, via4, met5
     - 16, 11, 1, 1
     - 18, 12, 2, 2
     - 0
     - 2, 1, 1, 1

Every structure that ``check_antennas`` measures on mcon, via to via4, met3, met4 and met5 has the deck's figures to two decimals, and so do 818 of 824 on met1 and 495 of 497 on met2. The worst structures are the same in both (via4 4.03 against 6 on ``_044_``, met1 172.92 against 400 on ``net194``, met4 109.86 on ``clk``). The differences come from what ``check_antennas`` does not see:

- li1: it counts routed li1 only, the deck also the cells' own li1.
- met1: each of the 6 structures holds the B pin of a ``sky130_fd_sc_hd__xor2_2``, whose met1 strap inside the cell the deck counts and ``check_antennas`` does not (``_119_/_223_`` B: 2.47 against 0.54, ``_119_/_178_`` B: 21.25 against 19.50).
- met2: the 2 structures are the HI outputs of the two ``sky130_fd_sc_hd__conb_1`` tie cells. The deck joins them through the cell's poly resistor to VPWR, so their gates share the supply's structure and its limit (5.42 against 15,849.58 where ``check_antennas`` has 5.25 against 400).
- deck only: nets inside cells (flip-flops), the supplies with the decap cells' gates, and structures that end in a pin's own metal.

On the 823 structures that ``check_antennas`` names by one net, ``scripts/antenna_gds_nets.py`` named the same net for all 823 (1.4 s).

detect
------

.. list-table:: ``detect`` at 4 threads
   :header-rows: 1

   * - GDS
     - run
     - violations
     - time
     - peak memory
   * - ECO (``eco/6_final.gds``, 58 MB)
     - ``make antenna-gds-detect ANTENNA_THREADS=4``
     - 0
     - 175 s
     - 1.12 GB
   * - ECO
     - ``ANTENNA_FRACTION=0.5``
     - 0, 233 structures listed
     - 175 s
     - 1.12 GB
   * - routed, before the ECO (``base/6_final.gds``, 57 MB)
     - default
     - 0
     - 212 s
     - 1.11 GB
   * - routed, before the ECO
     - ``ANTENNA_FRACTION=0.2``
     - 0, 1,820 structures listed
     - 239 s
     - 1.19 GB

Every run shared the machine with the flow, which ran the partitions' ECO stages and then ``detect``'s sign-off. ``check_antennas`` on the ECO database also found 0 net and 0 pin violations (6.9 s at 4 threads). The level holds four ``sky130_sram_1kbyte_1rw1r_32x256_8``, and the deck measures their own structures too: on the base GDS the worst of them was a met2 structure at 143.76 against 400, listed once with its four places. On the ECO GDS the structure nearest its limit was met3 at 5,101.03 against 6,599.24, a scan input with 10.00 um2 of diffusion joined (``u_spectrum/read_data1[1]$_DFF_P_/SCD``, net ``u_spectrum/net8190``); the worst with no diffusion joined was met1 at 279.85 against 400 (``u_engine/u_marker/place6021/A``). ``scripts/antenna_gds_nets.py`` named the 233 listed structures' pins and nets from the ECO database in 1.6 s.

Not run
-------

The top's ECO GDS (``build/flow/nbis/results/sky130hd/nbis/eco/6_final.gds``) did not exist while this record was made, so ``make antenna-gds-nbis`` has not run, and its time and memory are not known. ``excise`` was not checked either: its ECO stage was still running.

Weaknesses
----------

- Thick-oxide gates (under hvi) are not checked; the technology LEF gives no rule for them.
- Only drawing datatypes count. In gcd's and ``detect``'s GDS some shapes on the pin datatype lie beyond the drawing (gcd: 1.09 um2 on met2 and 2.95 um2 on met3; ``detect``'s base GDS: 4.76 um2 and 3.17 um2), and their side area is not counted.
- Every diffusion that licon joins counts, whatever its doping or well, and a poly resistor is a conductor, so a tie cell protects the gates it drives through its supply.
- A net inside a cell placed several times is one line with its number of places, and ``antenna.txt`` has fewer lines than its count then.
- The check trusts the merged GDS: a cell without layout adds no gate and no metal, and the deck does not check that every cell has one.
- A gate whose poly reaches no labelled li1 in the cell that draws it, as in the SRAMs' bit cells, is named by its cell alone, and ``scripts/antenna_gds_nets.py`` then names the macro or the instance.
- The wrapper finds a refused expression by the log lines that begin with ``Warning`` or ``ERROR``; a KLayout that words them otherwise would drop that layer's structures unseen.
- A gate is named at the centre of its bounding box, which an L-shaped gate may not cover; its line then says ``no cell``.
- ``evaluate_nets`` needs KLayout 0.30.6 or later (0.30.8 is installed); an older one stops the deck with an error.
