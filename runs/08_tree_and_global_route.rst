Clock tree and global route, pilot
==================================

The new stages (``make scan cts grt``) ran in a pilot folder, ``build/flow_x``, on copies of placement 6's databases (RTL ``4b7f38e``), eight threads pinned. The flow scripts are those of commit ``3c65a55`` with the changes named below. A clean checkout of ``7554cf1`` was built through the clock tree at the same time (``make cts`` from empty) to see that the stages run from committed files.

Clock tree
----------

The scan stitch gave eight chains of 1,737 or 1,738 flops (13,901 scan flops). The tree, the macro clock feed and the repair ran as in the trial, with a hold margin of 0.15 ns and a second, short setup pass after hold repair::

   0* |  0 |   0 |   0 | 0 |   0 | +0.0% | -0.795 |  -6.3 |  -50.9 | 371 | u_core/u_scheduler/g_queue\[4\].u_entry_gate.u_cell/GATE
   final | 1 | 157 | 256 | 0 | 120 | +0.1% | 0.040 | 0.0 | 0.0 | 4 | u_core/u_solver/g_lane\[1\].g_entry\[5\].u_gate_entry.u_cell/GATE
   [INFO RSZ-0032] Inserted 4416 hold buffers.

.. list-table:: After the tree, placement parasitics, slow corner for setup
   :header-rows: 1

   * - figure
     - trial run 2 (placement 4)
     - pilot (placement 6)
   * - setup WNS, TNS (ns)
     - -0.746, -38.6
     - -0.032, -0.092
   * - hold WNS (ns)
     - +0.096
     - +0.148
   * - worst SRAM read path (ns)
     - +1.315
     - +1.276
   * - hold buffers
     - 4,922
     - 4,416

Every macro is again clocked ahead of its earliest capture register, by 0.07 to 0.16 ns at the slow corner (``u_ring0`` 3.121 against 3.195 ns, ``u_coef1`` 2.797 against 2.935 ns). The clean checkout reached the same stage and ended its setup repair at +0.018 ns.

Global route
------------

The first global route used adjustments of 0.65 (Metal2), 0.5 (Metal3) and 0.15 (Metal4, Metal5). It needed 12 extra rounds to clear overflow and then started its setup repair at -1.649 ns with 1,600 failing endpoints. After 1,930 moves in 30 minutes the worst path still stood at -0.752 ns, so it was stopped.

A probe session on the same route found the cause. Short nets in the solver and the correlation unit had been sent around long detours, and small gates then drove them with slews of 3 to 4 ns, still inside the kit's limit, so ``repair_design`` left them alone::

   net                          pin box (um)     guides by layer (um)                          slew, placement / route (ns)
   u_core/u_solver/_10456_      28.8 x 332.9     M2 119, M3 501, M4 364, M5 689                1.34 / 3.76
   u_core/u_corr_unit/_02528_   23.5 x 369.1     M2 190, M3 622, M4 626, M5 965                1.28 / 3.78

3,343 pins had more than 1 ns of slew on the routed wires. Two changes followed:

- ``grt.tcl`` holds ``repair_design`` to a 1 ns slew, a limit of the flow alone.
- ``layers.tcl`` gives the placer's estimate and the router adjustments of 0.45, 0.35, 0.15 and 0.15, so that the spine keeps room for straight routes.

A second route with only the slew limit spent 25 minutes in ``repair_design``, which now legalizes as it goes, for about 160 buffers, and was stopped. The third, with both changes, still took eight extra rounds, but the wire was 9.35 m against 9.59 m and Metal5 carried 7.95% of its capacity against 12.19%. ``repair_design`` then buffered 885 nets (979 buffers, +0.5% of area). Setup repair started at -1.221 ns with 1,516 failing endpoints.

The worst paths are the correlation unit's multipliers (``product2``, ``product3``, ``product4`` and ``acc1_re``). An operand mux and an 18 x 14 multiply share one cycle there, against the two pipeline stages of the timing plan. They met by 0.03 ns on placement estimates and lose about 1.2 ns on routed wires. A patch that gives them two stages passes every bench run (``update_cycles`` 9,612 against 9,589), and it is the RTL change that this run calls for.

A routability-driven global placement (in ``build/flow_y``) was tried beside the third route. Its inflation was 2.7% of the cell area, and setup before the tree's repair started at -1.126 ns against -0.795 ns. It was stopped at the tree, and the timing-driven placement was kept.

Detailed route
--------------

The pilot's detailed route of global route 3 (RTL ``4b7f38e``) took 64 minutes on eight threads and ended clean::

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 7114003 um.
   Total number of vias = 907727.
   [INFO ANT-0002] Found 33 net violations.
   [ERROR DPL-0036] Detailed placement failed.

The first antenna repair then failed to legalize its diodes, because the fillers placed before routing left no room, and the stage had saved nothing. ``route.tcl`` now saves the first routed database, and each antenna round takes the fillers out, adds the diodes, fills again and routes. The pilot's route was started again with that script.

Clean checkout on the pipelined correlation unit
------------------------------------------------

A clean checkout of ``3f7f5d6`` (the correlation unit's multipliers in two stages) ran from synthesis through global route at eight threads. The clone was brought to ``fc58c30`` before it reached detailed route, and no stage input before it changed between the two.

.. list-table:: Clean checkout against the pilot
   :header-rows: 1

   * - figure
     - pilot (``4b7f38e``)
     - clean (``3f7f5d6``)
   * - scan flops, chains
     - 13,901, 1,737 to 1,738
     - 14,190, 1,773 to 1,774 (0.06% apart, 14 lock-up latches)
   * - after the tree: setup WNS, hold WNS (ns)
     - -0.032, +0.148
     - +0.030, +0.141
   * - hold buffers at the tree
     - 4,416
     - 7,858
   * - global route: setup before repair (ns, endpoints)
     - -1.221, 1,516
     - -1.025, 1,407
   * - global route: setup after the setup repair (ns, endpoints, TNS)
     - -0.860, 54, -12.0
     - -0.136, 30, -1.2
   * - global route: end of stage, after hold repair and antennas (setup WNS, TNS, hold WNS)
     - -1.058, -32.2, -0.008
     - -0.635, -42.4, -0.004

The correlation unit's multipliers no longer appear among the worst paths. After the setup repair what remained was in the solver lanes (``u_lane/low_1``) and the correlation unit's operand registers (``op_b1``), whose path now carries the operand mux. The hold repair (258 endpoints) and its legalization then cost 0.5 ns at the scheduler's clock-gate enables (``g_queue[4].u_entry_gate``, -0.635 ns), which the stage does not repair again. ``grt.tcl`` now follows the hold repair with a setup pass of sizing alone, as the tree stage does (commit ``154d4f4``), which has not yet run. The clean build needed 7,858 hold buffers at the tree against the pilot's 4,416 although its cell area came out lower (3.515 against 3.525 mm2 with macros). The cause has not been found.
