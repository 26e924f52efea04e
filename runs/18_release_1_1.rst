Release 1.1: power and area recovery
=====================================

Release 1.1 keeps release 1.0's function, constraints, pads, macros and targets, and changes how the clock tree, the tie cells, the constant gate inputs and the hold margins are chosen. The analysis that each change rests on is in ``17_recovery.rst``, the synthesis change in ``17_synthesis_constants.rst`` and the tie stage in ``17_ties.rst``. This record holds the tree trials, the runs that judge the changes at the tree and at global route on release 1.0's outline, and what is still open.

Clock tree trials
-----------------

Each trial rebuilds the tree from release 1.0's scan-stitched placement (run R's ``4_scan.odb``) with ``flow/cts.tcl`` cut before the timing repair, and is measured on the placement estimate by ``scripts/clock_tree_report.tcl`` (``CHECK_SPEF=placement``) and by ``scripts/tree_power.tcl`` with release 1.0's workload activity. Skew is over every ``clk_core`` register at the slow corner with the functional constraints and derates. The first row is release 1.0's own tree stage (``5_cts_tree.odb``) measured the same way.

.. list-table:: Tree trials on release 1.0's placement, slow corner, placement estimate
   :header-rows: 1

   * - trial
     - change
     - tree power (mW, typical)
     - ``clk_core`` median / max (ns)
     - skew slow / fast (ns)
     - ungated skew (ns)
   * - release 1.0
     - builder's defaults, all ``buf_16``, dummy loads
     - 44.66
     - 3.357 / 4.211
     - 1.243 / 0.704
     - 0.597
   * - t1
     - ``buf_4``, ``buf_8``, ``buf_16`` offered, every buffer sized for 100 ps
     - 20.44
     - 5.171 / 6.630
     - 2.611 / 1.032
     - 0.939
   * - t2
     - only the leaves sized for 100 ps, trunk at ``buf_16``
     - 27.55
     - 3.394 / 4.400
     - 1.425 / 0.701
     - 0.561
   * - t5
     - t2, leaf drivers sized for 60 ps, clock gates tapped toward the ungated median
     - 23.08
     - 3.285 / 4.019
     - 1.159 / 0.522
     - 0.785
   * - t6
     - t5 without the builder's dummy loads
     - 19.95
     - 3.272 / 4.023
     - 1.173 / 0.523
     - 0.776
   * - t8
     - t6, leaves and branch registers tapped as well
     - 20.04
     - 3.353 / 4.659
     - 1.759 / 0.663
     - 0.655
   * - t9
     - t8 with leaves sized for 80 ps
     - 21.15
     - 3.339 / 3.869
     - 1.070 / 0.467
     - 0.761
   * - t10
     - t6 with leaf drivers sized for 45 ps
     - 21.35
     - 3.218 / 3.938
     - 1.088 / 0.497
     - 0.628
   * - t12
     - t6, every tree buffer sized again after the taps
     - 20.91
     - 3.238 / 3.718
     - 0.984 / 0.509
     - 0.533

What the trials showed:

- The builder, left to itself, characterizes only ``buf_16`` and uses it everywhere. Offered three sizes with ``buf_4`` leaves, it still builds the trunk from ``buf_16``. Sizing the trunk by slew alone (t1) put ``buf_4`` on 200 um trunk segments and raised the median arrival from 3.36 to 5.17 ns, which the 5% derate and the hold repair would pay for. The trunk therefore keeps ``buf_16``, and only the leaves and their drivers are sized.
- The leaves and their drivers hold most of the power: levels 15 and 16 of release 1.0's 17-level tree drew 31.7 of 44.9 mW (``17_recovery.rst``). Sized leaves alone take the tree from 44.7 to 27.6 mW (t2), their drivers bring it to 23.1 mW (t5), and leaving out the dummy loads to 20.0 mW (t6).
- Tapping each clock gate on the ungated tree by its registers' median arrival replaced the builder's balancing. It moved 155 of 191 gates in the first pass and 74 in the second, and emptied 71 buffers of the builder's gate tree, which are removed.
- Moving leaf buffers as well (t7, t8) did not converge. The first version let two early leaves feed each other, so t7 lost 3,616 of the 13,832 ``clk_core`` register clock pins from the tree. The stage now stops (FLW-0213) if the clock pins reached from the pads change across the taps. With that fixed, t8 still spread wider than t6, so leaf moves were dropped.
- t6 had a register clock pin at 285 ps, where a leaf driver at 500 um from one of its leaves had been sized before the taps changed its loads. Every tree buffer is now sized again after the taps and the macro feed (t12, 300 buffers), and the worst register clock-pin slew is 103.0 ps at the slow corner on the placement estimate, against the 100 ps aim and the specification's 150 ps at the typical corner.

