Release run
===========

Release 1.0 was taken in two runs. Run R built the flow from an empty build and was stopped in the ECO at a session's end. Run S, in the next session, reused run R's build through detailed route and ran the ECO, the GDS, the hand-off views and the release sign-off.

Run R
-----

Run R is the first release run of release 1.0. It is a clean checkout of ``3bba28b``, which has the flow inputs of run G (``078b3ee``). It ran ``make signoff FLOW_THREADS=8 SIGNOFF_RECORD=--release`` from an empty ``build/`` in ``/var/cache``, with ``HOME`` an empty folder and nothing else large on the machine. The Makefile passes ``SIGNOFF_RECORD`` to the main sign-off run, so this one run rebuilt every flow stage, gave the sign-off and the release verdict, and then ran the own checks and the reports. No stage was reused from run G, whose build no longer exists. The run started at 14:33 and did not reach its sign-off within the session.

Scan enable on a bad database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification's table of timing exceptions proves the setup false path through ``SCD`` partly with the scan check's ``scan enable`` item, which had not yet been seen to fail. A copy of this run's scan-stitched database had one flop's ``SCE`` moved from the ``scan_en`` tree to another net (``u_core/u_clk_rst.fifo_core_run$_DFF_PN0_``, onto the net of its own ``RESET_B``), with a few lines of OpenROAD (``findITerm SCE``, ``disconnect``, ``connect``, ``write_db``). The scan check on that copy::

   PASS coverage: 14281 of 14281 scan flops on the chains
   FAIL scan enable: 1 scan flops not enabled by the scan_en pad
   SCAN CHECK FAIL (1)

It exited with status 1. On the unchanged copy the same item passed (``0 scan flops not enabled by the scan_en pad``, ``SCAN CHECK PASS``).

Tie cells
~~~~~~~~~

The floorplan database of this run holds 10,696 tie cells (77,627 um2), read with a short OpenROAD query over every ``sg13g2_tie*`` instance and the pins on its output net:

.. list-table::
   :header-rows: 1

   * - tied pins
     - level
     - count
   * - ``RESET_B`` of ``sg13g2_sdfrbpq_1`` (flops without a reset)
     - high
     - 8,848
   * - ``A_BIST_BM[63:0]`` of the nine macros
     - high
     - 576
   * - ``A_DLY`` of the nine macros
     - high
     - 9
   * - inputs of ``a22oi``, ``inv`` and other gates that synthesis left with a constant
     - low 1,182, high 71
     - 1,253
   * - ``D`` of a scan flop
     - low 5, high 5
     - 10

Every tie cell drives one pin, since ``repair_tie_fanout`` runs in ``flow/floorplan.tcl`` and again in ``flow/place.tcl``.

Stages
~~~~~~

The flow stages repeated run G's figures to the last digit as far as the run went:

.. list-table:: Run R against run G, slow corner for setup, fast for hold, flow reports
   :header-rows: 1

   * - stage
     - run R setup WNS, TNS (ns), hold (ns)
     - run G
     - stage ended
   * - clock tree, after repair
     - -1.571, -6.873, +0.145
     - -1.571, -6.87, +0.145
     - 15:12
   * - global route, after repair
     - -0.292, -5.022, +0.101
     - -0.292, -5.02, +0.101
     - 17:17
   * - detailed route
     - -0.215, -0.620, +0.064
     - -0.215, -0.62, +0.064
     - 19:32
   * - ECO
     - rounds at +0.015, +0.076, +0.080, +0.080 on the extracted wires, 16 cells, 57 nets to route again, as in run G. Stopped in the reroute.
     - +0.028, 0, +0.064
     - stopped

The stages ran slower than in run G, on the same eight threads. Synthesis to the scan stitch took 21 minutes and the tree 16, but global route with its repair took 1 h 50 min and detailed route with its antenna repair 2 h 15 min. Run G reached the end of its flow, the GDS and the hand-off views in 3 h 34 min, and this run had only reached the ECO at 5 h 1 min.

The run stopped
~~~~~~~~~~~~~~~

At that pace the sign-off would have started at about 20:40 and given its verdict after 23:00, beyond the session's end. The run was therefore stopped by hand at 20:10, in the ECO's reroute of the 57 nets, and gave no release verdict. Run S, below, gave it.

A release run needs about seven hours on this machine from an empty build (4 h 30 min to 5 h of flow, GDS and views, 2 h 26 min of sign-off, then the own checks and reports). It must start at the very beginning of a session and have the machine to itself.

A release cannot be taken in parts: ``signoff run --only lock,design,bench,mutants --release`` answers ``SIGNOFF ERROR: a release runs every check: drop --only``. So the release's list of surviving mutants is not known from a run of this project. The README lists the fourth survivor that the release is expected to show, ``rtl/sram_wrap.sv:76``, found by reading the RTL and the kit's macro model, which writes through on a read while the write enable is high.

