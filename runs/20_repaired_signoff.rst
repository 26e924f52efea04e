Sign-off of the repaired RTL
============================

Run T had written the final database of the repaired RTL (``4eb3490``) in the last session (``19_rtl_repairs.rst``). Its build folder was still on this machine at the start of this session, so the layout was completed from it rather than by a new run of the flow, and signed off in every mode. The mutants check stayed one short of its bar after three attempts.

GDS and views
-------------

A clean checkout of ``178ac05``, whose ``rtl``, ``constraints``, ``flow``, ``scripts``, ``tb``, ``design.json``, ``Makefile`` and ``signoff`` equal those of ``4eb3490`` but for ``signoff/pending`` (``git diff --stat``), ran ``make gds handoff handoff-read FLOW_THREADS=8`` with ``build/`` linked to run T's build folder and ``HOME`` an empty folder. The stage hashes of synthesis to the final database were unchanged, so ``make`` reused those databases and started with the GDS stage at 10:00. The sealed, filled GDS was written at 10:09, the views at 10:13, and ``make handoff-read`` read every view back (``netlists read: 138047 cells in each, 18 ports and 22 with the supplies``).

Mutants
-------

The check caught 25 of the 30 drawn mutants on ``4eb3490``, where it needs 26. Three attempts were made to reach the bar without lowering it or leaving mutants out of the draw.

1. Removing ``link_tx``'s discard of a head entry without the packet-start flag, which the FIFO hold leaves without function outside ``test_mode``. ``signoff run --only lock,design,bench,mutants`` on a copy of the working tree with the discard removed gave 25 of 30 again. The discard's survivor left the draw, and its replacement (``rtl/link_tx.sv:38``, ``send`` stuck at 0) was caught, but a mutant that the ``test_mode`` run had caught before now survived::

      note: survivor 19 (all): rtl/sync_bit.sv:11: u_core.u_tx_fifo.g_pointer_sync[1].u_wr_gray_sync.meta is never reset

   That run resets the chip in ``test_mode`` with both clocks stopped, where the reset synchronizers are bypassed. With the first stage of bit 1 of the write-pointer synchronizer left unreset, the read side takes a stale word into its head register on the first edge and stands one word ahead of the write side. With the discard, ``link_tx`` then reads on and raises ``sd_valid``, which the run checks. Without it nothing reaches a pin before the next reset clears the fault. The discard therefore stays, and the flow run that had been started on the changed RTL was stopped in synthesis.