t12 is the tree of release 1.1. At the tree stage it draws 20.9 mW against release 1.0's 44.7 mW on the same placement, its median arrival is 0.12 ns earlier, and its ``clk_core`` skew is 0.984 ns at the slow corner and 0.509 ns at the fast one, against 1.243 and 0.704 ns. The plan's 0.6 ns at the slow corner is not reached. What is left is inside the large gated subtrees of the solver lanes (``u_gate_1`` of lane 1 spreads 0.5 ns on its own) and between leaves of different load.

Hold margins
------------

The margins of the tree and global-route stages come from release 1.0's correlation of each stage against sign-off at the fast corner (``run_s/recovery_hold_correlation.txt``):

.. list-table::
   :header-rows: 1

   * - stage
     - optimism against sign-off, 99% of endpoints / most (ns)
     - margin, release 1.0
     - margin, release 1.1
   * - tree
     - 0.067 / 0.193
     - 0.15
     - 0.11 (global route's margin plus the 0.02 ns that the tree reads beyond global route at 99%)
   * - global route
     - 0.049 / 0.083
     - 0.10
     - 0.09 (covers the most)
   * - detailed route and ECO
     - 0.000 / 0.003
     - 0.03 (ECO)
     - 0.03 (ECO)

Run H: the release 1.1 tree on release 1.0's placement
------------------------------------------------------

Run H rebuilds the tree stage and global route from release 1.0's scan-stitched placement (run R's stages 1 to 4, reused unchanged) with the tree of t12 and the new hold margins, and nothing else of release 1.1. It isolates what the tree does to timing (RR-2). It ran ``make grt FLOW_THREADS=6`` from ``81d1830``. Figures at the tree stage are from the stage's own report (``5_cts_timing.rpt``), from ``scripts/clock_tree_report.tcl`` on the placement estimate and from ``scripts/tree_power.tcl`` with release 1.0's workload activity, on ``5_cts.odb`` after the stage's repair.

.. list-table:: Tree stage, release 1.0 (run R) against run H, same placement
   :header-rows: 1

   * - figure
     - release 1.0
     - run H
   * - setup, func, slow (WNS / TNS, ns)
     - -1.571 / -6.873
     - +0.086 / 0
   * - setup, shift, slow (ns)
     - +0.440
     - -0.451 (``spi_miso``, see below)
   * - hold, func / shift, fast (ns)
     - +0.145 / +0.017
     - +0.093 / +0.110
   * - tree power, typical (mW)
     - 44.68
     - 20.98
   * - ``clk_core`` median / max arrival, slow (ns)
     - 3.357 / 4.211
     - 3.237 / 3.752
   * - ``clk_core`` skew, slow / fast (ns)
     - 1.243 / 0.704
     - 1.018 / 0.581
   * - ungated skew, slow (ns)
     - 0.597
     - 0.541
   * - worst register clock-pin slew, slow (ps)
     - 112.2
     - 109.8
   * - tree cells (area, um2)
     - 5,325 (210,409)
     - 4,302 (82,417)
   * - hold cells (area, um2)
     - 8,403 (137,223)
     - 5,597 (91,408)
   * - standard-cell area (mm2)
     - 2.214
     - 2.040

Release 1.0's worst setup path at the tree stage ran into solver lane 1's ``cache_re_0`` and ``cache_im_0``, which the builder clocked early behind their gates. With the gates tapped by arrival the stage meets setup before global route.

In scan shift the ``spi_miso`` port misses by 0.451 ns at the tree stage. It is launched on the falling edge by the SPI tree and must reach the pad within half of the 40 ns shift period less the 10 ns output delay. The tree stage now places the SPI mux's ``clk_core`` input by the ungated registers' median (3.26 ns) instead of the gates' clock pins (2.24 ns in release 1.0), so the SPI registers arrive about 0.9 ns later than in release 1.0. The global-route stage chooses that input again on the router's parasitics.

