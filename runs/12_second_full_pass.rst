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

Each ECO pass times the routed wires on sign-off's SPEF files, made by a run of the ``parasitics`` group. In sign-off 1.6d that group also runs every mode's timing at every corner, which took over 40 minutes a run on this design. The SPEF files are written in the first minute, and the recipe only tests that they exist, so we ended each of run A's three parasitics runs once both files were complete and stable. The files are the command's own output, and the verdict of those runs was not used.
