Port skew of clk_link: run V
============================

Run T's sign-off failed one check, the port skew of ``clk_link`` at the slow corner (``20_repaired_signoff.rst``): ``u_link_tx.sd_data[3]`` was clocked 0.648 ns after the mean arrival of all 434 ``clk_link`` registers, against 0.6 ns, and three of ``link_rx``'s input registers 0.607 ns after it. Run V repairs it with a new flow stage after the ECO and signs the result off.

Cause
-----

The port registers stand at the west and east edges of the core, more than 150 um from any leaf of the ``clk_link`` tree, so the tree stage's long-leaf step hung each group on a far buffer of its own. Those buffers are fed from third-level tree nets with a fanout of 5 or 6 that span 1,000 to 1,460 um, over another 450 to 800 um of wire, after the full depth of the tree. The 354 registers behind the domain's eleven clock gates, most of them the receive FIFO's words, are clocked 0.3 to 0.7 ns earlier than the ungated ones and pull the mean early.

Stage 5_4_port_skew
-------------------

The stage runs on the ECO's database (``flow/port_skew.tcl``, then ``flow/hold_eco.tcl``, both run by ``make port-skew``).

1. Move. The script reads the arrivals in functional mode, with ``test_mode`` and ``scan_en`` held at 0, on the ECO's own extraction. Every port register more than 0.2 ns after the mean is taken, grouped with its neighbours within 250 um (at most 8 a group), and given a new ``sg13g2_buf_16`` at the group's centre. Each buffer is fed from the first tree net, walking back from the group's first register, that is driven at least 0.3 ns before the mean. Far buffers left without loads are removed, and only the new buffers may move in legalization.
2. Hold. The input port registers then launch about 0.4 ns earlier at the fast corner into ``link_rx``'s assembly flops and the scan chain's lockup latches, which keep their clock. A hold pass on a new extraction of the moved database repairs hold to 0.05 ns in ``func`` and then in ``shift``, and routes only the nets that changed.

A first version of the move script left out the case analysis, since the stage loader releases the test pins for repair. Its arrivals then took ``clk_core`` through the link clock mux, and its mean read 4.576 ns. The port registers' offsets from the mean were the same as in functional mode, so it chose the same groups and feed nets as the committed script, whose log reads::

   clk_link: 434 registers, mean arrival 2.474 ns at the slow corner
   19 of 19 port registers to move
   clkbuf_link_port1: 4 registers, fed from clknet_1_1_2_u_core\/link_clk_regs (driven at 2.065 ns)
   port skew: 7 clock buffers added, 18 nets to route again

On the same database run T's sign-off had given a mean of 2.380 ns and ``link_valid`` 2.987 ns (+0.607), where the script reads 2.474 and 3.137 ns (+0.663). The difference was not traced. It does not change the choice, because every port register lies more than 0.2 ns after the mean on both.

Sign-off's timing of the moved database, before the hold pass (``signoff run --only clocks,slack`` on the first version's database, stopped once the functional sessions had written their reports), gave the same hold misses as the flow's extraction, to the picosecond::

   slack  min  hold  -0.123295  u_core/u_link_rx.position[0]$_DFFE_PN0P_/SCD  u_core/u_link_rx.link_valid$_DFF_PN0_/Q
   slack  min  hold  -0.075024  scan_lockup4_1/D                               u_core/u_link_rx.link_byte[4]$_DFF_P_/Q
   slack  min  hold  -0.041537  u_core/u_link_rx.position[0]$_DFFE_PN0P_/D    u_core/u_link_rx.link_frame$_DFF_PN0_/Q

``link_valid``'s clock pin had moved from 2.987 to 2.225 ns at the slow corner there. The hold pass inserted six ``sg13g2_dlygate4sd3_1`` cells (on ``link_valid``, ``link_frame``, ``link_byte[2]``, ``link_byte[4]``, the transmit FIFO's ``rd_data[8]`` and ``sd_valid``), reported by the resizer as two hold buffers, and the stage's extraction then gave::

   hold ECO, func before: hold -0.123 ns, setup 0.010 ns
   hold ECO, func after: hold 0.073 ns, setup 0.010 ns
   hold ECO, shift after: hold 0.073 ns, setup 0.986 ns

The stage's timing report on its last extraction reads setup +0.010 ns and hold +0.024 ns (the slow corner's macro input hold at ``u_dint0``, which the stage did not touch), with no negative slack. Detailed routing of each step left 0 DRC and 0 antenna violations. Against run T's final database the layout has 7 new clock buffers, 6 far buffers fewer and 6 new delay cells.

Run V
-----