Run H's global route took 1 h 10 min from the tap session to the saved database (06:27 to 07:38 at six threads), with no overflow on any layer. The SPI tap session put the SPI mux's input on ``clknet_2_1_2_clk_core_p2c`` (1.567 ns), which brings the SPI registers to 2.301 to 3.681 ns around the core median of 2.997 ns, and shift setup is met there. Figures below are from the stage report (``5_1_grt_timing.rpt``) and from ``scripts/recovery_analysis.tcl`` on the global-route estimate (``run_h/recovery_5_1_grt_timing.txt``; release 1.0's in ``run_s/recovery_5_1_grt_timing.txt``).

.. list-table:: Global route, release 1.0 (run R) against run H, same placement
   :header-rows: 1

   * - figure
     - release 1.0
     - run H
   * - setup, func, slow (WNS / TNS, ns)
     - -0.292 / -5.022
     - -0.149 / -1.018
   * - setup, shift, slow (ns)
     - not kept
     - +0.520
   * - hold, func, fast (ns)
     - +0.101
     - +0.083
   * - worst clock-gate enable (ns)
     - +0.065 (``g_queue[2]``)
     - +0.084 (``g_lane[1].g_entry[18]``)
   * - worst register clock-pin slew, slow (ps)
     - 138.0
     - 129.1
   * - hold cells (area, um2)
     - 8,444 (137,871)
     - 5,871 (95,875)
   * - overflow
     - 0
     - 0
   * - standard-cell area (mm2)
     - 2.261
     - 2.088

::

   Worst five setup endpoints (slack ns):
      -0.149  u_core/u_solver/sigma_scaled[3]$_DFFE_PP_/D
      -0.130  u_core/u_solver/out_data[3]$_DFFE_PP_/D
      -0.122  u_core/u_solver/sigma_scaled[12]$_DFFE_PP_/D
      -0.096  u_core/u_solver/store_word[35]$_DFF_P_/D
      -0.090  u_core/u_solver/store_word[44]$_DFF_P_/D

Setup at global route is better than release 1.0's -0.292 ns, so the tree passes the plan's bar for detailed routing. The clock-gate enables are all positive and their worst is 19 ps better than release 1.0's. In release 1.0 the same enables lost 0.2 to 0.4 ns from global to detailed route (``17_recovery.rst``), so RR-2 stays open until run H or run I is routed. Of the 2,573 fewer hold cells, the SRAM inputs keep 4,048 against 4,002, and those across the gated and ungated trees (the scan data and register classes) fall from 3,819 to 1,607, as the lower skew between the trees predicts.

Detailed route of run H stopped in its first minutes on a pin with no route guide::

   [ERROR DRT-0222] Pin clkbuf_leaf_20_clk_core_p2c_far0/X is not visited by any guide

The tree stage had given the SPI mux's ``clk_core`` input a far-leaf buffer of its own, and the global-route stage moved that input to another net, so the buffer was left driving nothing. Release 1.0 moved the input off a net that kept other loads. The route stage now removes buffers and inverters without a load before the fillers go in (``7d3cc88``), and in run H it removed 10. That commit was applied to run H's worktree alone, so that only detailed route ran again. An earlier merge of later commits into that worktree had changed its stage hashes; they were computed again at run H's commit and dated before its databases, so that no earlier stage was rebuilt.

Run H's detailed route then ran from 08:28 to 10:27 at eight threads and ended with no DRC violation and no antenna violation (6,884,777 um of wire). Its database was extracted and timed as the ECO stage does before its first pass (``flow/extract.tcl`` and ``flow/timing_report.tcl`` on ``5_2_route.odb``, at four threads), and ``scripts/clock_tree_report.tcl`` read the tree on the same SPEF files (``run_h/clock_tree_5_2_route_func_slow.txt``):

.. list-table:: Detailed route before the ECO, release 1.0 (run R) against run H, same placement
   :header-rows: 1

   * - figure
     - release 1.0
     - run H
   * - setup, func, slow (WNS / TNS, ns)
     - -0.215 / -0.620
     - -0.080 / -0.080
   * - clock-gate enables below zero
     - 5
     - 1
   * - worst register clock-pin slew, slow (ps)
     - 123.9 (sign-off SPEF)
     - 139.1 (``u_scheduler/chan[258]``)
   * - ``clk_core`` arrival over all registers, slow: min / median / max (ns)
     - 2.444 / 2.845 / 3.554 (final, sign-off SPEF)
     - 2.299 / 2.816 / 3.337
   * - ``clk_core`` skew over all registers, fast (ns)
     - not read
     - 0.535
   * - DRC violations after routing
     - 0
     - 0

::

   u_core/u_solver/g_lane[1].g_entry[18].u_gate_entry.u_cell/GATE (sg13g2_slgcp_1)    9.675    9.754   -0.080 (VIOLATED)
   u_core/u_solver/g_lane[1].g_entry[17].u_gate_entry.u_cell/GATE (sg13g2_slgcp_1)    9.877    9.875    0.002 (MET)
   u_core/u_solver/g_lane[1].g_entry[16].u_gate_entry.u_cell/GATE (sg13g2_slgcp_1)    9.881    9.838    0.043 (MET)
   u_core/u_solver/g_lane[0].u_lane/low_1[2][23]$_DFF_P_/D (sg13g2_sdfrbpq_1)   11.034   10.911    0.122 (MET)

The sized tree passes RR-2's bar on release 1.0's placement: detailed route ends at -0.080 ns against release 1.0's -0.215 ns, and one enable is below zero against five. The enables of the solver's matrix entries are still the first to fail, since they sit above their leaves and the tree's skew is still about 1 ns. The worst register clock-pin slew is 139.1 ps at the slow corner, under the specification's 150 ps at the typical corner, so RR-1 holds on routed wires here, though with less room than the plan's 100 ps leaf rule suggested. The stage's worst hold over both corners reads -0.062 ns, while its fast-corner report has none below +0.018 ns (``u_coef0`` ``A_DIN[59]``). That endpoint was not read, and the ECO's hold pass would take it. Run H was not taken through the ECO or sign-off, because its netlist and placement are release 1.0's.

Run I: every release 1.1 change on release 1.0's outline
--------------------------------------------------------

Run I builds the release 1.1 flow from an empty build folder (``make grt FLOW_THREADS=6``), on release 1.0's outline, so that the outline can be derived again from its cell area. Its tree stage stopped three times before it passed:

- At ``6c4127f`` the tie check stopped the tree stage: one legalization had left ``u_ring2``'s ``A_BIST_BM[35]`` 62.3 um from its new tie (FLW-0403).
- At ``2feefd0`` the ties were settled in up to three rounds of grouping and legalization. All three rounds sent that tie back to the same site, 62.3 um away, and the check stopped the stage again.
- At ``1fd9aab`` a tie still beyond 50 um after the rounds trades places with the nearest movable cell of its width. The trade set the location before the orientation, and ``setOrient`` moves the box about the origin, so the tie and the ``buf_1`` landed one row off and overlapped their neighbours (DPL-0033).
- At ``f4fd313``, with the orientation set first, the tree stage passed. One tie traded places with a ``buf_1``, and the largest tie distance is 49.1 um.

Synthesis, the floorplan, the grid and global placement were built once, at ``30a6be3``, and their inputs did not change afterwards. ``make early`` and ``make floorplan-check`` passed on that global placement (``SIGNOFF PARTIAL`` with lock, exceptions, sdc and constrained passed, ``FLOORPLAN PASS`` at 51.3% with the cells grown 1.20 times).

.. list-table:: Tree stage, release 1.0 (run R), run H and run I
   :header-rows: 1

   * - figure
     - release 1.0
     - run H
     - run I
   * - logic cells after synthesis
     - 96,051
     - 96,051
     - 94,334
   * - setup at placement, func, slow (ns)
     - +0.215
     - +0.215
     - +0.112
   * - setup, func, slow (WNS / TNS, ns)
     - -1.571 / -6.873
     - +0.086 / 0
     - +0.009 / 0
   * - setup, shift, slow (ns)
     - +0.440
     - -0.451
     - -0.350
   * - hold, func, fast (ns)
     - +0.145
     - +0.093
     - +0.093
   * - tree power, typical (mW)
     - 44.68
     - 20.98
     - 20.73
   * - ``clk_core`` skew, slow / fast (ns)
     - 1.243 / 0.704
     - 1.018 / 0.581
     - 1.095 / 0.560
   * - worst register clock-pin slew, slow (ps)
     - 112.2
     - 109.8
     - 104.3
   * - tree cells (area, um2)
     - 5,325 (210,409)
     - 4,302 (82,417)
     - 4,297 (81,700)
   * - hold cells (area, um2)
     - 8,403 (137,223)
     - 5,597 (91,410)
     - 6,318 (103,171)
   * - tie cells
     - 10,708
     - 10,708
     - 1,299
   * - standard-cell area (mm2)
     - 2.214
     - 2.040
     - 1.963

Run I's worst setup endpoint at the tree stage is the enable of ``u_gate_3`` in solver lane 0 (+0.009 ns, from ``scale_2``), the path class that RR-2 warns of. Shift mode misses at ``spi_miso`` as in run H, before the global-route stage moves the SPI tap. Run I holds 721 more hold cells than run H at this stage, 149 of them from the shift-mode repair against 81 in run H.

Global route
~~~~~~~~~~~~

Run I's global route ran from 08:27 to 10:18 at six threads, with no overflow. The SPI tap put the SPI registers at 2.238 to 3.675 ns around a core median of 3.026 ns, and the tie check passed (1,299 ties, no trade needed). Figures from the stage report (``5_1_grt_timing.rpt``):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - run H
     - run I
   * - setup, func, slow (WNS / TNS, ns)
     - -0.292 / -5.022
     - -0.149 / -1.018
     - -0.507 / -4.526
   * - setup, shift, slow (ns)
     - not kept
     - +0.520
     - +0.597
   * - hold, func, fast (ns)
     - +0.101
     - +0.083
     - +0.075
   * - standard-cell area (mm2)
     - 2.261
     - 2.088
     - 2.013

::

   u_core/u_solver/g_lane[0].u_lane/low_1[2][24]$_DFF_P_/D   -0.507 (VIOLATED)
   u_core/u_solver/g_lane[0].u_lane/low_1[2][23]$_DFF_P_/D   -0.454 (VIOLATED)
   u_core/u_solver/g_lane[0].u_lane/low_1[2][22]$_DFF_P_/D   -0.436 (VIOLATED)
   u_core/u_solver/g_lane[0].u_lane/low_1[2][21]$_DFF_P_/D   -0.378 (VIOLATED)
   u_core/u_solver/g_lane[0].u_lane/low_1[0][24]$_DFF_P_/D   -0.337 (VIOLATED)

Setup at run I's global route is worse than release 1.0's -0.292 ns, so run I does not meet the plan's bar for detailed routing. The worst endpoints are register paths in solver lane 0 (``low_1``), not clock-gate enables. Run H, with the same tree on release 1.0's netlist and placement, reached -0.149 ns, so the loss comes with run I's netlist or placement: the synthesis change already cost 0.10 ns at placement (+0.112 against +0.215 ns), and the shared ties change the placement. The paths were then read on run I's own databases.

The worst path runs from ``cache_0`` behind ``u_gate_0`` to ``low_1[2][24]`` behind ``u_gate_1`` of lane 0. Its capture clock is 0.41 ns earlier than its launch clock (3.063 against 2.654 ns with the derates), because the gate taps hung ``u_gate_1`` on a leaf of the ungated tree and ``u_gate_0`` on the gate tree, where run H had both gates on one net. That skew was there from the tree stage on. To find where the rest was lost, the global-route stage was run again on run I's ``5_1_tap.odb`` with the same script and thread count, and with the worst path timed after each step (a scratch copy of ``flow/grt.tcl``, not committed). The stage ended at -0.507 ns as before:

.. list-table:: ``low_1[2][24]`` through run I's global-route stage (slack, ns; launch and capture clock pins' late arrival unchanged at 3.063 and 2.933 ns)
   :header-rows: 1

   * - after
     - slack
   * - global route
     - -1.654
   * - slew and capacitance repair, reroute
     - -1.211
   * - setup repair (its own estimate)
     - -0.184
   * - functional hold repair, legalization and reroute
     - -0.490
   * - shift-mode hold repair, legalization and reroute
     - -0.475
   * - antenna repair
     - -0.507

