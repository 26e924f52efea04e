Constant gate inputs after synthesis
====================================

The floorplan stage gives every tied pin a tie cell of its own, and in release 1.0 1,253 of those pins were inputs of logic gates that synthesis had left in place. ``scripts/tie_report.tcl`` on release run R's ``2_floorplan.odb`` gives::

   tie cells: 10696
   flop D                             10
   flop RESET_B                     8848
   gate input                       1253
   macro A_BIST_BM                   576
   macro A_DLY                         9

   u_core                                           sg13g2_a22oi_1          851
   u_core                                           sg13g2_inv_1            390
   u_core                                           sg13g2_mux2_1             8
   u_core/u_deinterleaver                           sg13g2_nand2b_1           1
   u_core/u_deinterleaver                           sg13g2_o21ai_1            1
   u_core/u_solver                                  sg13g2_nand3_1            1
   u_core/u_solver                                  sg13g2_nor2_1             1

Cause
-----

Almost all of these gates belong to the request multiplexers in front of the shared macros (``mem_arb``), which are small enough to be flattened into ``pipirima_core``. A unit that only reads a macro still has a write port on that macro's multiplexer, and the RTL ties it off, for example ``assign ringc0_wdata = 64'd0;`` in ``corr_unit``. The correlation unit, the filter, the solver and the scheduler are each above 1,000 gate equivalents, so synthesis keeps their hierarchy and optimizes each of them alone. The constant stays inside the unit, which drives every bit of the port from its tie cell through a buffer::

   sg13g2_buf_1 _30523_ (
     .A(_15060_),
     .X(coefc_wdata[0])
   );

The multiplexer sees an ordinary input and keeps an ``a22oi`` or an inverter for it. At the floorplan the buffers are removed and each such pin gets its own tie cell.

We read release 1.0's netlist (``1_2_yosys.v``) into Yosys with the kit's Liberty as black boxes and traced every constant gate input through buffers and module ports back to its tie cell. Each of them crosses a kept boundary, except the eight scan multiplexers:

.. list-table::
   :header-rows: 1

   * - constant
     - ports
     - value
     - gate inputs
   * - out of ``corr_unit``
     - ``ringc0..2`` and ``coefc`` write data, mask and enable
     - 0
     - 516
   * - out of ``dfe``
     - ``ringf0..2`` write data, mask and enable, 13 bits of ``coeff_wdata``
     - 0
     - 400
   * - out of ``dfe``
     - ``coeff_wmask``
     - 1
     - 64
   * - out of ``solver``
     - ``corrs0..1`` write data, mask and enable
     - 0
     - 258
   * - out of ``scheduler``
     - ``ringw0..2_we``
     - 1
     - 3
   * - into ``solver`` and ``deinterleaver``
     - ``work_gnt``, ``dint0_gnt``, ``dint1_gnt``, tied in ``pipirima_core`` for users without an arbiter
     - 1
     - 4
   * - scan multiplexers ``u_scan_mux0..7``
     - input ``A1``, which the scan stage connects to the chain ends
     - 0
     - 8

Yosys' ``opt_hier`` on release 1.0's canonical RTL (``1_1_yosys_canonicalize.rtlil``), with the core, the deinterleaver and the solver selected, finds the same ports. It reports 32 substitutions of unit outputs in the core (twelve for ``u_corr_unit``, eleven for ``u_dfe``, six for ``u_solver`` and three for ``u_scheduler``) and the three grants, for example::

   Substituting constant for 64 output bits of instance 'u_corr_unit' (type 'corr_unit$pipirima.u_core.u_corr_unit') in 'pipirima_core$pipirima.u_core'
   Substituting constant 1'1 for input terminal '\work_gnt' in module 'solver$pipirima.u_core.u_solver'

The solver lanes are elaborated once for each instance, so a lane's index is already a constant inside it, and no gate of a lane had a constant input. The ten tied flop inputs are the reset synchronizers' first stages and the FIFO ready flags (set by design), two flops each in ``rsqrt`` and ``slicer``, and one tag bit that the solver drives as a constant into a lane.

Fix
---

Synthesis now runs ``opt_hier`` at the end of its canonical step, before the kept modules are chosen (``flow/synth_canonicalize.tcl``, set as ``SYNTH_CANONICALIZE_TCL``). It selects only the core and the two units with tied grants. The constants then reach the multiplexers, which ABC folds, and the hierarchy, the keep size and every register stay as they were. A unit still drives the ports that the core no longer reads, through a buffer and a tie cell, so ``flow/synth_odb.tcl`` (``POST_SYNTH_TCL``) removes ties and buffers that drive no pin when the flow loads the netlist::

   [INFO FLW-0020] 1992 ties and buffers without a load removed

