Fourth full pass
================

Run E is a clean checkout of ``67d9151``. It ran ``make signoff FLOW_THREADS=8 SIGNOFF_RECORD=--record`` from an empty ``build/`` in ``/var/cache``, with ``HOME`` an empty folder. Commits after ``67d9151`` and up to the one that records this run change no input of a flow stage: the wording of the documents and records, the release reports (``scripts/release_reports.py``) and ``signoff/pending``. They were pulled into the run's checkout before its sign-off started, so the sign-off read the pending list of this record.

Changes
-------

- The deinterleaver's read address comes from a named ``read_base[8:2]`` register, loaded at the start of a readout with the first word of the channel (``59a5b52``). The reason is the sign-off ``rtl`` report of runs A and C4: synthesis folded ``channel_base()`` into a ROM, merged the ``read_ch`` register into its address, and left five unnamed flops that the check could not match.
- The ECO stage runs a second functional pass after the shift pass (``67d9151``), because in run C4 the reroute of the first pass's nets took back its repair.

rtl before the route
--------------------

The command's ``rtl`` check ran alone on the scan-stitched database of this run (``--only rtl -D layout=build/flow/4_scan``) while the flow went on::

   FAIL  rtl          7 of 8 items passed, 659 s
           fail pending/*: nothing fails under the pending row pipirima:rtl: remove the row
           note: not a full proof: 10 of 45762 compare points rest on 20000 random cycles

Every compare point passed, so the pending row was removed (``10b2722``) before the full sign-off. Synthesis merged ``read_base[4]`` with ``read_base[6]`` and ``read_base[5]`` with ``read_base[7]``, which hold the same bits for every channel, and the check matched the merged flops.

Stages
------

.. list-table:: Run E, slow corner for setup, fast for hold, flow reports
   :header-rows: 1

   * - stage
     - setup WNS, TNS (ns), func
     - hold WNS (ns)
     - source
   * - clock tree, after repair
     - -1.571, -6.87
     - +0.145
     - ``5_cts_timing.rpt``, placement parasitics
   * - global route, after repair
     - -0.283, -7.56
     - +0.065
     - ``5_1_grt_timing.rpt``, router's parasitics with ``flow/rc.tcl``
   * - detailed route
     - -0.073, -0.15
     - +0.049
     - ``5_2_route_timing.rpt``, flow extraction
   * - ECO, after the functional, shift and second functional passes
     - -0.097, -0.20
     - +0.049
     - ``5_3_eco_timing.rpt``, flow extraction

The tap session measured, on the router's parasitics in shift at the slow corner::

   [INFO FLW-0206] SPI registers 35 at 1.948 to 3.288 ns, core median 3.062 ns, mux input at 1.223 ns wants 1.667 ns
   [INFO FLW-0207] SPI clock mux input on clknet_2_3_1_clk_core_p2c (1.602 ns): SPI registers at 2.316 to 3.677 ns

Global route ended with no overflow (Metal2 27.1%, Metal3 24.1%, 9.36 m of wire). Detailed route and the ECO's reroutes reached zero violations.

The ECO
-------

The ECO made the routed database worse. Its passes, from the stage's log::

   ECO start (func): setup -0.073 ns, hold 0.049 ns
   ECO: 6 cells changed or added, 21 nets to route again
   ECO start (shift): setup 0.794 ns, hold 0.069 ns
   ECO: no violation, routed database kept
   ECO start (func): setup -0.102 ns, hold 0.049 ns
   ECO: 10 cells changed or added, 42 nets to route again

The first pass's repair ended at +0.024 ns on its own figures, and the database that it left measured -0.102 ns. The second functional pass claimed +0.021 ns and left -0.097 ns. The worst endpoint, ``g_lane[1].u_lane/x_0[1][3]``, was at -0.033 ns after the route. The repair sized ``u_solver/place51010`` from ``buf_4`` to ``buf_8`` for a neighbouring path, and the larger input load on its driver, a ``nand4_1``, slowed that gate from 0.274 ns to 0.379 ns.

A session on the routed database (in ``/var/cache``, not part of the flow) found why the repair accepted the move:

.. list-table:: The first pass's moves on run E's routed database, worst slack (ns)
   :header-rows: 1

   * - view
     - design
     - ``x_0[1][3]``
   * - routed, extracted
     - -0.073
     - -0.033
   * - after the repair, the resizer's estimate
     - +0.024
     - +0.041
   * - the same moves, the extraction read again
     - -0.030
     - -0.030
   * - only ``place51010`` to ``buf_8``, extraction kept
     - not measured
     - -0.057

The resizer times the nets of the cells that it changes without most of their wire, so a larger cell's input load looks nearly free. Reading the extraction again gives those nets their routed wire with the new pin loads. Without the incremental global route the resizer stopped with a segmentation fault, so the estimate itself cannot be switched off.

A third attempt: repair rounds on the extracted wires
------------------------------------------------------

``flow/eco.tcl`` now reads the extraction again after each setup repair and repairs again, up to four rounds, until the extracted wires meet a 0.05 ns margin. It ran as a trial on run E's routed database and its extraction, in a folder of its own (``/var/cache``, eight threads shared with run E's sign-off), with the functional pass only, then the flow's extraction and timing report::

   ECO start (func): setup -0.073 ns, hold 0.049 ns
   ECO round 1: setup 0.063 ns on the resizer's estimate, 0.015 ns on the extracted wires
   ECO round 2: setup 0.048 ns on the resizer's estimate, 0.025 ns on the extracted wires
   ECO round 3: setup 0.067 ns on the resizer's estimate, 0.019 ns on the extracted wires
   ECO round 4: setup 0.069 ns on the resizer's estimate, 0.069 ns on the extracted wires
   ECO: 12 cells changed or added, 43 nets to route again

After the reroute the flow's extraction gave -0.027 ns at one endpoint, ``x_0[1][3]`` again, with hold at +0.049 ns. That is 0.070 ns better than run E's ECO and 0.037 ns better than run C4's, but not met. The path still runs through ``place51010`` as ``buf_8`` behind the ``nand4_1``: the sequence of sizing up and pin swaps never undoes a size, and the reroute of the 43 nets cost another 0.096 ns against the extracted old wires. The trial's database did not go through the hand-off or sign-off.

A second pass of the same kind, on the first trial pass's rerouted database and its extraction::

   ECO start (func): setup -0.027 ns, hold 0.049 ns
   ECO round 1: setup 0.050 ns on the resizer's estimate, -0.045 ns on the extracted wires
   ECO round 2: setup 0.101 ns on the resizer's estimate, 0.033 ns on the extracted wires
   ECO round 3: setup 0.059 ns on the resizer's estimate, 0.025 ns on the extracted wires
   ECO round 4: setup 0.087 ns on the resizer's estimate, 0.031 ns on the extracted wires
   ECO: 10 cells changed or added, 38 nets to route again

After its reroute the flow's extraction gave -0.001 ns at one endpoint (``g_lane[0].u_lane/x_0[1][4]``), hold +0.049 ns. The flow's extraction equals the hand-off SPEF and sign-off's extraction byte for byte on run C4, so these figures should carry over, but neither trial database went through sign-off. Both passes, with the rounds, are in ``flow/eco.tcl`` (``7dd122f``), for the next full run: the flow's ECO stage already runs two functional passes.

Crossings: a synchronizer stage behind a lock-up latch
-------------------------------------------------------

The sign-off ``crossings`` check failed one item::

   fail synchroniser/u_core/u_link_rx.overflow_request: u_core.u_csr.rx_overflow_ack to
     u_core.u_link_rx.u_overflow_ack_sync.meta: stage 1 of 2 (u_core.u_link_rx.u_overflow_ack_sync.meta) must
     feed one flip-flop of its own clock and nothing else, and feeds scan_lockup2_6,
     u_core.u_link_rx.u_overflow_ack_sync.q

The stitcher keeps each synchronizer as one element in stage order, but it inserts a group of flops of another tree into the core chain forwards or reversed, and a reversed group reversed every element's members with it. On run E's final database 13 of 27 first stages shifted into some other flop, and one of them sat at a tree change, in front of a lock-up latch. In run C4 none happened to sit at a tree change. ``flow/scan_stitch.tcl`` now reverses the order of the elements and keeps each element's members in order (``b9492ed``). The stitch stage ran again on run E's placed database: same chain lengths, and every first stage followed by its own next stage. The scan check (``make own-scan``) now tests this, and it fails on run E's final database (12 in chain 2, 1 in chain 5) and passes on the new stitch. The change has not been through a full run.

Sign-off
--------

``make signoff`` ran the command on run E's final database with the filled GDS, beside the power and IR run in BIST activity, then the own checks and the reports. The command's verdict::

   SIGNOFF FAIL pipirima (not signed off): 26 passed; failed: rtl, crossings; open: slack; not applicable:
   frozen, rebuilt, levels, faults, record

.. list-table:: Sign-off of run E
   :header-rows: 1

   * - check
     - result
   * - setup
     - func and bist -0.097 ns slow (6 of 16,467 endpoints, 0.195 ns in all), +3.136 ns typical, +4.229 ns fast; shift +0.794, +3.889, +5.492 ns
   * - hold
     - func and bist +0.104 ns slow, +0.109 ns typical, +0.049 ns fast; shift +0.181, +0.119, +0.069 ns
   * - rtl
     - every compare point passes; fails only on the pending row, which the run read before ``10b2722`` removed it
   * - crossings
     - 13 of 14 items: the synchronizer stage behind a lock-up latch, above
   * - clocks
     - pass: clock slew at the typical corner 77.6 ps, port skew figure 1.174 ns
   * - drc, lvs
     - pass on the filled GDS (drc 4,128 s, lvs 6,229 s)
   * - power, IR
     - 78.9 mW in the workload (clock tree 45.0 mW) and 87.0 mW in BIST activity at the typical corner; drop 0.247% (2.96 mV) in the workload
   * - passing
     - lock, design, bench, coverage, mutants, gatesim, size, equiv, structure, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, clocks, electrical, sdc, constrained, exceptions, goals

``record`` is not applicable in a run with ``--record``, which writes ``runs/signoff.csv`` instead. The figures of that file come from this run.

The release run (``signoff run signoff/pipirima.toml --release``) was not made. Run E's sign-off took 2 h 39 min, so a second run after it would not have ended within the session, and slack and crossings are open, so it could not pass.

Own checks and reports
----------------------

The own checks of ``make signoff`` passed: floorplan (52.2%, keep-out empty), macro paths (2,520 macro pins at least 0.43 ns), electromigration, scan (8 chains of 1,785 or 1,786 flops; the version of the check in this checkout, before the synchronizer order item), the scan shift simulation on all eight chains and the four-state simulation. ``make reports`` wrote ``runs/run_e/`` (generated by ``scripts/release_reports.py``, ``scripts/cell_growth.tcl``): the timing summary with the worst paths, the IR summary with the electromigration tables and the drop map, and the cell growth. The target ``signoff`` ended with error status, since the command's verdict was a failure.

Clock trees, func at the slow corner: ``clk_core`` ungated registers 2.656 to 3.249 ns, gated 2.440 to 3.487 ns, SRAM ``A_CLK`` 2.562 to 2.987 ns, ``clk_link`` 2.370 to 2.717 ns. In shift the SPI registers behind their mux arrive at 2.132 to 3.497 ns. Cell area grew 21.3% from global placement to the final database: the tree 11.3%, hold buffers 7.4%, repair buffers 2.0%.