The setup repair had brought the path to -0.184 ns, and 0.31 ns of that was lost when the hold buffers were legalized and the changed nets were routed again. The path is wire-bound (a ``buf_16`` drives 0.211 pF into the one D pin), so the reroute of the repair's own nets and the cells that the legalizer moved cost it most. Run H lost 0.05 ns over the same steps (-0.098 to -0.149 ns). The global-route stage now repairs setup once more after the hold repair, on the rerouted wires, and repairs hold again behind it (``d659701``). The antenna repair's 0.03 ns stays.

Outline estimate
~~~~~~~~~~~~~~~~

The outline is derived from the final cell area, which no release 1.1 run has yet. An estimate from run I's tree stage: run H grew by 0.048 mm2 from the tree stage to global route, and release 1.0 by 0.02% from global route to the final database, so run I's final cells would be about 2.01 mm2. Cells and macros (1.351 mm2) then fill 52% of 6.47 mm2, a side of 2543 um. In whole 30.24 um steps that is 84 steps, a 2540.16 um core (52.1%) and a 3265.92 um die, which is the plan's estimate. Run I's global route then measured 2.013 mm2, against 0.02% growth to the final database in release 1.0. Cells and macros fill 52% of 6.468 mm2, a side of 2543 um, so 84 steps (2540.16 um core, 52.1%, 3265.92 um die) stand. That outline is now in ``flow/outline.tcl`` (``ebeb173``), and run J is the first run on it.