Not done in this run: the sign-off and release verdict, the own checks, the reports, the ``git diff --stat`` of the release checkout against the release commit, and naming the release commit.

Run S
-----

Run S is the release run of release 1.0. It is a clean checkout of ``2791417``, whose ``build/`` is a link to run R's build folder, ``/var/cache/pipirima/runR/build``. ``git diff --stat 3bba28b 2791417 -- rtl constraints flow signoff tb design.json Makefile`` printed nothing, so its flow inputs are run R's, which are run G's (``078b3ee``). It ran::

   make signoff FLOW_THREADS=8 SIGNOFF_RECORD=--release

with ``HOME`` an empty folder and nothing else large on the machine, from 20:44.

Stages reused and rebuilt
~~~~~~~~~~~~~~~~~~~~~~~~~

The stage hashes in ``build/flow/*.sha`` are taken over the content of each stage's inputs. Those of synthesis, floorplan, grid, global placement, placement, scan, tree, global route and detailed route were unchanged, and ``make`` reused run R's databases of those stages. Its first command was the extraction of ``5_2_route.odb`` that opens the ECO stage, whose database run R had not written. The ECO, the final database, the GDS, the hand-off views and their read-back were built in this run. No stage was rebuilt that should have been reused.

The ECO repeated run G's figures: repair rounds at +0.015, +0.076, +0.080 and +0.080 ns on the extracted wires, 16 cells changed or added and 57 nets routed again, no violation in shift (setup +0.815 ns, hold +0.064 ns), and after the second functional pass a worst setup slack of +0.028 ns and hold of +0.064 ns with no negative slack, on the flow's extraction. It ended at 21:30, the GDS at 21:47 and the read-back of the views at 21:55. The sign-off started at 21:56.

Sign-off
~~~~~~~~

The release sign-off printed::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 66 s
   PASS  bench        17 of 17 items passed, 159 s
   PASS  structure    7 of 7 items passed, 192 s
   PASS  placement    3 of 3 items passed, 246 s
   PASS  antenna      1 of 1 items passed, 355 s
   PASS  coverage     3 of 3 items passed, 451 s
   PASS  crossings    14 of 14 items passed, 531 s
   PASS  equiv        6 of 6 items passed, 563 s
   PASS  mutants      2 of 2 items passed, 3903 s
   PASS  gatesim      24 of 24 items passed, 4469 s
   PASS  drc          3 of 3 items passed, 4614 s
   PASS  rtl          7 of 7 items passed, 4718 s
   PASS  lvs          22 of 22 items passed, 4964 s
   PASS  macros       7 of 7 items passed, 8232 s
   PASS  grid         11 of 11 items passed, 8283 s
   PASS  power        5 of 5 items passed, 9047 s
   PASS  ir           2 of 2 items passed, 9463 s
   PASS  routing      6 of 6 items passed, 11068 s
   PASS  parasitics   3 of 3 items passed, 16265 s
   PASS  electrical   28 of 28 items passed, 16265 s
   PASS  slack        57 of 57 items passed, 16273 s
   PASS  corners      15 of 15 items passed, 16273 s
   PASS  constrained  26 of 26 items passed, 16462 s
   PASS  exceptions   3 of 3 items passed, 16462 s
   PASS  clocks       21 of 21 items passed, 16463 s
   PASS  sdc          31 of 31 items passed, 16463 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   figures: bench_channels=12 bench_update_cycles=9612 bench_bist_cycles=10250 bench_single_channel_symbol_cycles=68.04 bench_symbol_cycles=47.49 synth_cells=1.0495e+05 die_area_um2=1.1267e+07 core_area_um2=6.9215e+06 cell_area_um2=2.2617e+06 wire_length_um=7.1126e+06 power_mw=78.869 period_ns=8.695 setup_slack_ns=0.02762 hold_slack_ns=0.063965 timed_endpoints=72612 exceptions=19 excepted_endpoints=29062 max_delays_ns=38 probe_round_cycles=1.1534e+05
   SIGNOFF PASS pipirima: 30 passed; not applicable: frozen, rebuilt, levels, faults

The verdict came at 02:31, after 16,463 s, with ``release: true`` in ``report.json``. The release items, as printed and as ``report.json`` gives them:

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - record
     - pass, 21 of 21: no figure missing from ``runs/signoff.csv`` and none recorded but not measured; each of the 19 figures equal to run G's record (for example ``setup_slack_ns`` 0.02762, recorded as 0.02762, within 0.174; ``power_mw`` 78.869, recorded as 78.869, within 1.58; ``excepted_endpoints`` 29062, recorded as 29062)
   * - rebuilt
     - not applicable: no ``[[rebuilt]]`` view is listed
   * - faults
     - not applicable: no ``[[fault]]`` is listed for this run
   * - frozen
     - not applicable: the configuration freezes nothing
   * - levels
     - not applicable: no macro is a hardened block with a GDS and no netlist (its figure ``all_levels_cells`` is 96,051)
   * - goals
     - pass, 4 of 4: probe round 115,344 cycles (at most 144,000), 47.49 cycles a symbol (at most 48), BIST 10,250 cycles (at most 16,000), die area 1.1267e+07 um2 (at most 1.1267e+07)

The exceptions check's note names the in-clock false path at ``constraints/func.sdc:28`` as needing the project's proof, which the specification's table of timing exceptions gives (Clocks and resets, Timing exceptions).

The power and IR run in BIST activity, beside it, passed power (86.927 mW) and IR. ``signoff/pending`` is empty, and nothing was open.

The sign-off took 4 h 34 min against run G's 2 h 26 min. Its timing sessions wrote their path tables one at a time per mode on one thread each: func's slow corner from 21:58 to 00:14, bist's slow and fast corners from 00:13 to about 02:25. Run G's sign-off of the same configuration took 8,779 s; the cause of the difference was not looked into.

Surviving mutants
~~~~~~~~~~~~~~~~~

The mutants check passed with four survivors, as printed::

   note: survivor 7 (all): rtl/mbist.sv:110: bit 1 of a constant inverted in 'step == 3'd3', in the logic of u_core.u_mbist.bist_en (Yosys's $eq, pin B, bit 1 of 2)
   note: survivor 10 (all): rtl/dfe.sv:185: u_core.u_dfe.fetch_sym[1] inverted (Yosys's $dff, pin Q, bit 1 of 5)
   note: survivor 13 (all): rtl/sram_wrap.sv:76: u_core.u_corr1.bist_wen_q stuck at 1
   note: survivor 26 (all): rtl/scheduler.sv:595: 'update_busy && !upd_done' stuck at 1 in 'update_busy && !upd_done && !update_done_pending', in the logic of u_core.u_scheduler.timer

These are run G's three and the fourth that the README expected at a release, ``rtl/sram_wrap.sv:76``, which only the three BIST fault runs kill. Those runs are ``[[extra_bench]]`` entries, which the command does not count at a release. In run G's sign-off, which was not a release, the mutants check counted them and printed no survivor at ``sram_wrap.sv``. They last ran in this session, beside run S: ``signoff run signoff/pipirima.toml --only lock,bench`` in a separate clone of ``2791417`` built the bench (its bench check lists the twelve ``[[run]]`` entries and not the extra ones), and that bench binary then ran each entry's plusargs with ``+period_ns=8.695``. Each of the three printed its fault (``stuck1 at word 000001a5 bit 37`` in ``u_corr1``, ``transition at word 000001ff bit 0`` in ``u_ring2``, ``coupling at word 00000100 bit 63`` in ``u_dint0``) and ``BENCH PASS``, and exited with status 0.

Own checks and reports
~~~~~~~~~~~~~~~~~~~~~~

The own checks of ``make signoff`` passed on run S's final database:

- floorplan: die 3356.640 um square, 52.2% utilization, 64 pads with the pad list, keep-out empty;
- macro paths: ``MACRO PATHS PASS: 2520 macro pins at least 0.43 ns on 6_final.odb``. The worst of them is 1.336 ns, from ``u_ring2``'s ``A_CLK`` to ``rdata[53]`` (read data to capture); the worst into a functional port is 5.622 ns at ``u_dint0``'s ``A_WEN``, and into a BIST port 5.601 ns at ``u_dint1``'s ``A_BIST_WEN``;
- electromigration: ``EM PASS``;
- scan: ``SCAN CHECK PASS``, 8 chains of 1,785 or 1,786 flops, 0.06% apart, 14,281 of 14,281 scan flops, ``scan enable: 0 scan flops not enabled by the scan_en pad``;
- scan shift: ``SCAN SHIFT PASS``, 0 wrong of 300 to 302 bits on each chain;
- four-state: ``XPROP PASS``.

``make signoff`` ended with status 0 at 02:52. ``make reports`` wrote the timing summary, the IR summary and drop map and the cell growth, which are equal byte for byte to run G's in ``runs/run_g/`` (``cmp``), and the clock-tree reports, of which ``runs/run_s/`` holds func and shift at the slow corner.

Release commit and flow inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 is commit ``5b4d2c3``, the commit that completes this record (its last lines and two README wording fixes follow the commit that adds the verdict). A tag was also set on it in the working repository, but tags are not delivered with the repository, so the release is named by its commit. ``git diff --stat 2791417 5b4d2c3 -- rtl constraints flow signoff tb design.json Makefile``, between run S's checkout and the release commit, prints nothing, so the released flow inputs are those that run S signed off. The commits between them touch ``README.rst`` and ``runs/`` only (``git diff --stat 2791417 5b4d2c3`` lists no other path).
