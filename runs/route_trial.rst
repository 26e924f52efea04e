Clock tree and route trial
==========================

This is a trial on a copy, not a run of the flow. The fourth placement (``build/flow/4_place.odb``, the database of the placement record's placement 4, with ideal clocks and no timing repair) was copied into ``build/flow_route``, and the new stages ran there by hand, through the flow's ``run`` target with ``FLOW_DIR=build/flow_route``, eight threads pinned to eight cores. ``flow.mk`` has no targets for these stages yet. Nothing under ``build/flow`` was changed. The placement with timing repair that ``place.tcl`` now adds was not used, so setup figures start from a database that was never repaired.

The stages were:

- ``flow/scan_stitch.tcl`` on the copy, giving ``4_scan.odb``.
- ``flow/cts.tcl``: the macro clock pins are taken off the net, the tree is built with leaves of at most 8 sinks, each macro then gets its own ``sg13g2_buf_8`` fed two tree levels above its earliest capture register, and after ``set ::clock_tree_built 1`` and a second reading of the functional constraints come setup repair (margin 0.1 ns), hold repair (margin 0.1 ns) and detailed placement, giving ``5_cts.odb``.
- ``flow/route.tcl``: global route on Metal2 to Metal5 with the floorplan's 0.48 and 0.42 um tracks and adjustments of 0.65 (Metal2), 0.5 (Metal3) and 0.15 (Metal4, Metal5), then ``repair_antennas`` (five rounds, ratio margin 30), giving ``5_1_grt.odb``. Fill and detailed route follow in the script.

The clock tree ran twice. Run 1 had 100 um between tree buffers and hold repair with ``-allow_setup_violations``. Run 2 had 200 um and hold repair without that option. The clock-tree stage took about 12 minutes, most of it in setup repair, and the route stage about 7 minutes up to detailed routing. Run 1's databases and reports are kept beside run 2's as ``run1_*`` in the trial folder.

Scan chains
-----------

The stitch ran in under a minute::

   [INFO FLW-0101] 13830 scan flops in 13803 elements, 27 synchronizer stages kept behind their first stage
   [INFO FLW-0105] chains of 1728 to 1729 flops (0.06% apart), 17 lock-up latches

Clock tree
----------

The builder used ``sg13g2_buf_16`` throughout. It put the 191 clock-gate and clock-mux inputs on ``clk_core`` (190 gated nets follow them) on a tree of its own (``Clock net "clk_core_p2c" for macros has 191 sinks``, clustered by 4 over up to 1569 um) and the 5,120 ungated registers on another, and inserted no delay buffers to balance them. Every macro was clocked ahead of its earliest capture register at both corners, so the read path keeps what it had at placement.

.. list-table:: Macro clock against its earliest capture register, run 2 (ns, slow late and fast early)
   :header-rows: 1

   * - macro
     - macro clock
     - earliest capture
   * - ``u_ring0``
     - 2.971, 1.484
     - 3.129, 1.560
   * - ``u_ring1``
     - 2.836, 1.374
     - 2.969, 1.426
   * - ``u_ring2``
     - 2.942, 1.450
     - 3.036, 1.467
   * - ``u_corr0``
     - 2.862, 1.395
     - 2.985, 1.440
   * - ``u_corr1``
     - 2.783, 1.374
     - 2.965, 1.463
   * - ``u_coef0``
     - 2.799, 1.385
     - 2.933, 1.439
   * - ``u_coef1``
     - 2.893, 1.464
     - 3.001, 1.491
   * - ``u_dint0``
     - 2.885, 1.445
     - 2.992, 1.476
   * - ``u_dint1``
     - 2.913, 1.437
     - 3.044, 1.489

The worst read path (``u_ring2``, ``A_DOUT`` to ``rdata``) keeps 1.315 ns in run 2 and 1.312 ns in run 1, against 1.339 ns at placement.

Results
-------

The clock-tree figures use placement parasitics and the global-route figures the router's. All are from ``report_checks`` with the functional constraints as written and read twice (see the findings), at the slow corner for setup unless marked.

.. list-table::
   :header-rows: 1

   * - figure
     - placement 4
     - run 1, tree
     - run 1, global route
     - run 2, tree
     - run 2, global route
   * - ``clk_core`` setup WNS, slow (ns)
     - -1.213
     - -0.878
     - -2.337
     - -0.746
     - -3.080
   * - ``clk_core`` setup WNS, fast (ns)
     -
     - +4.487
     - +3.971
     - +4.515
     - +3.817
   * - hold WNS, slow and fast (ns)
     - -0.700, -0.291 (ideal clocks)
     - +0.122, +0.092
     - +0.017, -0.216
     - +0.122, +0.096
     - -0.032, -0.121
   * - setup TNS, all groups with the ``SCD`` checks below (ns)
     - -92.1
     - -41.6
     - -671.9
     - -38.6
     - -599.4
   * - clock latency at the macros' capture registers, slow (ns)
     -
     - 3.31 to 3.54
     -
     - 2.93 to 3.13
     -
   * - ``report_clock_skew -setup``, ``clk_core`` (ns)
     -
     - 1.952
     - 2.069
     - 1.697
     - 1.817
   * - hold buffers, setup buffers
     -
     - 4,993, 248
     -
     - 4,922, 297
     -
   * - overflow, wire length
     -
     -
     - 0, 9.48 m
     -
     - 0, 9.44 m
   * - antenna diodes, jumpers (violations after repair)
     -
     -
     - 339, 170 (0)
     -
     - 345, 166 (0)

Run 2 was better than run 1 at the tree and 0.74 ns worse at global route, on the same path, so the tree settings are not what decides the routed figure.

Setup repair ended at -0.574 ns (46 endpoints) in run 1 and at -0.503 ns (34 endpoints) in run 2, with the worst paths in the solver's ``result_word``. Both runs lost about 0.25 ns again during hold repair and the legalization after it, so dropping ``-allow_setup_violations`` was not the main cause. The two changes of run 2 were not separated. The launch clock on the worst path in run 1 arrived at 3.555 ns and the capture clock at 3.086 ns, and 0.06 ns of pessimism came back, so most of the skew on that path comes from the 5% derates on a long tree whose branches part near the root.

Global route had no overflow in either run. The router's final report for run 1::

   Metal2          577465        189639           32.84%             0 /  0 /  0
   Metal3         1073603        313976           29.25%             0 /  0 /  0
   Metal4         1406763        241468           17.16%             0 /  0 /  0
   Metal5         1829334        231425           12.65%             0 /  0 /  0
   Total          4887165        976508           19.98%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:03:43

It needed extra rounds to clear overflow, and it wrote no congestion report, since none was left, so no list of hot spots exists. In both runs the worst path at global route is in the correlation unit, where single ``nor2_1`` gates drive about 0.25 pF of routed wire with slews over 3 ns. Run 2 (fanout, capacitance, slew, delay, time)::

   6    0.271    3.460    2.529    6.657 ^ u_core/u_corr_unit/_16164_/Y (sg13g2_nor2_1)
   2    0.239    3.049    2.323   12.711 ^ u_core/u_corr_unit/_28583_/Y (sg13g2_nor2_1)
                                   -3.080   slack (VIOLATED)

These nets were not critical on placement parasitics (the tree's worst path was in the solver), so the placement estimate misses their routed length by a wide margin.

Findings
--------

- Read once after the database, the functional constraints leave ``test_mode``'s constant at its pad, so clk_core reaches the SPI and link flops through the clock muxes. ``report_constant`` gives ``p2c X`` on ``u_pad_test_mode``, and ``spi_miso`` then misses by 37.7 ns in the "path delay" group. A second ``read_sdc`` gives ``p2c 0`` and ``S 0`` on the SPI clock mux. The placement report and the clock-tree repair and reports come after a second reading and were not affected. The first global-route report of run 1 read them once (``worst slack max -37.768``, hold -0.914 ns at a Gray-pointer synchronizer). Its figures in the table come from a session that read them twice, and ``route.tcl`` now does so. Sign-off and any other session that reads the constraints once should be checked for the same effect.
- Once the chains are stitched, setup is checked at every ``SCD`` pin in the functional mode, although ``scan_en`` is held at 0. The pad inputs reach their chains' first flops there (-4.175 ns against the 8 ns bound), and chain 7 begins at ``u_spi_slave.miso``, a falling-edge flop of ``spi_sck``, which the sample input's budget misses by 0.797 ns. ``cts.tcl`` drops these setup checks for its repair only. The reports show them, and the functional constraints need a reasoned answer for them.
- Hold that was met with a 0.1 ns margin on placement parasitics missed at global route by up to 0.216 ns (run 1) and 0.121 ns (run 2) at the fast corner, on shift paths (``SCD`` of ``u_dint1/bist_wen_q`` and ``u_dint1/rdata[31]``) and on ``u_coef1/addr_q[1]``. In run 2 it also missed by 0.032 ns at a macro input at the slow corner (``u_dint0`` ``A_DIN[54]``).
- The output pads' slew misses (3.749 ns against 1.2 ns) are the known board-load case.
- After run 2 the detailed placement that followed the antenna repair was taken out of ``route.tcl``, since the repair legalizes its own diodes and reroutes their nets. That version has not been run.
- The first detailed route stopped at once with ``DRT-0509`` (``-bottom_routing_layer`` is deprecated). ``route.tcl`` now takes the layers from ``set_routing_layers``.
- Two clock-tree runs before run 1 stopped on script errors. ``insert_buffer`` failed with ``EST-0104`` (inconsistent parasitics state) after the macro pins were joined to the tree by odb, so the macro buffers are now created in odb as well. The reports then stopped on ``reset_path``, which this OpenROAD lacks, and ``unset_path_exceptions`` replaced it.

Next run
--------

- Start from a placement with setup repair, and run ``repair_design`` and a setup repair on the global route's parasitics, since the router's nets cost the correlation unit 1.5 to 2.3 ns beyond the tree's figure.
- Run a second, small setup repair after hold repair and its legalization.
- Balance the clock gates' tree against the registers' tree (smaller ``-macro_clustering_max_diameter``, or ``-balance_levels``), and shorten the tree further, since about 3 ns of insertion delay under 5% derates costs about 0.3 ns on the worst path.
- Raise the hold margin to cover the 0.2 ns that hold lost between the tree and global route.
- Settle the ``SCD`` setup checks and the single reading of the constraints before the next report is trusted.

Detailed routing was not run to any result. In run 1 it stopped on ``DRT-0509``, and run 2 was stopped by hand at 18:25 UTC, in its pin access (``Complete 105 unique inst patterns``), because the design missed setup by 3.1 ns at global route and was not near enough to route. No ``5_2_route.odb`` exists. Also not done: shift-mode and BIST-mode timing, extracted parasitics, the floorplan check on these databases, and every sign-off check.
