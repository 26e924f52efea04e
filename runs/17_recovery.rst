Recovery analysis of release 1.0
================================

Release 1.0 meets every target, but its clock tree, tie cells and hold cells were chosen by the flow's defaults. Before release 1.1 changes them, we read them back from release 1.0's own databases: run R's build (``/var/cache/pipirima/runR/build``), which run S reused through detailed route and finished, so its ``6_final.odb`` and sign-off output are release 1.0's. Every figure below names the database it came from. Power is at the typical corner with the workload's activity, setup at the slow corner and hold at the fast corner, in the functional mode.

Two scripts produce the tables:

- ``scripts/tree_power.tcl`` (``make tree-power``) gives the tree's power on any database from the tree stage on, on the placement estimate or on a SPEF. Nets above the clock gates toggle at the clock's rate, and each gated subtree at the rate that the workload measured at its gate's output, taken from sign-off's ``activity/activity.tcl`` by the gate's instance name. Every pin of the subtree gets that rate, so buffers that a new tree adds are covered.
- ``scripts/recovery_analysis.tcl`` (``make recovery-analysis``) gives the tree's cells by step, tie cells, constant gate inputs, setup and hold at each stage, hold cells by endpoint class and the stage-to-sign-off hold correlation.

Both take ``FLOW_DIR`` and ``SIGNOFF_OUT``, so the same targets run on release 1.1's build for the comparison. The outputs for release 1.0 are in ``runs/run_s/`` (listed in its README), made with ``FLOW_DIR=/var/cache/pipirima/runR/build/flow SIGNOFF_OUT=/var/cache/pipirima/runR/build/signoff/pipirima``.

Clock-tree power
----------------

The tree is walked from the three clock pads through buffers, inverters, clock gates and the functional input of the two test clock muxes. It holds 5,532 cells, and sign-off's ``power/instances.tsv`` gives them 44.945 mW, which is exactly sign-off's ``clock_power_mw``. The registers' clock pins are not in that figure. Sign-off counts the 14,301 registers as sequential power (28.494 mW), and with their data held still they take 28.492 mW in ``tree_power.tcl``, so nearly all of it is clock-pin power.

.. list-table:: Tree power by region and step, ``6_final.odb``, sign-off's figures (mW)
   :header-rows: 1

   * - part
     - cells
     - mW
   * - above the clock gates (full rate)
     - 2,195
     - 41.665
   * - clock gates
     - 202
     - 0.358
   * - behind the clock gates
     - 3,135
     - 2.921
   * - total
     - 5,532
     - 44.945
   * - builder's dummy loads (``clkload``)
     - 952
     - 2.521
   * - far-leaf buffers (``_farN``)
     - 172
     - 1.085
   * - split buffers (``_splitN``)
     - 10
     - 0.003
   * - macro clock buffers
     - 9
     - 0.090

So 92.7% of the tree's power toggles at the full 115 MHz whatever the workload does, and the gated subtrees take 6.5%. The dummy loads are 5.6% and the far-leaf buffers 2.4%.

.. list-table:: Tree power by cell type, ``6_final.odb``, sign-off's figures
   :header-rows: 1

   * - cell
     - cells
     - mW
     - switching, mW
   * - ``buf_16``
     - 4,449
     - 43.169
     - 15.0
   * - ``buf_8``
     - 132
     - 1.054
     - 0.015
   * - ``slgcp_1``
     - 202
     - 0.358
     - 0.009
   * - ``inv_1`` to ``inv_16``
     - 734
     - 0.339
     - 0
   * - ``mux2_2``
     - 2
     - 0.017
     - 0.016
   * - ``buf_1``, ``buf_2``
     - 13
     - 0.007
     - 0

The switching column is ``tree_power.tcl``'s split of its own total (internal 29.93 mW, switching 15.06 mW). Nearly two thirds of the tree's power is internal power of ``buf_16``, which is the part that smaller leaves remove even where the wire stays.

