Placements 1 to 4
=================

Four placements of the full RTL ran through ``make place`` before any timing repair was in the flow: global placement (timing-driven, density 0.62), ``repair_design``, detailed placement and ``optimize_mirroring``. Clocks are ideal and the figures are at the slow corner with the derates of the functional constraints. They decided three things: the test pins must be released for the resizer (placement 1, see the scan enable record), the die holds the design at the planned density, and the solver's paths need repair after placement.

Placement 1 missed by 7.7 ns in the solver, on an RTL before its first commit::

   tns max -8385.356
   worst slack max -7.736
   u_core/u_solver/g_lane[1].g_entry[14].value[29]$_DFF_P_/D (sg13g2_sdfrbpq_1)    8.070   15.806   -7.736 (VIOLATED)

The path crossed about 60 gate levels from one lane's rounding register into the other lane's entry registers. The solver was pipelined further (``91295fe``), and the correlation unit and the scheduler were made smaller (``cffd3a4``), which brought the logic cells from about 105,000 to 95,700. Placement 3, on the working tree shortly before ``cffd3a4`` was committed, then missed by 0.9 ns, and placement 4, on ``cffd3a4`` itself, by 1.2 ns. Both netlists had 104,600 cells after synthesis::

   tns max -92.062
   worst slack max -1.213
   u_core/u_solver/g_lane[0].u_lane/y_im_0[8]$_DFF_P_/D (sg13g2_sdfrbpq_1)    8.062    9.275   -1.213 (VIOLATED)

The failing endpoints were counted again from the saved databases (``find_timing_paths`` at the slow corner) and read hold at both corners with ideal clocks.

.. list-table::
   :header-rows: 1

   * - figure
     - placement 1
     - placement 3
     - placement 4
   * - setup WNS, TNS (ns)
     - -7.736, -8385.4
     - -0.908, -99.4
     - -1.213, -92.1
   * - failing endpoints
     - 2,404 (2,320 in the solver)
     - 387 (223 scheduler, 159 solver)
     - 203 (200 solver, 3 correlation unit)
   * - worst SRAM read path (A_DOUT to capture register)
     - +1.335
     - +1.338
     - +1.339
   * - hold WNS, fast and slow corner (ns)
     - -0.291, -0.700
     - -0.291, -0.700
     - -0.291, -0.700
   * - cells after placement, utilization
     - 129,370, 50.7%
     - 119,194, 49.2%
     - 119,189, 49.2%

Every hold miss is at a macro input (about 1,900 endpoints, some 210 a macro), which the plan expects to mend with hold buffers after the clock tree. The read paths keep about 1.34 ns, of which the macro's clock-to-output takes 6.76 ns, so the 0.43 ns margin holds before the clock tree.

Placement 2 has no timing report left. Its whole flow, from synthesis, took 23 min 35 s. A trial global route of its database (Metal2 to Metal5, layer adjustment 0.3) ended without overflow::

   Metal2         1161446        300250           25.85%             0 /  0 /  0
   Metal3         1470178        380929           25.91%             0 /  0 /  0
   Total          5252572        948378           18.06%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 9122709 um

Global placement ended at a density overflow of 0.099 to 0.100 in every run, and detailed placement failed on no cell (largest move 108 to 116 um). The slew and capacitance misses are the 13 output pads, whose Liberty limits lie below the 10 pF board load, and in placement 4 also ``A_MEN`` of ``u_ring0`` (0.735 ns against 0.595 ns). Not checked: placements 1 and 3 were not held to the floorplan check, and none was routed in detail.
