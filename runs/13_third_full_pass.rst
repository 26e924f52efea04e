Third full pass
===============

Run C is a clean checkout of ``f85404d``, which takes the open items of the second full pass at their causes. It ran ``make signoff FLOW_THREADS=8 SIGNOFF_RECORD=--record`` from an empty ``build/`` in ``/var/cache``. The first three attempts stopped in the global-route stage (below), and each restart pulled the fix into the same checkout, so make redid only the stages whose inputs had changed. The stages from synthesis to the tree therefore ran at ``2649cf8``, whose inputs to those stages are the same as ``f85404d``'s.

Changes
-------

- The false path from the scan pads to the chain heads becomes a bound, ``set_max_delay 18.0`` from the pads through the heads of the chains that start on a ``clk_core`` or ``spi_sck`` flop: the 10 ns input delay plus the 8 ns of the crossing bounds. Chains that start on a ``clk_link`` flop fall under the scan-data exception of one clock. On run A's database, with this file, crossings passed (14 of 14 items) and the pad paths into those heads had 4.30 to 5.90 ns of setup slack at the slow corner in func.
- Clock pins far from their leaf buffer. The pins over 150 ps of typical slew in run A sat 286 to 800 um from their buffer, and none at 125 um or less did. The tree stage now gives every register and clock gate more than 150 um from its clock buffer a buffer of its own at the group's centre, fed from the leaf buffer's input when that net has room under the fanout limit. Run C's tree stage added 188 buffers for 358 such loads.
- SPI clock tap. A session of its own before the global-route stage (``flow/tap.tcl``) routes the design, measures the SPI registers in shift and moves the SPI mux's ``clk_core`` input to the core tree net that puts the middle of their span on the median of the core registers.
- The test pins are released for the slew repair at global route. Under the functional case analysis the resizer had skipped ``test_mode``'s net to the link clock mux select.
- The ECO's SPEF files come from the flow's own extraction with the technology LEF's cut resistances and sign-off's corner scales (``flow/extract.tcl``). On run A's final database they equal the hand-off SPEF files byte for byte apart from the date line, and a call takes about three minutes, against over 40 for sign-off's parasitics group, which also times every mode.
- The stage reports print slack in ns, and the power and IR run in BIST activity runs beside the full sign-off run.

Attempts that stopped
---------------------

.. list-table::
   :header-rows: 1

   * - attempt
     - commit
     - stopped in
     - cause and fix
   * - C1
     - ``2649cf8``
     - global route, SPI tap search
     - a core tree net without a load gave an empty load list (``Empty command name``); such nets are skipped (``1b09363``)
   * - C2
     - ``1b09363``
     - global route, first estimate after the mode change
     - ``EST-0104 inconsistent parasitics state`` once the moved input had been routed incrementally; the move is routed by a second full global route (``bbef83a``)
   * - C3
     - ``bbef83a``
     - global route, ``repair_design``
     - ``EST-0104`` again, after the second full global route; the tap moves in a session of its own, and the global-route stage starts from its database with one fresh global route (``f85404d``)

The tap session of C4 measured, on the router's parasitics in shift at the slow corner:

::

   [INFO FLW-0206] SPI registers 35 at 1.848 to 3.253 ns, core median 3.172 ns, mux input at 0.932 ns wants 1.554 ns
   [INFO FLW-0207] SPI clock mux input on clknet_2_3_0_clk_core_p2c (1.576 ns): SPI registers at 2.301 to 3.726 ns

rtl
---

The command's ``rtl`` check names the cause: every difference comes through five unnamed flops of the deinterleaver. Yosys maps ``channel_base()`` to a ROM and ``memory_dff`` merges the ``read_ch`` register into its address, so the netlist keeps ``channel_base(read_ch)[8:2]`` in five flops (bits 4 and 6, and 5 and 7, are equal for every channel) in place of ``read_ch``. The rename of ``ec0abca`` could not help, because the lost state is in those flops and not in ``dint0_addr``. The ten RTL registers without a partner are ``x_q[5:1]`` and ``y_q[5:1]`` of the slicer, which no output reads (rounding starts at bit 6) and synthesis removes. The check lists them as a note.

Listing ``read_ch`` under ``[[retimed]]`` on run A's database failed the check: nothing behind it changed in the random cycles, since those never complete a block. The fix is in the RTL: a named ``read_base[8:2]`` register, loaded with ``channel_base(read_first_ch)`` when a read starts, feeds the address adder. A synthesis of the deinterleaver alone with the flow's passes left no unnamed flop. It passed the bench, coverage and mutants, and it has not been through the flow.

Stages
------

