Runs
====

Every run of the flow on the full RTL is listed here, oldest first. Up to placement, timing is at the slow corner (1.08 V, 125 C) with the derates of the functional constraints and ideal clocks, from the flow's own reports or from its saved databases read again. From the clock tree on, clocks are propagated and the figures come from the stage's own report, on placement parasitics after the tree and on the router's parasitics after global route. Hold is given at the fast and the slow corner, or at the worse of the two where the report gives one figure. Rows marked sign-off are timed by the sign-off command on its own extraction.

Logic cells are the cells after synthesis without macros, pads and ABC's buffers. Cell area is that of the standard cells in the database at the stage reached (for a synthesis, including ABC's buffers), and utilization counts cells and macros over the core, as the floorplan check does.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 8 8 10 8 6 8 8 8

   * - run
     - RTL
     - stage reached
     - setup WNS (ns)
     - TNS (ns)
     - hold WNS, fast and slow (ns)
     - overflow
     - DRC
     - cell area (mm2)
     - utilization
     - logic cells
   * - synthesis 1
     - working tree before ``bf21dda``
     - synthesis
     - not timed
     -
     -
     -
     -
     - 1.634
     -
     - 106,947
   * - synthesis 2
     - working tree before ``bf21dda``
     - synthesis
     - not timed
     -
     -
     -
     -
     - 1.661
     -
     - 104,757
   * - placement 1
     - working tree before ``91295fe``
     - detailed placement
     - -7.736
     - -8385.4
     - -0.291, -0.700
     - not routed
     - not run
     - 1.920
     - 50.7%
     - 104,757
   * - placement 2
     - working tree at ``91295fe``
     - detailed placement
     - report not kept
     - report not kept
     - not kept
     - 0
     - not run
     - 1.943
     - 51.1%
     - 105,937
   * - placement 3
     - working tree before ``cffd3a4``
     - detailed placement
     - -0.908
     - -99.4
     - -0.291, -0.700
     - not routed
     - not run
     - 1.821
     - 49.2%
     - 95,700
   * - placement 4
     - ``cffd3a4``
     - detailed placement, floorplan check
     - -1.213
     - -92.1
     - -0.291, -0.700
     - not routed
     - not run
     - 1.821
     - 49.2%
     - 95,700
   * - synthesis 5
     - ``cffd3a4``
     - synthesis
     - not timed
     -
     -
     -
     -
     - 1.515
     -
     - 95,700
   * - repair trial on placement 4
     - ``cffd3a4``
     - setup repair, rebuffering on
     - -0.235
     - -2.09
     - not read
     - not routed
     - not run
     - 1.822
     - 49.2%
     - 95,700
   * - placement 4 netlist, ``test_mode`` held in global placement
     - ``cffd3a4``
     - setup repair, rebuffering on
     - -2.067
     - -61.26
     - not read
     - not routed
     - not run
     - 1.814
     - 49.1%
     - 95,700
   * - placement 4 netlist, both test pins held in global placement
     - ``cffd3a4``
     - setup repair, rebuffering on
     - -1.690
     - -50.64
     - not read
     - not routed
     - not run
     - 1.818
     - 49.1%
     - 95,700
   * - placement 4 netlist, global placement not timing-driven
     - ``cffd3a4``
     - detailed placement, repair stopped
     - -10.82
     - -16,849
     - not read
     - not routed
     - not run
     - not read
     -
     - 95,700
   * - placement 5
     - ``33ecc64``
     - setup repair
     - -0.113
     - -0.494
     - -0.291, -0.700
     - not routed
     - not run
     - 1.821
     - 49.2%
     - 95,470
   * - placement 6, rebuffering on
     - ``4b7f38e``
     - setup repair
     - -0.374
     - -0.374
     - -0.291, -0.700
     - not routed
     - not run
     - 1.835
     - 49.4%
     - 94,897
   * - placement 6
     - ``4b7f38e``
     - setup repair
     - +0.139
     - 0
     - -0.291, -0.700
     - not routed
     - not run
     - 1.834
     - 49.4%
     - 94,897
   * - placement 6 netlist, one timing-driven iteration
     - ``4b7f38e``
     - detailed placement, repair stopped
     - -2.845
     - -645.9
     - not read
     - not routed
     - not run
     - not read
     -
     - 94,897
   * - CI flow from an empty build folder
     - ``4b7f38e``
     - global placement, early sign-off, floorplan check
     - -0.787
     - -42.05
     - -0.294, -0.708
     - not routed
     - not run
     - 1.833
     - 49.3%
     - 94,897

   * - pilot, clock tree (``build/flow_x``)
     - ``4b7f38e``
     - clock tree, repair
     - -0.032
     - -0.092
     - +0.148
     - not routed
     - not run
     - 2.174
     - 54.6%
     - 94,897
   * - pilot, global route 1
     - ``4b7f38e``
     - global route, setup repair stopped
     - -0.752
     - not kept
     - not read
     - 0
     - not run
     - not read
     -
     - 94,897
   * - pilot, global route 3
     - ``4b7f38e``
     - global route, repair, antennas
     - -1.058
     - -32.16
     - -0.008
     - 0
     - not run
     - 2.208
     - 55%
     - 94,897
   * - routability-driven placement (``build/flow_y``)
     - ``4b7f38e``
     - clock tree, repair stopped
     - -1.126 before repair
     - -139.2 before repair
     - not read
     - not routed
     - not run
     - not read
     -
     - 94,897

   * - pilot, detailed route 1
     - ``4b7f38e``
     - detailed route, antenna repair failed (DPL-0036)
     - not timed
     -
     -
     - 0
     - 0 (router)
     - 2.208
     - 55.2%
     - 94,897
   * - clean checkout, clock tree
     - ``3f7f5d6``
     - clock tree, repair
     - +0.030
     - 0
     - +0.141
     - not routed
     - not run
     - 2.164
     - 54%
     - not read
   * - clean checkout, global route
     - ``3f7f5d6``
     - global route, repair, antennas
     - -0.635
     - -42.4
     - -0.004
     - 0
     - not run
     - 2.197
     - 55%
     - not read
   * - fallback, clean checkout
     - ``56d9ce6``
     - sign-off, cut short (gate-level simulation, DRC and LVS stopped by a process kill)
     - -0.906 (sign-off)
     - -93.2
     - -0.035 (func, slow); -1.345 (shift)
     - 0
     - not counted
     - 2.198
     - 55.0%
     - 103,630
   * - first full pass, clean checkout
     - ``9d97832`` (RTL ``62ac13d``)
     - ``make signoff`` to the end: GDS, sign-off in every mode, own checks
     - -0.486 (sign-off)
     - -9.51
     - +0.034 (func, fast); -1.128 (shift, slow)
     - 0
     - density only (29 markers)
     - 2.226
     - 51.7%
     - 103,303
   * - ECO trial on the first pass's route (``ecox``)
     - ``9d97832``, ECO scripts of ``f1db1b3``
     - ECO in func and shift on sign-off's extraction, sign-off's ``slack`` group
     - -0.383 (sign-off)
     - -6.95
     - func met; -0.020 (shift, slow)
     - 0
     - not run
     - not read
     -
     -
   * - run A, second full pass
     - ``d758bd5``
     - global route
     - -0.118 (report mixed with shift constraints)
     -
     - +0.073
     - 0
     - not run
     - 2.248
     - 52%
     -
   * - run A
     - ``d758bd5``
     - ECO, sign-off
     - +0.026 (sign-off)
     - 0
     - +0.054 (fast), +0.182 (slow)
     - 0
     - not run
     -
     -
     -
   * - run B
     - ``7c60793``
     - global route, stopped in detailed route
     - -0.056
     - -0.31
     - +0.099
     - 0
     - not run
     -
     -
     -
   * - run C1, third full pass
     - ``2649cf8``
     - global route, stopped in the SPI tap search
     - -0.945 after the tree (``5_cts_timing.rpt``)
     - -4.89
     - +0.142
     -
     - not run
     - 2.211 (tree)
     - 51%
     -
   * - run C2
     - ``1b09363``
     - global route, stopped (EST-0104)
     -
     -
     -
     -
     - not run
     -
     -
     -
   * - run C3
     - ``bbef83a``
     - global route, stopped (EST-0104 in ``repair_design``)
     -
     -
     -
     -
     - not run
     -
     -
     -
   * - run C4
     - ``f85404d`` (stages up to the tree from ``2649cf8``)
     - global route
     - -0.143
     - -1.27
     - +0.092
     - 0
     - not run
     - 2.261
     - 52%
     -
   * - run C4
     - ``f85404d``
     - detailed route, flow extraction
     - -0.242
     - -2.42
     - -0.009
     - 0
     - 0
     -
     -
     -
   * - run C4
     - ``f85404d``
     - ECO, flow extraction
     - -0.064
     - -0.12
     - +0.031
     - 0
     - 0
     -
     -
     -
   * - run C4, sign-off
     - ``f85404d``
     - sign-off of the final database
     - -0.064 (sign-off)
     - -0.12
     - +0.031 (slow), +0.033 (fast)
     - 0
     - 0
     - 2.261
     - 52.2%
     - 96,261
   * - run D, second functional ECO pass on run C4's ECO database
     - ``f85404d``
     - ECO trial, not routed (see ``13_third_full_pass.rst``)
     - +0.014 (repair's own figure)
     -
     - +0.031
     -
     - not run
     -
     -
     -
   * - run E, fourth full pass
     - ``67d9151``
     - global route
     - -0.283
     - -7.56
     - +0.065
     - 0
     - not run
     -
     -
     -
   * - run E
     - ``67d9151``
     - detailed route, flow extraction
     - -0.073
     - -0.15
     - +0.049
     - 0
     - 0
     -
     -
     -
   * - run E
     - ``67d9151``
     - ECO (functional, shift, functional), flow extraction
     - -0.097
     - -0.20
     - +0.049
     - 0
     - 0
     -
     -
     -
   * - run E, sign-off
     - ``67d9151``
     - sign-off of the final database
     - -0.097 (sign-off)
     - -0.20
     - +0.104 (slow), +0.049 (fast)
     - 0
     - 0
     - 2.262
     - 52.2%
     - 96,051
   * - ECO trial F on run E's routed database
     - ``67d9151``, ``flow/eco.tcl`` of ``7dd122f``
     - ECO, functional pass with repair rounds, flow extraction
     - -0.027
     - -0.03
     - +0.049
     -
     - 0
     -
     -
     -
   * - ECO trial F, second pass
     - ``67d9151``, ``flow/eco.tcl`` of ``7dd122f``
     - ECO, second functional pass with repair rounds, flow extraction
     - -0.001
     - -0.00
     - +0.049
     -
     - 0
     -
     -
     -
   * - run G, fifth full pass
     - ``078b3ee``
     - global route
     - -0.292
     - -5.02
     - +0.101
     - 0
     - not run
     -
     -
     -
   * - run G
     - ``078b3ee``
     - detailed route, flow extraction
     - -0.215
     - -0.62
     - +0.064
     - 0
     - 0
     -
     -
     -
   * - run G
     - ``078b3ee``
     - ECO (functional, shift, functional), flow extraction
     - +0.028
     - 0
     - +0.064
     - 0
     - 0
     -
     -
     -
   * - run G, sign-off
     - ``078b3ee``
     - sign-off of the final database
     - +0.028 (sign-off)
     - 0
     - +0.157 (slow), +0.064 (fast)
     - 0
     - 0
     - 2.262
     - 52.2%
     - 96,051
   * - run G, release run (two attempts)
     - ``078b3ee``, pending list of ``df6838a``
     - stopped for memory beside run G's sign-off, no verdict
     -
     -
     -
     -
     -
     -
     -
     -
   * - run R, release run
     - ``3bba28b`` (flow inputs of ``078b3ee``)
     - ECO, stopped at the session's end before sign-off, no verdict
     - tree -1.571, global route -0.292, route -0.215, equal to run G
     - -0.620 (route)
     - +0.064 (route)
     - 0
     - 0
     -
     -
     -
   * - run S, release run
     - ``2791417`` (flow inputs of ``078b3ee``), run R's build reused through detailed route
     - release sign-off: SIGNOFF PASS, 30 passed, release bars met
     - +0.028 (sign-off), equal to run G
     - 0
     - +0.064 (fast)
     - 0
     - 0
     - 2.262
     - 52.2%
     - 96,051
   * - release 1.1 tree trials t1 to t12
     - ``5b4d2c3`` with ``flow/cts.tcl`` as each trial states, run R's ``4_scan.odb``
     - clock tree, before repair (``18_release_1_1.rst``)
     - not read
     -
     -
     -
     - not run
     - not read
     -
     -
   * - run H, release 1.1 tree on release 1.0's placement
     - ``81d1830``, run R's stages through scan reused
     - clock tree, repair
     - +0.086
     - 0
     - +0.093 (func), +0.110 (shift)
     - not routed
     - not run
     - 2.040
     - 49.0%
     - 96,051
   * - run H
     - ``81d1830``, run R's stages through scan reused
     - global route, repair, antennas
     - -0.149
     - -1.02
     - +0.083 (func)
     - 0
     - not run
     - 2.088
     - 49.7%
     - 96,051
   * - run I, every release 1.1 change on release 1.0's outline (three stopped attempts at the tree stage)
     - ``f4fd313`` (synthesis to global placement built at ``30a6be3``, same inputs)
     - clock tree, repair
     - +0.009
     - 0
     - +0.093 (func), +0.076 (shift)
     - not routed
     - not run
     - 1.963
     - 47.9%
     - 94,334
   * - run I
     - ``f4fd313``
     - global route, repair, antennas
     - -0.507
     - -4.53
     - +0.075 (func)
     - 0
     - not run
     - 2.013
     - 48.6%
     - 94,334
   * - run H
     - ``294e2de`` (``81d1830`` with the route stage's fix of ``7d3cc88``)
     - detailed route, flow's extraction
     - -0.080
     - -0.08
     - -0.062 (worst of both corners, endpoint not read)
     - 0
     - 0
     - not read
     - 
     - 96,051
   * - run J, release 1.1 on its 2540.16 um core
     - ``ebeb173`` (run I's synthesis, same inputs)
     - clock tree, repair
     - -0.247
     - -1.79
     - +0.100 (func)
     - not routed
     - not run
     - 1.951
     - 51.2%
     - 94,334
   * - run J
     - ``d659701``, global-route session alone (its tap session done at ``ebeb173``, same inputs)
     - global route, repair, antennas
     - -0.900
     - -6.58
     - +0.074 (func)
     - 0
     - not run
     - 2.004
     - 52.0%
     - 94,334
   * - run K, solver lanes in a strip of the spine (not in the committed flow)
     - run J's flow with the lane region, legalization after global placement and the tie trade's region rule
     - placement, repair (stopped on a tie at 67.1 um)
     - -8.237
     - -1757
     - not read
     - not routed
     - not run
     - 1.879 (global placement)
     - 50.1% (global placement)
     - 94,334
   * - run K3, soft 30% blockages over the east bands (not in the committed flow)
     - run J's flow with the blockages in global placement
     - placement, repair
     - +0.155
     - 0
     - not read
     - not routed
     - not run
     - not read
     - 
     - 94,334
   * - run K2, solver lanes in a 600 by 1595 um region (not in the committed flow)
     - run K's flow with the shorter region
     - global placement, stopped in its legalization (DPL-0036)
     - not timed
     - not timed
     - not read
     - not routed
     - not run
     - 
     - 
     - 94,334
   * - run T, attempts 1 and 2, the repaired RTL on release 1.0's flow
     - ``92b1d59``, then ``7273f2c`` (``19_rtl_repairs.rst``)
     - global route, stopped for the next RTL change
     - tree +0.056, then -1.516
     - 0, then -23.20
     - +0.145, then +0.142 (fast, tree)
     - not read
     - not run
     - not read
     -
     - not read
   * - run T, attempt 3
     - ``4eb3490``
     - final database (the ECO found no violation in func and shift), GDS and views in the next session, sign-off: SIGNOFF FAIL on ``clk_link``'s port skew (0.648 ns, at most 0.6), mutants open
     - tree -0.113, global route -0.224, route +0.010, sign-off +0.010
     - -1.525 (global route), 0 (route and sign-off)
     - +0.015 (route, fast), +0.015 (sign-off, fast)
     - 0
     - 0
     - 2.256
     - 52.1%
     - 96,003
   * - run V, the port skew stage on run T's build
     - ``4eb3490`` (flow of ``5928768``)
     - final database, GDS and views, sign-off: SIGNOFF FAIL only on the stale pending row of the port skew (every clocks item passed, port skew 0.060 ns at most), mutants open
     - stage +0.010, sign-off +0.010
     - 0 (stage and sign-off)
     - -0.123 after the move, +0.073 after the hold pass (fast, stage), +0.073 (sign-off, fast), +0.024 (sign-off, slow)
     - 0
     - 0
     - 2.256
     - 52.1%
     - 96,003

Rows of trials show the run that they were made for. A trial that stopped before the setup repair gives its figures after ``repair_design`` and detailed placement. The CI row is timed after global placement, before ``repair_design``. Placement 6 was built twice, at eight threads and at one, with the same result to the last digit.

Records
-------

- First synthesis: the size of the full RTL, and why ``SOLVER_LANES`` stays at 2 (``01_first_synthesis.rst``).
- Die resize after the first synthesis (``02_die_resize.rst``).
- SRAM Liberty capacitance limit, RSZ-0169 (``03_sram_liberty.rst``).
- Scan enable left unbuffered by case analysis (``04_scan_enable_slew.rst``).
- Placements 1 to 4 (``05_placement.rst``).
- Setup repair at placement, with the global placement trials (``06_setup_repair.rst``).
- Run time of the CI flow (``07_ci_flow.rst``).
- Clock tree and global route in the pilot folder, and the correlation unit's one-stage multipliers (``08_tree_and_global_route.rst``).
- Stream, seal ring, fill and DRC on a trial database (``09_gds_trial.rst``).
- The first full pass from a clean checkout, with the extraction calibration and the ECO trial (``10_first_full_pass.rst``).
- Parasitic correlation of the flow's estimate against sign-off's extraction (``11_parasitic_correlation.rst``).
- The second full pass, runs A and B, with the mode change inside a stage (``12_second_full_pass.rst``).
- The third full pass, run C in four attempts, and the ECO trial D (``13_third_full_pass.rst``).
- The fourth full pass, run E, with the ECO trials F and the scan stitcher's synchronizer order (``14_fourth_full_pass.rst``).
- The fifth full pass, run G, with the ECO's setup margin, and two release runs stopped for memory (``15_fifth_full_pass.rst``).
- Release 1.0: run R, stopped before its sign-off, with the scan-enable item's failure on a bad database and the tie cells by pin; run S, the release run on run R's build, with its verdict, surviving mutants, own checks and the release commit (``16_release.rst``).
- Release 1.0's recovery analysis: clock-tree power by step and level, hold cells by endpoint class, the stage-to-sign-off hold correlation, tie cells and constant gate inputs (``17_recovery.rst``).
- Constant gate inputs removed in synthesis (``17_synthesis_constants.rst``) and tie cells shared (``17_ties.rst``).
- Release 1.1: the tree trials, run H (the new tree on release 1.0's placement, to detailed route), run I (every release 1.1 change on release 1.0's outline) and run J (release 1.1 on its own outline) (``18_release_1_1.rst``).
- The RTL repairs after release 1.0, their tests, and run T, the repaired RTL on release 1.0's flow (``19_rtl_repairs.rst``).
- Run T's GDS, views and sign-off, the three attempts at the mutants check, and the bench's link output timing check on a netlist (``20_repaired_signoff.rst``).
- The port skew of ``clk_link``: its cause, the port skew stage with its hold pass, and run V's sign-off (``21_port_skew.rst``).
- Equalizer trials on the reference model, which are not flow runs (``model_equalizer.rst``).

The picture in ``doc/layout.png`` shows the final database of run V, without filler cells. ``make layout-picture`` writes it from ``build/flow/6_final.odb``.
