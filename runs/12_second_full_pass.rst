Second full pass
================

Run A is a clean checkout of ``d758bd5`` (the flow parasitics fitted to sign-off's extraction, the clock gates' and test clock taps, shift-mode hold repair in the tree and global-route stages, the registered excess and channel record, and the supply pad stubs). It ran ``make final FLOW_THREADS=8`` from an empty ``build/`` in ``/var/cache``. Run B is a clean checkout of ``7c60793``, which differs from run A only by the mode change inside a stage (below), at six threads.

Stages
------

.. list-table:: Slow corner for setup, flow reports
   :header-rows: 1

   * - stage
     - run A setup WNS, TNS (ns)
     - run B setup WNS, TNS (ns)
     - hold WNS (ns), run A, run B
     - source
   * - clock tree, after repair
     - +0.015 in ``clk_core`` (the report's worst, -4.761 on ``bist_fail``, is not a path of any mode)
     - +0.011, 0
     - +0.144, +0.144
     - ``5_cts_timing.rpt``, placement parasitics
   * - global route, after repair
     - -0.118 in ``clk_core`` (report mixed with the shift constraints)
     - -0.056, -0.31
     - +0.073, +0.099
     - ``5_1_grt_timing.rpt``, flow parasitics of ``flow/rc.tcl``
   * - detailed route
     - -0.331, -6.20
     - stopped in detailed route
     - +0.054
     - ``5_2_route_timing.rpt``, sign-off's extraction

The first pass read -0.428 ns at global route and -0.929 ns on sign-off's extraction of its routed database, a gap of 0.50 ns. In run A the global-route repair ended at +0.028 ns on the fitted parasitics, and sign-off's extraction of the routed database read -0.331 ns. Part of that gap comes from the hold repair, legalization and reroute that follow the setup repair in the stage, and the stage's own report, read with mixed constraints (below), cannot tell how much. Global route cleared its overflow with extra rounds in both runs and ended with none (Metal2 27.2%, Metal3 23.8% of capacity). Detailed route of run A reached zero violations in its twelfth iteration (922,320 vias), and its antenna round left none.

The worst path on run A's routed database runs in the solver from the ``dfe`` flag to the entry registers of lane 1, through three ``buf_1`` wire buffers that drive 0.11 to 0.14 pF. Its launch clock arrives at 3.014 ns and its capture clock at 2.411 ns, so 0.6 ns of the tree's skew runs against it::

   u_core/u_solver/dfe$_DFFE_PN0P_/CLK                          3.014
   u_core/u_solver/place47391/X (sg13g2_buf_1)   0.140 pF       8.010
   u_core/u_solver/place43964/X (sg13g2_buf_1)   0.113 pF      10.363
   u_core/u_solver/g_lane[1].g_entry[12].value[24]$_DFF_P_/D   10.845   slack -0.331

The registered excess (``ec0abca``) and channel record (``51eaf87``) removed the first pass's worst paths: ``op_b1`` and the scheduler's records are no longer among the 43 endpoints that fail on sign-off's extraction.

Mode changes inside a stage
---------------------------

The tree stage of run A printed a worst slack of -4.761 ns on ``bist_fail`` after its functional repair, and spent that repair on it. No mode has such a path. ``read_sdc`` adds to the constraints already read, so after the shift file (read for the test clock taps) the functional constraints still held the shift file's output delays on the status pins, ``rst_n`` under case analysis, and its ``clk_core`` input delays on the scan pins. The shift hold repair in the global-route stage likewise kept the functional hold false paths on ``bist_start`` and the status outputs. A timing session that read ``func.sdc`` and then ``shift.sdc`` wrote 42,912 more lines with ``write_sdc`` than one that read ``shift.sdc`` alone, and none fewer.

Commit ``7c60793`` adds ``read_mode``, which deletes the clocks (their port delays and clock exceptions go with them), the port exceptions and the test pins' case analysis before it reads a mode. After each change ``write_sdc`` matched a session that read the file alone, for func, shift and bist. Run B shows the effect: after the test clock taps the tree stage read -0.345 ns where run A read -5.145 ns, its functional repair met setup (+0.082 ns) instead of stopping on ``bist_fail``, and global route ended at -0.056 ns. Both runs added the same hold buffer area in the tree stage (+3.9%).

Run B was stopped in detailed routing to give run A's ECO and sign-off the machine, so ``7c60793`` has been through global route only. Run A's ECO and sign-off read each mode in a session of its own, so they are not affected.

ECO
---

Each ECO pass times the routed wires on sign-off's SPEF files, made by a run of the ``parasitics`` group. In sign-off 1.6d that group also runs every mode's timing at every corner, which took over 40 minutes a run on this design. The SPEF files are written in the first minute, and the recipe only tests that they exist, so each of run A's three parasitics runs was ended once both files were complete and stable. The files are the command's own output, and the verdict of those runs was not used.

The functional pass started at -0.331 ns (43 endpoints) and resized four cells. The shift pass started at -0.840 ns of hold on one endpoint (``u_tx_fifo`` pointer synchronizer, SCD), where the first pass had 35, and added two hold buffers. Both rerouted their nets without a violation or an antenna. On sign-off's extraction of the result the stage's report read +0.026 ns of setup and +0.054 ns of hold.

Sign-off
--------

The sign-off command ran on run A's final database with the GDS, hand-off and check files of ``aab65a4`` in the checkout (fill, hand-off views, pad list), which change no stage up to the final database. The stage had not streamed the GDS when the command started, because the run was started as ``make -n signoff``, which runs the recipe's command line but not the stages, so drc and lvs found no GDS. The gds and hand-off stages then ran, and the decks run on that GDS in a run of their own. The command also ran without ``--record``, so ``record`` compares with the first pass's figures and fails.

.. list-table:: Sign-off of run A, every mode and corner
   :header-rows: 1

   * - check
     - result
   * - setup, func and bist
     - met: +0.026 ns slow, +3.242 ns typical, +4.231 ns fast (first pass -0.486 ns, 86 endpoints)
   * - setup, shift
     - met: +1.374 ns slow
   * - hold, func and bist
     - met: +0.182 ns slow, +0.126 ns typical, +0.054 ns fast
   * - hold, shift
     - met: +0.133 ns slow, +0.105 ns typical, +0.064 ns fast (first pass -1.128 ns, 35 endpoints)
   * - clocks
     - open: clock slew at the typical corner 268.3 ps (at most 150) at 20 of 14,303 clock pins; port skew in shift 1.260 ns (at most 1.2) at ``u_spi_slave.addr[0]``, clocked at 1.513 ns against a mean of 2.773 ns
   * - electrical
     - open: 2.687 ns (at most 2.507) on 15 pins of the net that drives the link clock mux select, with four antenna diodes; ``u_ring2``'s address slew and the 16-load gated roots of the first pass are gone
   * - constrained
     - fail: ``clk_link`` to ``clk_core`` paths into five chain-head SCD pins and ``clk_link`` to ``spi_sck`` into ``u_spi_slave.miso`` SCD have no bound
   * - crossings
     - fail: ``smp_data[4]`` reads as asynchronous into ``u_link_rx.link_byte[4]``
   * - rtl
     - fail: ``u_deinterleaver.dint0_addr[2:8]`` still differ; ten ``u_dfe.u_slicer.metric`` registers have no partner
   * - drc, lvs
     - not run on a GDS in this run (see above)
   * - passing
     - bench, coverage, mutants, gatesim, size, equiv, structure, placement, macros, grid, routing (no violation), antenna, power (78.4 mW in the workload, typical corner), IR (0.24%, 2.9 mV), corners, parasitics, sdc, exceptions, goals

Setup and hold now pass in every mode at every corner. The registered excess and channel record removed the first pass's worst paths, the fitted parasitics let the tree and global-route repair see most of what sign-off sees, and the shift-mode hold repair left the ECO one endpoint.

Causes of what is open
----------------------

- ``constrained`` and ``crossings`` both come from ``efa96da``'s false path from the scan pads to the chain heads (``set_false_path -setup -from smp_data -to`` the heads' SCD pins). In func the pads are timed against ``clk_link``, so the paths from them into the ``clk_core`` and ``spi_sck`` chain heads are crossings, and the false path overrides their ``set_max_delay`` bound. It also leaves ``smp_data[4]`` with no timed path to its ``clk_link`` chain head, so the crossing check takes that input as asynchronous. The fix is to drop the pad false path and let the crossing bounds time these paths (8 ns from the pad), with a ``clk_link`` to ``spi_sck`` bound for ``u_spi_slave.miso``. It changes ``func.sdc``, which every stage reads, so it needs a full run and was not made in this session.
- The shift port skew moved from ``u_spi_slave.miso`` (late) to ``u_spi_slave.addr[0]`` (early). The tree stage put the SPI clock mux's ``clk_core`` input on a net at 1.305 ns, with 0.810 ns of tree behind the mux, against a core median of 2.203 ns on placement parasitics. On the final database the SPI flops arrive at 1.6 ns against a median of 2.9 ns, so the choice made before the tree's repair did not hold. The tap should be chosen again after the repair, against the port registers' mean.
- The net that drives the link clock mux select carries four antenna diodes, which the global-route stage placed after its slew repair. Why the ECO's repair left the net has not been found.