Run J: release 1.1 on its own outline
-------------------------------------

Run J builds the flow of ``ebeb173`` in ``/var/cache/pipirima/b11-j`` at eight threads. Its synthesis inputs equal run I's, so run I's synthesis result was copied in and the stage was not run again (the stage hashes matched). The floorplan, grid, placement, scan and tree stages ran from 10:57 to 11:27, and the tap session of global route ended at 11:45.

The floorplan check passed on run J's global placement (``run_j/floorplan_check_4_1_global_place.txt``)::

   PASS die: 3265.920 x 3265.920 um, planned 3265.92
   PASS core: (362.880, 362.880) to (2903.040, 2903.040) um, planned side 2540.16
   PASS utilization: 49.3% (cells 1.831 mm2, macros 1.351 mm2), 52.1% with cells grown 1.10 times, target 52% within 2 points

With the same script and outline, it failed on run I's global placement at release 1.0's outline (``run_j/floorplan_check_run_i_outside_window.txt``), which is 48.7% with the same growth and lies outside the new window, though inside the old one::

   FAIL utilization: 46.0% (cells 1.835 mm2, macros 1.351 mm2), 48.7% with cells grown 1.10 times, target 52% within 2 points
   FLOORPLAN FAIL: 15 items on 4_1_global_place.odb