.. list-table:: Run C4, slow corner for setup, fast for hold, flow reports
   :header-rows: 1

   * - stage
     - setup WNS, TNS (ns), func
     - hold WNS (ns)
     - source
   * - clock tree, after repair
     - -0.945, -4.89
     - +0.142
     - ``5_cts_timing.rpt``, placement parasitics
   * - global route, after repair
     - -0.143, -1.27
     - +0.092
     - ``5_1_grt_timing.rpt``, router's parasitics with ``flow/rc.tcl``
   * - detailed route
     - -0.242, -2.42 (41 endpoints)
     - -0.009
     - ``5_2_route_timing.rpt``, flow extraction
   * - ECO, after the functional and shift passes
     - -0.064, -0.12 (4 endpoints)
     - +0.031
     - ``5_3_eco_timing.rpt``, flow extraction

Global route ended with no overflow (Metal2 27.2%, Metal3 23.8%, 9.46 m of wire). Detailed route reached zero violations, and its antenna round left none. The functional ECO pass started at -0.242 ns on 41 endpoints, sized up 11 cells, swapped pins on 11 and added 8 hold buffers at ``u_dint1``'s ``A_BM`` pins. Its repair ended at +0.009 ns, short of its 0.02 ns margin. After the 45 nets of those cells were routed again, the extraction read -0.064 ns at ``u_solver/direct_data[52]``, with ``tap_low[20]``, ``direct_data[55]`` and lane 1's ``cache_im_0[2]`` also short. The shift pass found no violation (setup +0.910 ns, hold +0.057 ns) and kept the database.

A second functional pass
------------------------

Run D repeated the functional ECO pass on run C4's ECO database and its extraction, in a folder of its own. Its repair reached +0.014 ns by swapping pins on five instances and changing no master, and the script then reported ``0 cells changed or added, 0 nets to route again`` and left detailed routing out. The script took a cell as changed only when its master changed, so a pin swap kept its nets' old wires, which still end on the swapped pins. Run D's database is therefore not used. A comparison of run C4's routed and ECO databases shows that its functional pass swapped pins on cells whose master did not change as well (for example ``u_solver/_17006_``, ``a22oi_1``, B1 and B2), and those cells' nets were not routed again. Sign-off's LVS and routing checks judge that database. The ECO now counts a cell as changed when its master or the net of any of its pins differs, and that change has not been through a run.

Sign-off
--------

``make signoff`` ran the command on run C4's final database with the filled GDS, beside the power and IR run in BIST activity, then the own checks and the reports. The verdict is ``SIGNOFF FAIL``. Two items miss. Setup in func and bist at the slow corner is -0.064 ns at four solver endpoints (the ECO's reroute, above), and rtl stays open on its pending row. Crossings, drc, lvs, clocks, electrical, constrained and record pass every item of their own and fail only the item that asks for their pending rows to go, which this record removes.

.. list-table:: Sign-off of run C4
   :header-rows: 1

   * - check
     - result
   * - setup
     - func and bist -0.064 ns slow (4 of 16,470 endpoints, TNS -0.116 ns), +3.145 ns typical, +4.235 ns fast; shift +0.910, +3.966, +5.550 ns
   * - hold
     - func and bist +0.031 ns slow, +0.066 ns typical, +0.033 ns fast; shift +0.118, +0.082, +0.057 ns
   * - clocks
     - pass: clock slew at the typical corner 82.7 ps (run A 268.3 ps), port skew figure 1.228 ns, which the check passes in every mode
   * - electrical, constrained, crossings
     - pass (run A: test_mode net slew, unbounded chain-head paths, ``smp_data[4]`` asynchronous)
   * - drc, lvs
     - pass on the filled GDS (drc 2,996 s, lvs 3,698 s)
   * - rtl
     - open: ``dint0_addr[2:8]``, the cause above
   * - power, IR
     - 79.9 mW in the workload and 88.1 mW in BIST activity at the typical corner; drop 0.248% (2.97 mV) in both
   * - passing
     - design, size, placement, bench, structure, antenna, equivalence, coverage, mutants, gatesim, macros, grid, routing, corners, parasitics, sdc, exceptions, goals

LVS passed although the functional ECO swapped pins on cells whose nets it did not route again. The own checks passed: floorplan (52.2%), macro paths (2,520 pins at least 0.43 ns), electromigration, scan (8 chains of 1,785 or 1,786 flops), scan shift simulation and the four-state simulation. ``make reports`` wrote the timing and IR summaries and the drop map that ``runs/run_c/`` holds (generated by ``scripts/release_reports.py``), the clock tree report and the cell growth.

Clock trees, func at the slow corner: ``clk_core`` ungated registers 2.643 to 3.347 ns, gated 2.335 to 3.837 ns, SRAM ``A_CLK`` 2.581 to 2.845 ns, ``clk_link`` 2.695 to 3.224 ns. In shift the SPI registers behind their mux arrive at 2.064 to 3.493 ns (run A 1.592 to 3.011 ns). Cell area grew 21.8% from global placement (tree 11.4%, 5,410 cells; hold buffers 7.6%).

The release run (``signoff run --release``) was not made: the sign-off took the rest of the session, and setup and rtl are still open.