.. list-table:: Tree power by level (tree cells from the pad), ``6_final.odb``, sign-off's figures
   :header-rows: 1

   * - level
     - cells
     - mW
   * - 1 to 8
     - 223
     - 1.996
   * - 9
     - 73
     - 1.922
   * - 10
     - 236
     - 1.265
   * - 11
     - 204
     - 0.370
   * - 12
     - 731
     - 0.654
   * - 13
     - 1,042
     - 1.457
   * - 14
     - 632
     - 3.409
   * - 15
     - 614
     - 10.014
   * - 16
     - 1,176
     - 21.706
   * - 17
     - 601
     - 2.153

The tree is 17 cells deep, and 5,990 registers sit behind 16 cells. Levels 15 and 16 hold the leaves of the ungated registers and the buffers that feed them, and take 31.7 mW. Level 17 holds only dummy loads (601) on the leaf nets.

``tree_power.tcl`` on the same database with sign-off's typical SPEF gives 44.993 mW, 0.048 mW (0.11%) above sign-off. Of that, 0.043 mW is ``spi_sck``, which the script takes at its own 10 MHz where the workload measured 0.87 Mtransitions/s. On ``5_cts.odb`` (tree stage, placement estimate) it gives **44.677 mW** (41.398 above the gates, 2.921 behind them, 0.358 in the gates). That is the tree-stage baseline for release 1.1's trials. It ran in about a minute.

Tree cells by step
------------------

.. list-table:: Tree cells by the step that made them, ``6_final.odb``
   :header-rows: 1

   * - step
     - cells
     - count
     - um2
   * - builder tree (``clkbuf_*``)
     - ``buf_16``
     - 4,182
     - 189,696
   * - builder dummy loads (``clkload*``)
     - 733 inverters, 83 ``buf_16``, 123 ``buf_8``, 13 ``buf_1`` or ``buf_2``
     - 952
     - 12,245
   * - split (flow/cts.tcl)
     - ``buf_16``
     - 10
     - 454
   * - far leaf (flow/cts.tcl)
     - ``buf_16``
     - 172
     - 7,802
   * - macro clock buffers (flow/cts.tcl)
     - ``buf_8``
     - 9
     - 212
   * - total of the clock class
     -
     - 5,325
     - 210,409
   * - builder's long-wire repair (``wire69411``, ``wire69412``)
     - ``buf_16``
     - 2
     - 91
   * - ``repair_clock_inverters`` copy
     - ``inv_1``
     - 1
     - 5

The figures in the plan's section "Release 1.1: power and area recovery" (5,325 instances, 0.210 mm2) are exactly the clock class of ``scripts/cell_growth.tcl``, which holds the builder's tree and dummy loads with the split, far-leaf and macro buffers. "Mostly ``buf_16``" means 4,447 cells and 0.2017 mm2, 96% of the area. The tree stage before repair (``5_cts_tree.odb``, read with ``CHECK_PARTS=tree``) holds as many cells of every step, so setup and hold repair, global route and the ECO put no buffer on a clock net.

The builder balances with buffers of its own, not delay cells (no ``dlygate`` is in the tree). Of its 4,182 buffers, 2,943 are leaves (1,006 above the gates for 5,584 ungated registers, about 5.6 sinks each, and 1,937 behind them), 1,167 drive two or more tree cells, 55 drive exactly one (chains that only add delay) and 17 drive nothing.

Hold cells by endpoint class
----------------------------