2. A bench that watches the chip's internal nets (``tests/rules/rules_tb.sv``). It counts each update's cycles from the scheduler's start of the correlation unit to the solver's last write and compares ``LAST_UPDATE_CYCLES`` and ``MAX_UPDATE_CYCLES`` with the count, and in ``test_mode`` it compares every synchronized reset with ``rst_n``. On patched copies of the RTL it failed on survivor 26 (``LAST_UPDATE_CYCLES 8873, counted 8872 cycles from the correlation start to the solver's last write``) and on survivor 22 (``test_mode, after an rst_n edge at 1081335.5 ns: rst_n 1, core 0 ...``). As an ``[[extra_bench]]`` it did not build in the mutants check, which flattens the design and renames its nets::

      error run: the bench does not build: %Error: tests/rules/rules_tb.sv:11:40: Can't find definition of 'u_core' in dotted scope/variable: 'bench.dut.u_core'

   It is therefore a check of its own, ``make rules``, in ``make check``. It passed on the RTL (``RULES PASS: 7 update lengths and 8 reset comparisons in test_mode``, 49 s) and failed on both mutants and on a missing input file.

3. Tracing survivors 7 and 10 to their readers. ``rtl/mbist.sv:110`` raises ``A_BIST_EN`` in cycle 4 of a pass instead of cycle 6, while the datapath reset has already held ``A_MEN`` low since cycle 3 and ``A_BIST_MEN`` stays low until the March state, so the macro is idle either way. ``u_dfe.fetch_sym`` holds its value through a multiplexer that reads its own output, so the inverted bit flips every cycle after a load, and its only reader copies it exactly six cycles after the load, when it is right again. In the ``workload``, ``interleave``, ``modulations`` and ``overflow`` runs, all 7,936 copies were taken at that distance. No sequence that the specification defines was found to reach either at the pins.

The check stays in ``signoff/pending`` with 25 of 30 and these causes.

First sign-off: the bench's link output timing check on a netlist
-----------------------------------------------------------------

The first ``make signoff FLOW_THREADS=8 SIGNOFF_RECORD=--record``, on a clean checkout of ``b37827c`` with ``build/`` linked to run T's build folder, started at 10:31. Every check that ended before it was stopped passed, except two::

   OPEN  mutants      1 of 2 items passed, 1990 s
   FAIL  gatesim      23 of 24 items passed, 2020 s
           fail final/test=bist: fails from seed1, seed2, seed3, ones: BENCH FAIL: 1 errors in test=bist, the first at 643856.2 ns: link output timing: sd_valid 0 sd_data 00 changed 6.188 ns after the rising edge of clk_link

The link output timing check came into the bench with the RTL repairs, so no netlist had been simulated with it before. At 643856.2 ns the bench lowers ``test_mode`` after its pass in ``test_mode``, on a falling edge of ``clk_core``. In the final netlist the scan muxes then switch ``sd_data`` from the scan chain outputs back to ``link_tx``'s flops at once, while in the RTL the chain outputs are tied low and nothing moves. The flattened netlist gives ``link_tx``'s output flops the ``clk_link`` mux output as clock and the link reset as their only asynchronous input, so the chip itself was not at fault.

The bench now changes ``test_mode`` only through a task that records the time first, and the check leaves out that time step and no other (``cc06116``). A first version that took the time from an ``always @(test_mode)`` block still failed at the same time. The order of two such blocks within a time step is not defined, so the time is now recorded before the pin can move. With the task, the bench rebuilt on the same flattened netlist gave ``BENCH PASS`` for ``test=bist`` from seeds 1 to 3 and from ones. The sign-off was stopped at 11:19, after ``rtl`` had passed, and started again on ``cc06116``.

Sign-off
--------

The second ``make signoff FLOW_THREADS=8 SIGNOFF_RECORD=--record`` ran on a clean checkout of ``cc06116``, again with run T's build, from 11:20. ``make`` reused every stage and read the views back, and the command gave its verdict after 9,339 s::

   PASS  gatesim      24 of 24 items passed, 1946 s
   OPEN  mutants      1 of 2 items passed, 1994 s
   PASS  drc          3 of 3 items passed, 2746 s
   PASS  lvs          22 of 22 items passed, 4651 s
   PASS  ir           2 of 2 items passed, 4926 s
   PASS  slack        57 of 57 items passed, 9166 s
   FAIL  clocks       19 of 21 items passed, 9339 s
           fail port_skew/func/slow_1p08V_125C/clk_link: 0.64801 ns (at most 0.6), u_core/u_link_tx.sd_data[3]$_DFF_PN0_/CLK at 3.028, mean 2.38; 4 of 19 port registers over
           fail port_skew/bist/slow_1p08V_125C/clk_link: 0.64801 ns (at most 0.6), u_core/u_link_tx.sd_data[3]$_DFF_PN0_/CLK at 3.028, mean 2.38; 4 of 19 port registers over
   SIGNOFF FAIL pipirima (not signed off): 27 passed; failed: clocks; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed, and the lock compared all three locked files. The power and IR run in BIST activity beside it passed (86.97 mW, 0.243% drop). The ``clk_link`` port registers are ``link_rx``'s input registers and ``link_tx``'s output registers. The check measures each port register against the mean arrival of all the clock's registers. At the slow corner four of the 19 are clocked more than 0.6 ns, 3% of the 20 ns period, after that mean; at the typical and fast corners the worst is 0.462 and 0.355 ns and passes. Release 1.0's layout, from the same flow, passed this item.

A trace of the 19 registers' clock paths on the final database, with the slow Liberty, sign-off's slow extraction and ``constraints/func.sdc``, gave the mean of all 434 ``clk_link`` registers as 2.380 ns and that of the port registers as 2.827 ns. The clock enters at the west pad (314, 1592 um), passes the link clock mux near the middle of the core (1623, 1529 um), and reaches both edges through nine or ten levels of ``sg13g2_buf_16``. The 354 registers behind the domain's eleven clock gates, most of them the receive FIFO's words, arrive at 2.31 to 2.48 ns and pull the mean early, while the ungated registers, the port registers among them, arrive at 2.63 to 3.03 ns:

.. list-table:: Port registers over the limit, func, slow corner
   :header-rows: 1

   * - register
     - location (um)
     - arrival (ns)
     - after the mean (ns)
   * - ``u_link_tx.sd_data[3]``
     - (2958, 1474)
     - 3.028
     - 0.648
   * - ``u_link_rx.link_valid``, ``link_frame``
     - (430, 1391), (430, 1387)
     - 2.987
     - 0.607
   * - ``u_link_rx.link_byte[3]``
     - (427, 1334)
     - 2.987
     - 0.607

The other port registers lie 0.250 to 0.551 ns after the mean. The repair is to clock the late port registers earlier, from a shorter branch of the tree. That also moves the input registers' capture edge towards their data, which helps their hold, and it was not done in this session. The ``--record`` option wrote the run's figures into the checkout's ``runs/signoff.csv``; they were not committed, because the run did not pass.

.. list-table:: Run T's sign-off against release 1.0's (run G), as the command and the own checks give them
   :header-rows: 1

   * - figure
     - run T
     - run G
   * - setup WNS, slow, func and bist (ns)
     - +0.010 (``u_solver/work_addr[7]``)
     - +0.028
   * - setup WNS, slow, shift (ns)
     - +0.986
     - +0.815
   * - hold WNS, fast (ns)
     - +0.015
     - +0.064
   * - ``clk_link`` port registers from their mean, slow (ns)
     - 0.648 (fails, at most 0.6)
     - passed
   * - clock slew, typical (ps)
     - 89.1
     - 73.6
   * - power, workload and BIST (mW)
     - 78.95, 86.97
     - 78.87, 86.93
   * - static IR drop, workload and BIST
     - 0.249%, 0.243%
     - 0.240%, 0.257%
   * - logic cells, standard-cell area (mm2), utilization
     - 96,003, 2.256, 52.1%
     - 96,051, 2.262, 52.2%
   * - worst functional macro path (ns)
     - 1.190
     - 1.336
   * - DRC, LVS, antenna
     - pass
     - pass

Own checks
~~~~~~~~~~

The own checks of ``make signoff`` passed on run T's final database:

- floorplan: die 3356.640 um square, 52.1% utilization, 64 pads with the pad list, keep-out empty, and the scan settings (``FLOORPLAN PASS: 6_final.odb``);
- macro paths: ``MACRO PATHS PASS: 2520 macro pins at least 0.43 ns on 6_final.odb``, the worst 1.190 ns from ``u_ring2``'s ``A_CLK`` to ``rdata[61]``;
- electromigration: ``EM PASS``;
- scan: ``SCAN CHECK PASS``, 8 chains of 1,785 or 1,786 flops, 0.06% apart, 14,284 of 14,284 scan flops, ``scan enable: 0 scan flops not enabled by the scan_en pad``;
- scan shift: ``SCAN SHIFT PASS``, 0 wrong of 300 or 301 bits on each chain;
- four-state: ``XPROP PASS``.

``make signoff`` ended at 14:19 with status 1, which the sign-off's verdict set, after the own checks and ``make reports`` had passed. The timing and IR summaries, the drop map, the cell growth and the clock arrivals by group are in ``runs/run_t/``. In func at the slow corner, with the constraints' derates, ``clk_link``'s 80 ungated registers arrive between 2.751 and 3.226 ns, and its 354 registers behind clock gates, most of them the receive FIFO's words, between 2.314 and 2.479 ns.

Port skew: cause and a first repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every port register sits at the west or east edge of the core, so the tree stage's long-leaf step gave each group its own buffer. Those buffers hang on the tree's third-level nets, which have a fanout of 5 or 6 and span 1,000 to 1,460 um, so each is reached over another 450 to 800 um of wire, after the full depth of the tree. For ``sd_data[3]`` the third-level buffer's output is at 2.673 ns, the far buffer's input at 2.819 ns and the clock pin at 3.028 ns.

A script that gives the late groups new ``sg13g2_buf_16`` buffers fed from tree nets driven at least 0.3 ns before the mean (1.97 to 2.03 ns at sign-off), and removes the far buffers left without loads, ran on a copy of the final database: 7 buffers added, 6 removed, 18 nets routed again, 0 DRC and 0 antenna violations. Its arrivals, skew and slack were not measured, because the timing sessions on the changed database did not finish, and its own arrival query read ``clk_core`` through the link clock mux as well, since the stage loader lifts the case analysis on ``test_mode``. The new branches load the east half's second-level net, which can move the thin hold paths of the transmit FIFO. The script is therefore not in the flow, and it is not committed.