``make early`` passed on run J's global placement (``SIGNOFF PARTIAL``, the four early checks passed).

Tree stage
~~~~~~~~~~

.. list-table:: Tree stage (``5_cts.odb``, placement estimate)
   :header-rows: 1

   * - figure
     - release 1.0
     - run I
     - run J
   * - setup, func, slow (WNS / TNS, ns)
     - -1.571 / -6.873
     - +0.009 / 0
     - -0.247 / -1.793
   * - setup, shift, slow (ns)
     - +0.440
     - -0.350
     - -0.384
   * - hold, func, fast (ns)
     - +0.145
     - +0.093
     - +0.100
   * - clock-gate enables below zero (worst, ns)
     - 0 (+0.159)
     - 0 (+0.009)
     - 0 (+0.102)
   * - tree power, typical (mW)
     - 44.68
     - 20.73
     - 22.07
   * - ``clk_core`` arrival, slow: min / median / max (ns)
     - not read / 3.357 / 4.211
     - 2.708 / 3.291 / 3.803
     - 2.876 / 3.351 / 3.704
   * - ``clk_core`` skew, slow / fast (ns)
     - 1.243 / 0.704
     - 1.095 / 0.560
     - 0.827 / 0.414
   * - worst register clock-pin slew, slow (ps)
     - 112.2
     - 104.3
     - 102.2
   * - tree cells (area, um2)
     - 5,325 (210,409)
     - 4,297 (81,700)
     - 4,440 (86,320)
   * - hold cells (area, um2)
     - 8,403 (137,223)
     - 6,318 (103,171)
     - 5,613 (91,654)
   * - tie cells
     - 10,708
     - 1,299
     - 1,292
   * - standard-cell area (mm2)
     - 2.214
     - 1.963
     - 1.951