Own checks and BIST activity
----------------------------

The second sign-off run, power and IR in BIST activity, passed: 86.9 mW at the typical corner and 0.24% (2.9 mV) of drop. The own checks on run A's final database all passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan
     - PASS, utilization 52.0% (cells 2.249 mm2, macros 1.351 mm2), every pad placed as ``doc/pads.csv`` lists it, no shape in the keep-out
   * - macro paths
     - PASS, 2,520 macro pins at least 0.43 ns, worst read path 1.361 ns at ``u_dint1``
   * - scan
     - PASS, 8 chains of 1,785 or 1,786 flops (0.06% apart), 14,282 scan flops
   * - scan shift simulation
     - PASS, every chain
   * - four-state simulation
     - PASS, no unknown control output after reset
   * - electromigration
     - PASS, every grid layer and every supply pad in both activities (worst pad 0.31 of its limit)

The first attempt at the floorplan check failed to start, because it ran beside the gds stage and both updated the stage hashes at once (``rm: cannot remove 'build/flow/1_synth.sha.new'``). It passed when run alone.

Clock trees and cell growth
---------------------------

``make reports`` on run A's final database and sign-off's SPEF files (``scripts/clock_tree_report.tcl``), late arrival at the clock pins in ns:

.. list-table::
   :header-rows: 1

   * - clock and group
     - func, slow: min, median, max (skew)
     - func, fast: min, median, max (skew)
   * - ``clk_core``, ungated registers (5,468)
     - 2.721, 3.004, 3.263 (0.542)
     - 1.201, 1.328, 1.505 (0.305)
   * - ``clk_core``, gated registers (8,366 behind 191 gates)
     - 2.459, 2.846, 3.576 (1.117)
     - 1.084, 1.278, 1.700 (0.616)
   * - ``clk_core``, SRAM ``A_CLK`` (9)
     - 2.702, 2.787, 2.938 (0.236)
     - 1.185, 1.235, 1.334 (0.149)
   * - ``clk_link`` (432)
     - 2.695, 2.740, 3.147 (0.452)
     - 1.068, 1.092, 1.299 (0.231)
   * - ``spi_sck`` (37)
     - 1.065, 1.073, 2.496 (1.431)
     - 0.451, 0.455, 1.479 (1.028)
   * - shift: link registers behind their mux (432)
     - 2.592, 2.638, 3.045 (0.452)
     - 1.030, 1.054, 1.261 (0.231)
   * - shift: SPI registers behind their mux (37)
     - 1.592, 1.600, 3.011 (1.418)
     - 0.716, 0.720, 1.745 (1.029)