``make signoff FLOW_THREADS=8 SIGNOFF_RECORD=--record`` ran on a clean checkout of ``5928768``, with ``HOME`` an empty folder and ``build/`` linked to a copy of run T's build folder. The stage hashes through the ECO were unchanged, so ``make`` ran the new stage, the final database, the GDS and the views, read the views back, and started the command at 18:53. It gave its verdict after 11,017 s::

   PASS  gatesim      24 of 24 items passed, 2097 s
   OPEN  mutants      1 of 2 items passed, 2292 s
   PASS  drc          3 of 3 items passed, 3269 s
   PASS  lvs          22 of 22 items passed, 5825 s
   PASS  slack        57 of 57 items passed, 10870 s
   FAIL  clocks       21 of 22 items passed, 11016 s
           fail pending/*: nothing fails under the pending row pipirima:clocks: remove the row
   SIGNOFF FAIL pipirima (not signed off): 27 passed; failed: clocks; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Every item of the clocks check passed. The check failed only because the checkout still held the pending row of the port skew, which nothing failed under, and a row under which nothing fails must be removed. The row was removed after the run. A sign-off without it was not run in this session, so the layout is not signed off, and with the mutants check open such a run would end in ``SIGNOFF OPEN`` and not in a pass. The port skew items now read::

   pass port_skew/func/slow_1p08V_125C/clk_link: 0.034931 ns (at most 0.6), u_core/u_link_tx.sd_valid$_DFFE_PN0P_/CLK at 2.335, mean 2.37; 0 of 19 port registers over
   pass port_skew/func/typ_1p20V_25C/clk_link: 0.051545 ns (at most 0.6), u_core/u_link_tx.sd_data[5]$_DFF_PN0_/CLK at 1.53, mean 1.479; 0 of 19 port registers over
   pass port_skew/func/fast_1p32V_m40C/clk_link: 0.0598 ns (at most 0.6), u_core/u_link_tx.sd_data[5]$_DFF_PN0_/CLK at 1.03, mean 0.9697; 0 of 19 port registers over

The bist items equal the func ones. The power and IR run in BIST activity beside it passed (87.01 mW, 0.243% drop). The ``--record`` option wrote the run's figures into the checkout's ``runs/signoff.csv``, and they were not committed, because the run did not pass.

Figures
-------

.. list-table:: Run V's sign-off against run T's, as the command gives them
   :header-rows: 1

   * - figure
     - run V
     - run T
   * - ``clk_link`` port registers from their mean, slow, typical, fast (ns)
     - 0.035, 0.052, 0.060
     - 0.648 (fails), 0.462, 0.355
   * - setup WNS, slow, func and bist (ns)
     - +0.010 (``u_solver/work_addr[7]``)
     - +0.010
   * - setup WNS, slow, shift (ns)
     - +0.986
     - +0.986
   * - hold WNS, fast, every mode (ns)
     - +0.073 (``u_rx_fifo.wr_gray[1]``)
     - +0.015 (``u_tx_fifo.rd_taken[1]``)
   * - hold WNS, slow, func and bist (ns)
     - +0.024 (``u_dint0`` ``A_BM[54]``)
     - +0.026
   * - clock slew, typical (ps)
     - 92.2
     - 89.1
   * - power, workload and BIST (mW)
     - 78.98, 87.01
     - 78.95, 86.97
   * - static IR drop, workload and BIST
     - 0.249%, 0.243%
     - 0.249%, 0.243%
   * - logic cells, standard-cell area (mm2), utilization
     - 96,003, 2.256, 52.1%
     - 96,003, 2.256, 52.1%
   * - DRC, LVS, antenna, gate simulation
     - pass
     - pass

Own checks
~~~~~~~~~~

``make signoff`` went on with the own checks on run V's final database: ``FLOORPLAN PASS: 6_final.odb`` (52.1% utilization), ``MACRO PATHS PASS: 2520 macro pins at least 0.43 ns on 6_final.odb`` (the worst 1.200 ns, ``u_ring2``'s ``A_DOUT[61]`` to its capture flop), ``EM PASS``, ``SCAN CHECK PASS`` (8 chains of 1,785 or 1,786 flops, 0.06% apart, 14,284 of 14,284 scan flops) and ``SCAN SHIFT PASS`` (0 wrong of 300 or 301 bits on each chain). The four-state simulation gave ``XPROP PASS``. ``make reports`` followed, and ``make signoff`` ended with status 1, which the sign-off's verdict set. The timing and IR summaries, the drop map, the cell growth and the clock arrivals by group are in ``runs/run_v/``. In func at the slow corner the 80 ungated ``clk_link`` registers now arrive between 2.452 and 3.243 ns and the 354 behind clock gates between 2.311 and 2.476 ns (run T: 2.751 to 3.226 and 2.314 to 2.479 ns). That report reads late arrivals with the constraints' derates, so its figures are not those of the port skew check.

Mutants
-------

Run V's draw was the same as run T's, and the same five mutants survived (25 of 30). No fourth attempt was made. Two readings of the RTL in this session support the earlier analysis. The filter is user 0, the first in priority, of both ``mem_arb`` instances that it reads through, so no other unit can delay its ring or coefficient words, and the distance at which ``rtl/dfe.sv:185``'s register is copied does not change. In ``test_mode`` every SPI access needs a pulse on ``rst_n``, which clears both halves of the transmit FIFO, so no register write can cut a packet there, and only a scan-loaded state can put an entry without the packet-start flag at the FIFO's head for ``rtl/link_tx.sv:24``.

What was not run
----------------

- The stage was not run from an empty build. Run V reused run T's build (a copy of its folder) up to the ECO, whose inputs are unchanged.
- The move script reads the arrivals on the flow's extraction, not sign-off's, and moves every port register more than 0.2 ns after its own mean. That took all 19 port registers here.
- A sign-off without the stale pending row was not run, because it takes over three hours and would not have ended within the session.
