First full pass
===============

A clean checkout of ``9d97832`` (RTL of ``62ac13d``: the registered queue push in the scheduler, the core widened to 2630.88 um) ran ``make signoff FLOW_THREADS=8 SIGNOFF_RECORD=--record`` from an empty ``build/`` in ``/var/cache``. Every stage from synthesis to the hand-off views ran, then the sign-off command in every mode and corner, power and IR again in BIST activity, and the project's own checks. Beside it, a clean checkout of ``56d9ce6`` (the RTL before the scheduler change, core 2540.16 um) ran the same target at six threads. Its sign-off run was cut short by a process kill of ours, which stopped its gate-level simulations, DRC and LVS with signal 15, so only its timing, electrical, clock and structural items are used below.

Stages
------

.. list-table:: Clean checkout of ``9d97832``, slow corner for setup
   :header-rows: 1

   * - stage
     - setup WNS, TNS (ns)
     - hold WNS (ns)
     - source
   * - clock tree, after repair
     - +0.009, 0
     - -0.180
     - ``5_cts_timing.rpt``, placement parasitics
   * - global route, after repair
     - -0.428, -6.33
     - +0.079
     - ``5_1_grt_timing.rpt``, router's parasitics
   * - detailed route
     - -0.538, -1.16
     - -0.001
     - the flow's own extraction (platform rules)
   * - ECO
     - -0.137, -0.14
     - +0.026
     - the flow's own extraction
   * - sign-off
     - -0.486, see below
     - +0.034 (func), -1.128 (shift)
     - the command's extraction