The ``clk_core`` registers now span 2.46 to 3.58 ns at the slow corner, against 1.22 to 3.79 ns in the first pass, and the link registers behind their mux in shift sit at the core's median instead of 0.8 to 1.1 ns after it. The SPI registers behind their mux are now 1.3 ns early, which is the open port skew. The worst gate (lane 1's ``u_gate_1``, 228 registers) has 0.425 ns of skew among its own registers. The macros' ``A_CLK`` lies 0.1 to 0.2 ns before the ungated median because each macro's clock is taken two levels above its earliest capture register, so that read data leaves the macro early enough for its capture (macro read paths at least 1.36 ns).

Cell area grew 21.1% from global placement to the final database (1.857 to 2.249 mm2, ``build/reports/cell_growth.txt``): clock tree buffers 11.0% (5,222 cells), hold buffers 7.4% (8,420), repair buffers 2.2%, resizing 0.35% and antenna diodes 0.11%. The first pass grew 20.6%. The tree is the largest part, and its buffers average 39 um2, so a tree built with smaller leaf buffers is the next place to look. How the hold buffers divide among the SRAM inputs, which need up to 1.4 ns of hold at the slow corner, and the other endpoints was not measured.

Decks on run A's GDS
--------------------

``signoff run signoff/pipirima.toml --only drc,lvs --out build/signoff/decks`` started at 03:33 on the GDS that the gds stage wrote with the new fill (259 MB). The gds stage's keep-out check passed (no fill and no metal below TopMetal1 in the keep-out, 38.8 um2 of NWell and 11.3 um2 of pSD from the edge cells reported). The DRC decks ended with no marker in the front-end, back-end, well and density tables, beside the 951 ``Pad.fR`` markers inside the kit's pads, which the command notes and does not count:

::

   KLayout DRC run for tables 'main' completed in 1819.46 seconds        back.lyrdb    951 items, all Pad.fR_*
   KLayout DRC run for tables 'nwell nbulay' completed in 1387.85 seconds wells.lyrdb  0 items
   KLayout DRC run for density table completed in 2463.22 seconds        density.lyrdb 0 items

The command's verdict on the DRC was ``PASS  drc          3 of 3 items passed, 3206 s``, with the note that the kit's extra rules were not run (``decks.extra_rules`` is false over 10,000 cells). Density therefore passes, where the first pass failed M2.j and 28 window rules. LVS on the same GDS, new fill included, passed after 78 minutes (``PASS  lvs          22 of 22 items passed, 4657 s``), with the macros, bond pads, pad cells and I/O fillers as black boxes. The decks run ended ``SIGNOFF PARTIAL`` with both of its checks passed.
