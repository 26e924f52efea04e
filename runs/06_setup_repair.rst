Setup repair at placement
=========================

Placements 1 to 4 had no timing repair, and placement 4 missed setup by 1.213 ns in the solver. The target at placement is a setup WNS no worse than -0.43 ns at the slow corner. ``repair_timing -setup`` was added after detailed placement in ``flow/place.tcl``, followed by a second detailed placement, and split global placement into its own stage (``flow/global_place.tcl``, ``make global-place``) so that CI can stop there. The repair works on every failing endpoint (``-repair_tns 100``) and aims at 0.2 ns of slack (``-setup_margin 0.2``), which covers part of what the clock tree and the routed wires will take from the placement estimate.

The repair reads the functional constraints as written. With ``test_mode`` released, as the flow's sessions have it for ``repair_design``, the clock muxes pass ``clk_core`` to the SPI flops::

   spi_miso (output)                     -32.000    5.579  -37.579 (VIOLATED)
   u_core/u_spi_slave.wdata[0]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    7.626   42.247  -34.621 (VIOLATED)

Trial on placement 4
--------------------

The repair first ran on the database of placement 4, with the resizer's default moves. It took 781 s and brought the solver to -0.019 ns, but the second detailed placement left -0.235 ns. The worst path then ran through 14 ``buf_1`` cells in series (``rebuffer62039`` to ``rebuffer62052``), which the repair's rebuffering had built on one net.

The same trial also explained an oddity of global placement. The placer's timing weights follow the worst slacks, and with the test pins released those are the 37 ns SPI misses, so the datapath gets almost no extra weight. The netlist of placement 4 was placed again in three ways.

.. list-table::
   :header-rows: 1

   * - global placement of placement 4's netlist
     - WNS after global placement (ns)
     - WNS, TNS after the repair (ns)
   * - test pins released (the flow as it was)
     - -0.94, the same result as placement 4
     - -0.235, -2.09 (trial above)
   * - ``test_mode`` held, ``scan_en`` released
     - -4.92
     - -2.067, -61.26
   * - both pins held
     - -4.59
     - -1.690, -50.64
   * - not timing-driven
     - not timed
     - -10.82 after ``repair_design``, 6,285 failing endpoints, repair not run

Weighting the solver's real paths made them worse, and placement without the resizer inside the placer was far worse, although it took 1.7 min instead of 9.5. Global placement therefore stays timing-driven with both test pins released.

Placements 5 and 6
------------------

Placement 5 ran the final flow on ``33ecc64``, the RTL in place when this work began, before the solver was re-pipelined. The repair, without rebuffering, sized 123 cells up and swapped pins on 37 in 51 s. It brought the setup WNS from -1.533 ns to -0.113 ns and the TNS from -107.9 ns to -0.494 ns, with 9 solver endpoints still failing, inside the target of -0.43 ns.

On the re-pipelined solver (``4b7f38e``, placement 6) the repair with default moves ended at +0.126 ns, and the second detailed placement left -0.374 ns on one path in the correlation unit, through a chain of 26 ``buf_1`` cells (``rebuffer67415`` to ``rebuffer67440``). Without rebuffering (``-skip_buffering``) the repair sized 110 cells up and swapped pins on 56, in 40 s, and the result held through detailed placement::

   [INFO RSZ-0051] Resized 110 instances: 110 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0043] Swapped pins on 56 instances.
   tns max 0.000
   worst slack max 0.139

.. list-table::
   :header-rows: 1

   * - placement 6 (``4b7f38e``)
     - before repair
     - repair with rebuffering
     - repair without rebuffering (the flow)
   * - setup WNS, TNS (ns)
     - -0.829, -58.70
     - -0.374, -0.374
     - +0.139, 0
   * - failing endpoints
     - 211 (143 solver, 61 scheduler, 7 correlation unit)
     - 1
     - 0
   * - repair time
     -
     - 124 s
     - 40 s
   * - cells, utilization
     - 119,674, 49.4%
     - 119,778, 49.4%
     - 119,674, 49.4%
   * - worst SRAM read path (ns)
     - +1.338
     - +1.338
     - +1.338

Summed up, setup at placement now meets the target on both RTLs.

.. list-table::
   :header-rows: 1

   * - run
     - WNS, TNS before repair (ns)
     - WNS, TNS after repair (ns)
     - failing endpoints after repair
   * - repair trial on placement 4 (``cffd3a4``, rebuffering on)
     - -1.213, -92.06
     - -0.235, -2.09
     - not counted
   * - placement 5 (``33ecc64``)
     - -1.533, -107.9
     - -0.113, -0.494
     - 9, all in the solver
   * - placement 6 (``4b7f38e``)
     - -0.829, -58.70
     - +0.139, 0
     - 0

The flow keeps ``-skip_buffering``. ``repair_design`` still buffers for slew, capacitance and fanout, so only the repair's own rebuffering is left out.

What is not covered
-------------------

- Hold is not repaired. Every hold miss is at a macro input (1,926 endpoints, -0.291 ns at the fast corner and -0.700 ns at the slow one with ideal clocks), to be mended after the clock tree.
- The 0.2 ns margin is a judgement. How much the clock tree and routing take from these paths is not yet measured.
- The placement figures move between netlists by several tenths of a nanosecond (placements 3 and 4), so one run per RTL shows the trend, not a guarantee.