The smaller core brings the registers closer together, and the tree's skew falls to 0.827 ns at the slow corner, still above the plan's 0.6 ns. The worst setup endpoints are the solver's ``out_data`` and ``store_word`` registers, fed from lane 1 across the spine, where the launch clock is 0.46 ns later than the capture clock and a ``nand2_1`` drives 0.088 pF. The global-route stage repairs them on routed wires. Shift setup misses at ``spi_miso`` before the global-route stage moves the SPI tap, as in runs H and I.

The global-route stage was first started with the script of ``ebeb173``. It was stopped in its slew repair, once run I's replay above had shown the loss after the hold repair, and only its second session (``flow/grt.tcl``, with the change of ``d659701``) was run again, since the tap session's inputs had not changed. Its hash was written for the new script before the session ended.

Global route
~~~~~~~~~~~~

Run J's global-route session ran from 12:44 to 14:47 at eight threads, with no overflow (16.8% of the routing resources used). The setup repair took the functional mode from -1.656 to -0.082 ns on its own estimate. The hold repair, its legalization and the reroute then left the same endpoint at -0.748 ns, and the new second setup pass (``d659701``) brought it only to -0.624 ns. The stage report (``5_1_grt_timing.rpt``) reads:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - run I
     - run J
   * - setup, func, slow (WNS / TNS, ns)
     - -0.292 / -5.022
     - -0.507 / -4.526
     - -0.900 / -6.575
   * - setup, shift, slow (ns)
     - not kept
     - +0.597
     - +0.351
   * - hold, every mode, fast (ns)
     - +0.101
     - +0.075
     - +0.074
   * - cells and macros over the core
     - 49.7% at release 1.0's outline
     - 48.6% at release 1.0's outline
     - 52.0%

::

   u_core/u_solver/g_lane[0].u_lane/high_1[2][23]$_DFF_P_/D (sg13g2_sdfrbpq_1)   11.041   11.940   -0.900 (VIOLATED)
   u_core/u_solver/g_lane[0].u_lane/high_1[2][22]$_DFF_P_/D (sg13g2_sdfrbpq_1)   11.037   11.874   -0.837 (VIOLATED)
   u_core/u_solver/g_lane[0].u_lane/high_1[2][21]$_DFF_P_/D (sg13g2_sdfrbpq_1)   11.059   11.860   -0.801 (VIOLATED)

The worst path is again a lane 0 multiplier, from ``cache_0`` through the operand select into ``high_1[2]``. Its clocks nearly cancel (launch 2.930 ns, capture 2.777 ns with 0.193 ns of reconvergence credit), so this time the loss is in the data path. The cells of the path were read with their positions on run J's global-route database::

   u_core/u_solver/g_lane[0].u_lane/_17134_/Y     sg13g2_nand2_2   2473.0 1712.3  arr 8.871
   u_core/u_solver/g_lane[0].u_lane/wire61991/X   sg13g2_buf_16    2096.2 1614.1  arr 9.365
   u_core/u_solver/g_lane[0].u_lane/_17139_/Y     sg13g2_nand2_2   2464.3 1462.9  arr 9.496

The first half of the multiplier lies in the band above ``u_coef0`` (y 1673 to 2041 um) and the second half in the band below it, above ``u_dint1``. Metal1 to Metal4 stop at the macro, and Metal5 runs only east and west over it, so the net goes round the macro's west end at x 2118 um: 380 um west to the slew repair's buffer and back. A nand2_2 then drives 0.221 pF in 0.85 ns. The placer measures that net straight through the macro, and the setup repair estimates its new nets the same way until they are routed, so neither saw the detour.

The share of each unit's cell area in the bands was counted on the three global-route databases (scratch script, not committed):

.. list-table:: Cell area (mm2) in the west bands, the spine and the east bands at global route
   :header-rows: 1

   * - unit
     - release 1.0
     - run I
     - run J
   * - solver lane 0
     - 0 / 0.163 / 0.065
     - 0 / 0.090 / 0.120
     - 0 / 0.073 / 0.138
   * - solver lane 1
     - 0 / 0.232 / 0
     - 0 / 0.218 / 0
     - 0 / 0.216 / 0
   * - rest of the solver
     - 0 / 0.421 / 0.131
     - 0 / 0.431 / 0.057
     - 0 / 0.378 / 0.106
   * - correlation unit
     - 0.190 / 0.127 / 0
     - 0.197 / 0.112 / 0
     - 0.203 / 0.107 / 0