Hold cells are the resizer's ``holdN`` instances, all ``dlygate4sd3_1`` (16.33 um2). Each is followed to the endpoints it delays, through logic where its chain ends on a gate, and counts for the class of its worst endpoint at sign-off. 1,481 reach endpoints of more than one class. A register endpoint is classed by the launch register of its worst hold path: the same tree (both ungated, or behind one gate), across gates (gated to ungated, or between two gates), or a link or SPI register. A scan data pin (``SCD``) is classed the same way by the chain's previous flop. The shift-mode repair at the tree stage is counted apart, as the last 300 hold cells that the stage made (its log's last ``Inserted 300 hold buffers``).

.. list-table:: Hold cells by endpoint class, ``6_final.odb`` with sign-off's SPEF, fast corner
   :header-rows: 1

   * - endpoint class
     - endpoints
     - worst (ns)
     - cells
     - um2
   * - SRAM ``A_ADDR``
     - 81
     - 0.111
     - 139
     - 2,270
   * - SRAM ``A_DIN``
     - 576
     - 0.094
     - 1,233
     - 20,140
   * - SRAM ``A_BM``
     - 576
     - 0.068
     - 1,269
     - 20,722
   * - SRAM ``A_MEN``, ``A_WEN``, ``A_REN``
     - 27
     - 0.208
     - 22
     - 359
   * - SRAM ``A_BIST_*``
     - 684
     - 0.091
     - 1,339
     - 21,865
   * - register, core, one tree
     - 4,875
     - 0.064
     - 26
     - 425
   * - register, core, across gates
     - 8,337
     - 0.092
     - 1,050
     - 17,132
   * - register, link and SPI
     - 443
     - 0.154
     - 18
     - 294
   * - register from an input port
     - 12
     - 0.162
     - 13
     - 212
   * - scan data, core, one tree
     - 7,449
     - 0.106
     - 135
     - 2,204
   * - scan data, core, across gates
     - 6,358
     - 0.080
     - 2,769
     - 45,217
   * - scan data, link and SPI
     - 445
     - 0.119
     - 144
     - 2,351
   * - scan data from an input port
     - 4
     - 1.453
     - 5
     - 82
   * - shift-mode repair at the tree stage
     -
     -
     - 282
     - 4,589
   * - total
     -
     -
     - 8,444
     - 137,862

Clock-gate enables (202), registers fed from the SRAMs (576), reset removal (5,427) and the output ports need no hold cell.

The SRAM inputs take 4,002 cells (0.065 mm2), which no skew change can remove, because the macro needs its hold at every input whatever the clock. The cells that lower skew can remove are those across gates, 3,819 cells (0.062 mm2), and most of them (2,769) are on the scan path, where a chain steps from a flop of one tree to a flop of another. The cells within one tree are only 161. The shift-mode repair added 300 cells at the tree stage, and 282 remain.

Hold by stage against sign-off
------------------------------

Every stage's hold slack at an endpoint was compared with sign-off's, over the endpoints under 0.3 ns at the stage. The sign-off figures come from the same script on ``6_final.odb`` with sign-off's SPEF, and they agree with sign-off's own ``timing/func/fast_1p32V_m40C/sta.tsv`` at all 36,072 hold endpoints. "Optimism" is the stage's slack less sign-off's. Endpoints that a later repair delayed read pessimistic, so only the optimistic side sets a margin.

.. list-table:: Hold optimism of a stage against sign-off, fast corner, endpoints under 0.3 ns at the stage (ns)
   :header-rows: 1

   * - class
     - tree worst
     - tree 99%
     - tree most
     - global route worst
     - global route 99%
     - global route most
     - sign-off worst
   * - all classes
     - 0.145
     - 0.067
     - 0.193
     - 0.101
     - 0.049
     - 0.083
     - 0.064
   * - SRAM ``A_DIN``
     - 0.147
     - 0.117
     - 0.161
     - 0.104
     - 0.066
     - 0.083
     - 0.094
   * - SRAM ``A_BM``
     - 0.157
     - 0.069
     - 0.145
     - 0.108
     - 0.063
     - 0.081
     - 0.068
   * - SRAM ``A_BIST_*``
     - 0.153
     - 0.069
     - 0.078
     - 0.101
     - 0.030
     - 0.031
     - 0.091
   * - register, core, one tree
     - 0.150
     - 0.058
     - 0.193
     - 0.101
     - 0.038
     - 0.083
     - 0.064
   * - register, core, across gates
     - 0.150
     - 0.070
     - 0.121
     - 0.104
     - 0.052
     - 0.062
     - 0.092
   * - scan data, core, across gates
     - 0.150
     - 0.074
     - 0.162
     - 0.101
     - 0.056
     - 0.075
     - 0.080
   * - scan data, core, one tree
     - 0.150
     - 0.042
     - 0.153
     - 0.115
     - 0.025
     - 0.057
     - 0.106

At detailed route and after the ECO, no endpoint differs from sign-off by more than 0.003 ns.

The flow's own extraction after detailed route matches sign-off's, so from detailed route on the stage reads as sign-off does. The tree stage's placement estimate reads up to 0.19 ns optimistic (0.07 ns at the 99th percentile), and global route's estimate up to 0.08 ns (0.05 ns). Release 1.0 repaired with 0.15 ns at the tree and 0.10 ns at global route, so global route's margin already covers its own worst case, and sign-off's worst hold was +0.064 ns. For release 1.1 we derive:

- Global route needs at least 0.08 ns, the worst optimism seen, to keep every endpoint above zero at sign-off with no later repair. Its 0.10 ns stays.
- At the tree, 0.07 ns covers 99% of endpoints, and global route's repair takes the rest. Keeping 0.15 ns buys hold cells that global route would not need. These differences mix the parasitic estimate with the setup repair and resizing of the later stages, so they bound the margin from above rather than measure the estimate alone.

Tie cells
---------

.. list-table:: Tied pins by class (one tie cell each)
   :header-rows: 1

   * - class
     - ``2_floorplan.odb``
     - ``6_final.odb``
   * - ``RESET_B`` of non-reset scan flops (high)
     - 8,848
     - 8,848
   * - ``RESET_B`` of lock-up latches (high)
     - 0
     - 20
   * - ``A_BIST_BM`` (high)
     - 576
     - 576
   * - ``A_DLY`` (high)
     - 9
     - 9
   * - logic-gate inputs (71 high, 1,182 low at the floorplan)
     - 1,253
     - 1,245
   * - ``D`` of a scan flop (5 high, 5 low)
     - 10
     - 10
   * - total
     - 10,696
     - 10,708

Eight of the floorplan's logic-gate inputs are the ``A1`` inputs of the scan-out muxes (``u_scan_mux0..7``), tied until the scan stitch connects the chains. The 20 latches are the lock-up latches that the stitch adds. On ``6_final.odb`` a tie sits a median 8.3 um from its load (90% within 35.6 um, at most 135.4 um, measured to the load cell's centre or the macro's pin), and the ties take 77,714 um2.

A greedy grouping of the final database's tied pins estimates what a shared scheme needs. Pins of one polarity are taken from west to east, and each free pin opens a group that takes its nearest free pins within the radius, up to 8.

.. list-table:: Tie cells needed when one tie drives up to 8 pins, ``6_final.odb``
   :header-rows: 1

   * - radius
     - ties
     - area at 7.26 um2 a tie
   * - 30 um
     - 2,328
     - 16,900 um2
   * - 60 um
     - 1,496
     - 10,860 um2
   * - 120 um
     - 1,364
     - 9,900 um2

At the plan's 60 um, 1,496 ties remain (the plan expected about 1,400), and 0.067 mm2 is saved. The estimate uses the final placement, so a stage that places its own ties will land near it, not on it.

Constant gate inputs
--------------------

Synthesis keeps every unit above 1,000 gate equivalents as a module of its own (``SYNTH_MINIMUM_KEEP_SIZE`` in ``flow/config.mk``), and ABC maps one module at a time. A constant that one kept module assigns to an output therefore reaches the logic of its parent as a net, and ABC cannot fold it. The synthesized database (``1_synth.odb``) shows the source: each tie sits in the module that assigns the constant, behind a buffer on the output port.

.. list-table:: Constant gate inputs by source, ``1_synth.odb`` (counts are gate input pins)
   :header-rows: 1

   * - module with the constant
     - net in ``u_core`` (arbiter input)
     - high
     - low
   * - ``u_corr_unit``
     - ``ring_wdata``, ``ring_wmask``
     - 0
     - 384
   * - ``u_corr_unit``
     - ``coef_wdata``, ``coef_wmask``
     - 0
     - 128
   * - ``u_corr_unit``
     - ``ring_we``, ``coef_we``
     - 0
     - 4
   * - ``u_dfe``
     - ``ring_wdata``, ``ring_wmask``
     - 0
     - 384
   * - ``u_dfe``
     - ``ring_we``
     - 0
     - 3
   * - ``u_dfe``
     - ``coef_wmask``
     - 64
     - 0
   * - ``u_dfe``
     - ``coef_wdata`` (13 upper bits)
     - 0
     - 13
   * - ``u_solver``
     - ``corr_wdata``, ``corr_wmask``
     - 0
     - 256
   * - ``u_solver``
     - ``corr_we``
     - 0
     - 2
   * - ``u_scheduler``
     - ``ring_we``
     - 3
     - 0
   * - ``u_core``
     - grants into ``u_solver`` and ``u_deinterleaver``
     - 4
     - 0
   * - ``u_core``
     - scan-out mux ``A1`` before the stitch
     - 0
     - 8
   * - total
     -
     - 71
     - 1,182

The gates are in ``u_core`` (1,249 of 1,253), and they are the write-data and write-enable multiplexers of the ``mem_arb`` instances, which are small and flattened into ``pipirima_core``. On ``6_final.odb`` there are 1,245: 851 ``a22oi_1`` (the multiplexer's AND-OR with the grant), 390 ``inv_1`` and one each of ``nand2b_1``, ``nand3_1``, ``nor2_1`` and ``o21ai_1``. Examples in the RTL:

- ``rtl/corr_unit.sv`` reads the rings and the coefficients but never writes them: ``assign ringc0_we = 1'b0;`` to ``assign coefc_wmask = 64'd0;``.
- ``rtl/dfe.sv`` only reads the rings (``assign ringf0_we = 1'b0;``, ``assign ringf0_wdata = '0;``), and writes the coefficient memory with ``assign coeff_wmask = '1;`` and ``assign coeff_wdata = {13'd0, sv_mod, ...};``.
- ``rtl/solver.sv`` never writes the correlation memories: ``assign corrs0_we = 1'b0;``, ``assign corrs0_wdata = 64'd0;``.
- ``rtl/scheduler.sv`` always writes the rings it requests: ``assign ringw0_we = 1'b1;``.
- ``rtl/pipirima_core.sv`` grants the solver's working matrix and the deinterleaver's memories for good: ``.work_gnt(1'b1)``, ``.dint0_gnt(1'b1)``, ``.dint1_gnt(1'b1)``. These four are the constants going the other way, into a kept module.

Setup by stage
--------------

.. list-table:: Setup at the slow corner, functional mode, each stage on its own parasitics
   :header-rows: 1

   * - stage
     - parasitics
     - WNS (ns)
     - TNS (ns)
     - worst gate enable (ns)
     - gate enables below zero
   * - tree (``5_cts.odb``)
     - placement estimate
     - -1.571
     - -6.873
     - +0.159
     - 0
   * - global route (``5_1_grt.odb``)
     - router's estimate
     - -0.292
     - -5.022
     - +0.065
     - 0
   * - detailed route (``5_2_route.odb``)
     - flow's extraction
     - -0.215
     - -0.620
     - -0.215
     - 5
   * - ECO (``5_3_eco.odb``)
     - flow's extraction
     - +0.028
     - 0.000
     - +0.232
     - 0

These repeat the stage reports. The tree and global route are limited by solver lane data paths (``g_lane[1].u_lane/cache_re_0[8]`` at -1.571 ns, ``g_lane[0].u_lane/x_0[3][12]`` at -0.292 ns). Detailed route is limited by the clock-gate enables of the solver's matrix entries, all launched from ``u_solver/dfe$_DFFE_PN0P_``:

.. list-table:: Worst clock-gate enables of detailed route at each stage (slack, ns)
   :header-rows: 1

   * - enable (``u_core/u_solver/...``)
     - tree
     - global route
     - detailed route
   * - ``g_lane[1].g_entry[20].u_gate_entry.u_cell/GATE``
     -
     - +0.181
     - -0.215
   * - ``g_lane[1].g_entry[17].u_gate_entry.u_cell/GATE``
     - +0.250
     -
     - -0.147
   * - ``g_lane[0].g_entry[23].u_gate_entry.u_cell/GATE``
     -
     - +0.151
     - -0.046
   * - ``g_lane[1].g_entry[21].u_gate_entry.u_cell/GATE``
     - +0.405
     - +0.167
     - -0.042
   * - ``g_lane[1].g_entry[18].u_gate_entry.u_cell/GATE``
     - +0.271
     -
     - -0.034

Blank cells were outside that stage's worst ten. The enables lost 0.2 to 0.4 ns from global route to detailed route, while the worst register path went from -0.292 to -0.123 ns (``g_lane[1].u_lane/cache_im_0[6]``). A tree or global-route trial that shows the enables at +0.2 ns has therefore not shown them safe. The worst path at detailed route (``5_2_route_timing.rpt``) launches at 2.910 ns of clock and is captured at the gate's clock pin at 1.721 ns::

   2.910    2.910   clock network delay (propagated)
   ...
   0.860    0.008   10.058 ^ u_core/u_solver/g_lane[1].g_entry[20].u_gate_entry.u_cell/GATE (sg13g2_slgcp_1)
   1.721   10.416   clock network delay (propagated)
  -0.374    9.842   library setup time
                   -0.215   slack (VIOLATED)

The gate has 1.19 ns less clock than its launching register, which is the tree's skew against a cell that sits above its leaves. The worst register clock-pin slew at the slow corner was 112.2 ps at the tree stage (placement estimate, ``g_lane[0].u_lane/clear_1``) and 123.9 ps on sign-off's SPEF (``u_dint1/rdata[34]``).

What the figures mean for release 1.1
-------------------------------------

- Clock tree. The tree's power is 93% above the gates, so it is nearly independent of the workload and can be judged at the tree stage with ``tree_power.tcl`` (44.677 mW on ``5_cts.odb``). Most of it is the internal power of ``buf_16`` leaves at levels 15 and 16. Smaller leaves, fewer levels and no dummy loads (2.5 mW) or far-leaf ``buf_16`` (1.1 mW) are where the plan's 20 mW must come from. The registers' clock pins (28.5 mW) do not change with the tree, so the workload's 60 mW goal needs the tree near the plan's figure.
- Clock-gate enables. A shallower tree with less skew gives the gates back part of their 1.19 ns. Trials must keep margin on the enables at the tree and global route, because detailed route took up to 0.4 ns more from them.
- Hold cells. The SRAM inputs' 4,002 cells stay whatever the tree does. The 3,819 cells across gates depend on skew, and 2,769 of them sit on the scan path. The stage margins above allow the tree stage's 0.15 ns to come down.
- Tie sharing. About 1,500 ties at 60 um, 0.067 mm2 saved.
- Constant inputs. 1,245 gate inputs come from the write ports of read-only users at kept boundaries. Folding them simplifies 851 ``a22oi_1`` and 390 ``inv_1`` and frees 1,245 tie cells (9,000 um2) before any sharing.

Not measured
------------

- The tree's power in BIST activity, and at the slow or fast corner.
- Hold in the shift and BIST modes per class. The shift-mode repair is counted only by its cells.
- Clock-pin slew at the typical corner, which the review's limit of 150 ps is stated at. The figures above are the slow corner's.
- Whether a shared tie scheme fits the rows near the flops: the grouping uses pin positions only.
- Which of the 17 unloaded builder buffers were emptied by the far-leaf step. They are counted, not traced.
