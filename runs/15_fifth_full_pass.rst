Fifth full pass
===============

Run G is a clean checkout of ``078b3ee``. It ran ``make signoff FLOW_THREADS=8 SIGNOFF_RECORD=--record`` from an empty ``build/`` in ``/var/cache``, with ``HOME`` an empty folder. Commits after ``078b3ee`` and up to the one that records this run change no input of a flow stage: ``signoff/pending``, the documents and the records. The pending list was pulled into the run's checkout before its sign-off started, so the sign-off read the list of this record.

Changes
-------

- The scan stitcher keeps each synchronizer's stages in order when it reverses a group of flops of another tree (``b9492ed``). The reason is run E's ``crossings`` failure: a first stage shifted into a lock-up latch.
- The ECO repairs setup in rounds: after each ``repair_timing -setup`` it reads the extraction again, up to four rounds, until the extracted wires meet the margin (``7dd122f``). The reason is run E's ECO, whose resizer timed the nets that it changed without most of their wire.
- The ECO's setup margin is 0.12 ns (``078b3ee``). In run E's trial the reroute of the rounds' 43 nets lost 0.096 ns against their extracted wires, so a margin of 0.05 ns left -0.027 ns after one pass and -0.001 ns after two.

Crossings before the route
--------------------------

The own scan check ran on this run's scan-stitched database while the flow went on (``CHECK_ODB=build/flow/4_scan.odb openroad -exit -no_init scripts/check_scan.tcl``)::

   PASS chain 5 order: every flop once, negative-edge flops ahead of rising-edge ones, synchronizer stages in order
   PASS balance: 1785 to 1786 flops, 0.06% apart (limit 5.0%)
   SCAN CHECK PASS