Lane 0 moved into the east bands from 28% in release 1.0 to 57% in run I and 65% in run J, and run I's worst path (``low_1[2][24]``, a ``buf_16`` driving 0.211 pF into one D pin) is the same kind. Run J is therefore not routed. Run K holds the two lanes in a strip of the spine along the east column during global placement (``flow/global_place.tcl``).

Run K: solver lanes held in the spine
-------------------------------------

Run K starts from run J's grid (same inputs, copied into ``/var/cache/pipirima/b11-k``) with changes to global placement that are not in the committed flow. The solver lanes (``g_lane*.u_lane``, 29,771 cells, 0.383 mm2) join an ``INCLUSIVE`` region, and the tie trade of ``flow/ties.tcl`` skips cells held in a region. Three things were learnt before it was stopped in its placement stage:

- The placer keeps every other cell out of a region, whatever its type. A region over the whole spine left 1.37 mm2 of other cells 58% of the bands (``GPL-0019``), so it was stopped at once. The region became a strip along the east column, as wide as the lanes need at 40% density (376 um, from x 1732 to 2109 um), after a first width at 50% made the placer raise its target density (``GPL-0302``).
- One buffer that the timing-driven placer keeps from its repair was left inside the keep-out, and the floorplan check failed on the global placement (``FAIL keepout_cells: 1 instances inside place55917``). Global placement now legalizes before it saves, and the check then passed (50.1%, 53.0% with the cells grown 1.10 times).
- The lanes went into the strip (0.212 and 0.221 mm2 of lanes 0 and 1 in the spine, against 0.070 and 0.212 in run J), but the rest of the solver moved into the east bands (0.258 mm2, against 0.099), and the placer stretched each multiplier along the 2.5 mm strip. The placement stage's setup read -8.237 ns, with ``xor2_1`` cells driving 65 fF each, against +0.188 ns in run J. The stage then stopped on a tie 67.1 um from a lane register (``FLW-0403``), since the trade could no longer move that register.

Run K2 gave the lanes a region of 600 by 1595 um beside the east column, centred between ``u_coef0`` and ``u_coef1`` (from (1508.56, 1058.40) to (2108.56, 2653.56) um, 50.0% in the placer's count). The placer's repair added 8.5% of cell area (run J: 6.1%), and the legalization after global placement then failed (``DPL-0036``): the buffers that the timing-driven placer had added inside the region belong to no group, and the legalizer found no place for them outside it. Every later repair (placement, tree, global route, ECO) adds such buffers too. A lane region therefore needs each stage to add its new buffers inside the region to the lanes' group before it legalizes, which is the next step, or another remedy for the macro detour. The committed flow is still run J's.

Run K3: soft blockages over the east bands
------------------------------------------

Run K3 drops the lane region and instead puts a soft placement blockage of 30% maximum density over each band of the east column, from the sixth row above the macro's halo to the halo of the macro above, during global placement only. It is not in the committed flow. The placer counts the blocked share as fixed area (2.199 mm2 of fixed area in ``GPL-0017``, 42.4% utilization of the rest). On its global placement, with the same count as above:

.. list-table:: Cell area (mm2) in the west bands, the spine and the east bands at global placement
   :header-rows: 1

   * - unit
     - run J
     - run K3
   * - solver lane 0
     - 0 / 0.070 / 0.133
     - 0 / 0.177 / 0.032
   * - solver lane 1
     - 0 / 0.212 / 0
     - 0 / 0.212 / 0
   * - rest of the solver
     - 0 / 0.368 / 0.099
     - 0 / 0.373 / 0.097
   * - correlation unit
     - 0.203 / 0.096 / 0
     - 0.242 / 0.056 / 0

Lane 0's share in the east bands falls from 65% to 15%, and the placer's repair adds 6.6% of cell area (run J: 6.1%). The placement stage reads +0.155 ns of setup (run J: +0.188 ns). The tree and global-route stages of run K3 were started at 16:39 and had not ended when this record was written, so whether the detour is gone at global route is open.