Synthesis gave 103,344 cells (3.80 mm2 with ABC's buffers). The scan stitch made eight chains of 1,774 or 1,775 flops (0.06% apart) with 18 lock-up latches. The tree stage added 623 hold buffers and could not repair every hold check within its margin (RSZ-0064). Global route needed seven extra rounds to clear overflow and ended with none. Detailed route reached zero violations in its eleventh iteration (907,190 vias), and three antenna rounds left one net, which the ECO's own antenna rounds cleared.

The ECO stage repaired setup on the flow's own extraction with 11 resized cells and one hold buffer, and routed 40 nets again without a violation. Its own report then read -0.137 ns at the correlation unit's ``op_b1[1]``.

Causes
------

Correlation unit operand. The worst path on every extraction runs from ``u_udiv``'s quotient through the excess subtraction and its clamp into ``op_b1`` and ``op_b3``, 35 gates and three wire buffers::

   u_core/u_corr_unit/u_udiv.quotient[2]$_DFFE_PP_/CLK   2.795
   ...                                                    (subtraction, clamp, scalar multiplexer)
   u_core/u_corr_unit/op_b1[1]$_DFF_P_/D                 11.281   slack -0.428 (global route)

The excess is used at least one cycle after ``div_done``, so commit ``ec0abca`` registers it. That change has not yet been through the flow.

Extraction. The flow's own extraction uses the platform's rule file and two ohms a via, while the kit's technology LEF gives 20 ohms for Via1 to Via4, and sign-off extracts with the kit's rules at each corner. On the same routed database of ``56d9ce6``, the flow's extraction gave -0.405 ns at ``acc1_re[38]`` and sign-off gave -0.906 ns. The ECO therefore now times the routed wires on sign-off's own SPEF files, written by a run of the ``parasitics`` group on the stage's database. On ``9d97832``'s routed database those files give -0.929 ns and -12.4 ns of TNS before repair, against -0.538 ns on the flow's extraction.

Scan shift hold. The flow repairs hold in functional mode only. In shift mode the link and SPI flops take ``clk_core`` behind their clock muxes, so the pad inputs, the FIFO pointer synchronizers and the FIFO read registers see the core tree against the link tree. Sign-off found 35 hold misses there at the slow corner, the worst -1.128 ns at ``u_link_rx.link_byte[7]``. The ECO now makes a second pass with the shift constraints.

Clock tree. The latencies of ``clk_core`` spread from 1.22 to 3.79 ns after the tree. The gated trees have their own roots, and two of them (``acc0_clk``, ``acc1_clk``) drove 16 leaf buffers, over the kit's fanout limit of 8. The tree stage now splits any clock net of more than 8 loads. A trial that also moved each clock gate down the registers' tree narrowed the spread (843 clock pins at 3.5 ns or later fell to 103) but left setup and hold before repair where they were (-0.56 against -0.58 ns, hold -1.13 against -1.07 ns), so it was not kept.

Sign-off
--------

.. list-table:: Sign-off of ``9d97832``
   :header-rows: 1

   * - check
     - result
   * - setup, func and bist, slow
     - -0.486 ns, 86 endpoints (``op_b1``, ``op_b3``, the scheduler's channel records, solver entry gates)
   * - hold, func and bist
     - met at every corner (+0.034 ns, fast)
   * - hold, shift
     - -1.128 ns slow, -0.416 ns typical, -0.260 ns fast
   * - clock skew
     - port skew in shift 1.202 ns at ``u_spi_slave.miso`` (at most 1.2)
   * - electrical
     - slew at ``u_ring2`` ``A_ADDR`` 0.965 ns (at most 0.595), 13 pins; 361.8 fF at ``u_ring2/rdata[4]`` (at most 300); fanout 16 at five gated roots
   * - constrained
     - crossings from ``clk_core`` into the SCD pins of ``clk_link`` and ``spi_sck`` flops have no bound
   * - rtl
     - ``u_deinterleaver.dint0_addr[2:8]`` unmatched
   * - DRC
     - density only: M2.j (global Metal2), M2Fil.h 13, M3Fil.h 10, M4Fil.h 5 windows; 951 ``Pad.fR`` markers inside the kit's pads are noted by the command and not counted
   * - passing
     - bench, coverage, mutants, gatesim (every run on both netlists), equivalence, crossings, placement, macros, grid, routing, antennas, power (76.8 mW func, 92.8 mW BIST), IR (0.37% at most), LVS, corners, parasitics, SDC, exceptions

The own checks on the same run: floorplan PASS (utilization 51.7%), macro paths PASS (+1.113 ns at ``u_corr0``), scan PASS, scan shift PASS (every chain, 300 bits compared each), four-state simulation PASS. The electromigration check passes every grid layer in both activities and fails the 16 core supply pads, for which the kit's I/O library gives no DC current limit (1.5 to 18.8 mA in BIST activity).

ECO trial
---------

The new ECO stage (``f1db1b3``) ran on a copy of the first pass's routed database (``/var/cache/pipirima/ecox``, RTL ``62ac13d``), by hand in the order of ``flow.mk``. The functional pass started at -0.929 ns (TNS -12.4 ns, 109 endpoints) on sign-off's extraction. Sizing and pin swaps (46 cells resized, 27 swaps) left the resizer's estimate at -0.169 ns at ``op_b1[1]`` alone, with 2 hold buffers, and 123 nets were routed again without a violation. The shift pass started at -1.129 ns of hold on 36 endpoints and added 8 hold buffers (66 cells changed, 128 nets routed again, no violation, no antenna). The sign-off command's ``slack`` group on the result then read -0.383 ns of setup on 61 endpoints (TNS -6.95 ns), against -0.486 ns on 86, and -0.020 ns of hold in shift on two endpoints (``u_ring0/bist_din_q[0]`` SCD from ``smp_data[0]``), against -1.128 ns on 35. Functional hold stayed met. The resizer had estimated -0.169 ns, so its view after sizing was 0.21 ns better than sign-off's. Of the 61 setup misses, 59 are the scheduler's channel records (down to -0.291 ns), one is ``op_b1[1]`` and one is in the solver::

   -0.383106 u_corr_unit/op_b1[1]
   -0.290970 u_scheduler/chan[567]
   -0.287232 u_scheduler/chan[283]

Commit ``51eaf87`` therefore takes the chosen channel's record into a register in the choice cycle, so the event cycle no longer starts at the twelve-way record multiplexer. The electrical and clock items did not change, since the ECO does not repair them. Two earlier tries failed: buffer removal crashed the resizer (signal 11 in ``stitchTrees``) and a new buffer stopped it with RSZ-0074, so setup repair now uses sizing and pin swaps only.

Tried and not kept
------------------

- A scan-data constraint that leaves out only same-clock paths (``-from`` and ``-to`` one clock, ``-through`` the SCD pins) gave the domain-changing chain hops their crossing bound in a timing session on the final database. The false path it still needs for the pad scan inputs matches no path before the chains are stitched, so ``signoff --early`` failed on it (exceptions: "1 of 19 exceptions match no path"). The constraint is back as it was, and ``constrained`` stays open.
- A second fill pass on Metal2 to Metal5 (strips on the routing tracks, then 1 um squares) took every 800 um window over 25% by the project's own KLayout measurement (worst Metal2 window 25.7%, Metal3 32.3%, Metal4 35.2%), but global Metal2 stayed at 34.3% against 35%, the fill took 23 minutes, and the kit's density deck was not run on it. It is not in the flow.

CI on the records commit
------------------------

``.ci/run`` on a clean clone of ``1b9863c`` passed the bench, coverage, mutants and ``signoff --early``, and failed the floorplan check on the global placement::

   FAIL utilization: 46.2% (cells 1.849 mm2, macros 1.351 mm2), target 52% within 4 points

The core is now sized for the final database, and the cells grow by about a fifth after global placement. The check now grows the cell area of a database without a clock tree by 1.20, the growth that this pass measured (1.849 to 2.226 mm2), and read 51.6% on the same database (``187b58f``).