We also tried the flow's own switch, ``SYNTH_OPT_HIER = 1``, which runs ``opt_hier`` on every module in every optimization pass. It removed the same constants and 3,623 logic cells in all, but it also merges the flops inside each SRAM wrapper that register copies of one bit (``bist_din_q`` from 64 flops to 2, ``din_q`` of the deinterleaver memories from 64 to 4), so that one flop drives up to 32 macro pins. It placed with a worse setup slack, so we left it out.

The flops, clock gates, macros, pads and kept kit cells of the new floorplan database have the same names as release 1.0's, including the registers that the crossings in ``signoff/pipirima.toml`` name, the clock muxes that ``flow/cts.tcl`` and ``flow/tap.tcl`` look up, ``u_scan_mux0..7`` and the solver lanes.

Results
-------

Release 1.0 is run R. The fix was built on ``5b4d2c3`` with its change to ``flow/``. A rebuild of release 1.0's synthesis with the same tools gave the same 96,051 logic cells. Logic cells are counted as in the run table. The floorplan areas are taken after the buffers are removed and the flops replaced by scan flops.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run R)
     - constants propagated
   * - logic cells after synthesis
     - 96,051
     - 94,334
   * - logic cells of the core (``u_core`` without kept units)
     - 4,510
     - 2,750
   * - flops
     - 14,281
     - 14,281
   * - standard-cell area at synthesis, with ABC's buffers (mm2)
     - 1.536
     - 1.522
   * - standard-cell area at the floorplan (mm2)
     - 1.744
     - 1.721
   * - gate inputs held by a tie cell at the floorplan
     - 1,253
     - 8 (scan multiplexers)
   * - tie cells at the floorplan
     - 10,696
     - 9,451
   * - setup WNS at detailed placement (ns)
     - +0.215
     - +0.113
   * - setup TNS at detailed placement (ns)
     - 0.000
     - 0.000

The other tied pins are the same as in release 1.0 (8,848 ``RESET_B``, 576 ``A_BIST_BM``, 10 flop ``D`` and 9 ``A_DLY``). The core lost 1,760 logic cells. ABC mapped four of the kept units a little differently, so the solver grew by 52 cells, ``rsqrt`` by 12 and the deinterleaver by 7, while the correlation unit lost 28.

The setup slack at placement depends on how ABC happens to map the solver's pivot sum (the 48-bit add and clamp in front of ``root_operand``), and any change to the synthesis input moves it. The worst paths of release 1.0 and of the fix are the solver lanes' ``x_0`` registers, but other trial syntheses put the pivot sum first:

.. list-table::
   :header-rows: 1

   * - synthesis
     - logic cells
     - constant gate inputs
     - WNS, TNS at placement (ns)
     - worst endpoint
   * - release 1.0
     - 96,051
     - 1,253
     - +0.215, 0.000
     - lane ``x_0``
   * - trial without ``opt_clean``, which moved no constant out of a unit
     - 96,081
     - 1,251
     - +0.025, 0.000
     - ``root_operand``
   * - ``SYNTH_OPT_HIER = 1``
     - 92,428
     - 8
     - -0.022, -0.142
     - ``root_operand``
   * - fix
     - 94,334
     - 8
     - +0.113, 0.000
     - lane ``x_0``

The first trial changed only the two grants of the deinterleaver and left the solver's RTL as it was, yet ABC mapped the solver to 14 fewer cells and the trial lost 0.19 ns on the pivot sum. ABC's mapping of the solver therefore depends on more than the solver's logic. The fix therefore misses release 1.0's placement slack by 0.10 ns, and we judge that loss to be within this spread. The pivot sum is the path to watch at the tree and at global route.

The sign-off command's ``equiv`` and ``rtl`` checks were run with ``-D layout=build/flow/1_synth``, which makes the synthesized database the netlist under test, so ``equiv`` compares it with ``1_2_yosys.v`` and ``rtl`` with the RTL. The run gave ``SIGNOFF PARTIAL``, as any run with ``--only`` does::

   PASS  equiv        6 of 6 items passed, 53 s
           note: compared only with scan_en = 0, test_mode = 0
   PASS  rtl          7 of 7 items passed, 1380 s
           note: compared only with scan_en = 0, test_mode = 0
           note: not a full proof: 10 of 45762 compare points rest on 20000 random cycles (u_core.u_solver.back_head[5], u_core.u_solver.corrections[3], u_core.u_solver.g_lane[1].u_lane.result_tag[9] and 7 more)

On the placed database (``-D layout=build/flow/4_place``) ``equiv``, ``size`` and ``crossings`` passed, the last with 14 of 14 items. ``structure`` failed there on one item only, ``[[allow]] names that match no finding: latch scan_lockup*``, because the lock-up latches are added by the scan stage after placement.

Not checked
-----------

- The bench was not run on the new netlist (``gatesim``), and no stage after detailed placement was run.
- Timing was seen only in functional mode at the slow corner, with ideal clocks.
- ``structure`` was not run on a database with scan chains.