So did the command's ``crossings`` check, alone on the same database (``--only crossings -D layout=build/flow/4_scan``)::

   FAIL  crossings    14 of 15 items passed, 46 s
           fail pending/*: nothing fails under the pending row pipirima:crossings: remove the row

Every crossing item passed, so the pending row was removed (``65d4713``) before the full sign-off.

Stages
------

.. list-table:: Run G, slow corner for setup, fast for hold, flow reports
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
     - -0.292, -5.02
     - +0.101
     - ``5_1_grt_timing.rpt``, router's parasitics with ``flow/rc.tcl``
   * - detailed route
     - -0.215, -0.62
     - +0.064
     - ``5_2_route_timing.rpt``, flow extraction
   * - ECO, after the functional, shift and second functional passes
     - +0.028, 0
     - +0.064
     - ``5_3_eco_timing.rpt``, flow extraction

The tree stage gave the same figures as run E's to the last digit: the stitch's new order changes only which flops shift into which. Global route ended with no overflow (Metal2 27.1%, Metal3 24.0%, 9.36 m of wire). Detailed route and the ECO's reroute reached zero violations and zero antenna violations.

Detailed route left four endpoints below zero, three of them the ``GATE`` pins of clock gates in solver lane 1 (``g_entry[20]`` at -0.215 ns, ``g_entry[17]`` at -0.147 ns) and lane 0 (``g_entry[23]`` at -0.046 ns), and ``cache_im_0[6]`` at -0.123 ns. A clock gate takes its clock early, at the root of its registers' subtree, so its enable has less of the cycle than a register's data.

The ECO
-------

From the stage's logs (``5_3_eco_func``, ``5_3_eco_shift``, ``5_3_eco_func2``)::

   ECO start (func): setup -0.215 ns, hold 0.064 ns
   ECO round 1: setup 0.101 ns on the resizer's estimate, 0.015 ns on the extracted wires
   ECO round 2: setup 0.082 ns on the resizer's estimate, 0.076 ns on the extracted wires
   ECO round 3: setup 0.124 ns on the resizer's estimate, 0.080 ns on the extracted wires
   ECO round 4: setup 0.124 ns on the resizer's estimate, 0.080 ns on the extracted wires
   ECO: 16 cells changed or added, 57 nets to route again
   ECO start (shift): setup 0.815 ns, hold 0.064 ns
   ECO: no violation, routed database kept
   ECO start (func): setup 0.028 ns, hold 0.064 ns
   ECO: no violation, routed database kept

The rounds did not reach the 0.12 ns margin: the third and fourth ended at +0.080 ns on the extracted wires. The reroute of the 57 nets cost 0.052 ns against those wires, about half of what run E's trial lost, and left +0.028 ns at ``g_lane[0].u_lane/x_0[3][7]``. The second functional pass found no violation and kept the database.

Sign-off
--------

``make signoff`` started the command on run G's final database at 01:59, after 3 h 34 min of flow, GDS and hand-off views, beside the power and IR run in BIST activity. The command's verdict, after 8,779 s::

   PASS  crossings    14 of 14 items passed, 380 s
   PASS  drc          3 of 3 items passed, 3102 s
   PASS  rtl          7 of 7 items passed, 3983 s
   PASS  lvs          22 of 22 items passed, 4882 s
   PASS  slack        57 of 57 items passed, 8642 s
   PASS  clocks       21 of 21 items passed, 8778 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pipirima: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Sign-off of run G
   :header-rows: 1

   * - check
     - result
   * - setup
     - func and bist +0.028 ns slow (``g_lane[1].u_lane/scale_2`` to ``g_lane[0].u_lane/x_0[3][7]``), +3.194 ns typical, +4.227 ns fast; shift +0.815, +3.901, +5.499 ns
   * - hold
     - func and bist +0.157 ns slow, +0.145 ns typical, +0.064 ns fast; shift +0.252, +0.173, +0.064 ns
   * - clocks
     - clock slew at the typical corner 73.6 ps, port skew figure 1.176 ns (``spi_sck`` at the slow corner, limit 3 ns); in shift 0.679 ns against 1.2 ns
   * - drc, lvs
     - pass on the filled GDS (drc 3,102 s, lvs 4,882 s)
   * - power, IR
     - 78.9 mW in the workload (clock tree 44.9 mW) and 86.9 mW in BIST activity at the typical corner; drop 0.240% (2.87 mV) in the workload and 0.257% (3.08 mV) in BIST activity
   * - passing
     - lock, design, size, bench, structure, placement, antenna, coverage, equiv, crossings, drc, mutants, rtl, gatesim, macros, power, grid, lvs, ir, routing, parasitics, electrical, slack, corners, constrained, exceptions, clocks, sdc, goals

``record`` is not applicable in a run with ``--record``, which wrote ``runs/signoff.csv``; the committed file is that run's. The flow's last timing report gave +0.028 ns and hold +0.064 ns on its own extraction, the same figures as sign-off's.

Own checks and reports
----------------------

The own checks of ``make signoff`` passed: floorplan (52.2%, keep-out empty: 0 instances, 0 rows, 0 of 1,934,493 Metal1 to Metal5 shapes), macro paths (2,520 macro pins at least 0.43 ns), electromigration (``EM PASS``), scan (8 chains of 1,785 or 1,786 flops, synchronizer stages in order), the scan shift simulation on all eight chains (0 wrong bits of 300 to 302 in each) and the four-state simulation. ``make signoff`` ended with status 0 at 04:41. ``make reports`` wrote ``runs/run_g/``: the timing summary with the worst paths and the IR summary with the electromigration tables and the drop map (``scripts/release_reports.py``), and the cell growth (``scripts/cell_growth.tcl``, ``make cell-growth``).

Clock trees, func at the slow corner: ``clk_core`` ungated registers 2.648 to 3.206 ns, gated 2.444 to 3.554 ns, SRAM ``A_CLK`` 2.551 to 2.914 ns, ``clk_link`` 2.451 to 2.860 ns. In shift the SPI registers behind their mux arrive at 2.134 to 3.499 ns. Cell area grew 21.3% from global placement to the final database: the tree 11.3%, hold buffers 7.4%, repair buffers 2.1%.

The release run
---------------

The release run (``signoff run signoff/pipirima.toml --release --out build/signoff/release``) was started twice in the same checkout beside ``make signoff``'s sign-off, since a run after it would not have ended within the session:

- at 02:00, with the sign-off just begun. At 02:17 the two runs held 42 of 47 GB and 5 GB was free, so the release run was stopped by hand (exit 143) after it had passed lock, design, size, bench, placement, structure, antenna, equiv, coverage, crossings and macros.
- at 03:34, when the sign-off had only its bist timing sessions left. A watchdog stopped it at 03:56, when free memory fell to 2 GB, after it had passed lock, design, size, bench and the checks up to coverage.

Neither gives a verdict. The sign-off command alone holds about 13 GB in its own process, and each timing session about 2.4 GB, so two runs do not fit in this machine's memory side by side. The release run has to follow ``make signoff`` alone.

The release run, and so release 1.0 and its tag, are left for a session that starts it on this checkout with the machine to itself.
