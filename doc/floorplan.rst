Pipirima-HFD floorplan
======================

The chip is a square die of 3356.64 um with a square core of 2630.88 um, a ring of 64 pads (16 a side) and nine 512x64 SRAM macros. The macros stand in two columns on the west and east core edges, with their pins facing north into a band of logic above each of them, and the datapath fills the spine between the columns. A 300 um square at the north-east core corner is kept free for the temperature sensor of the next revision. The grid is a TopMetal1 and TopMetal2 mesh fed from the core supply pads, with Metal5 straps over the macros.

Every size, pad list and layer range below is set once in ``flow/outline.tcl``. The floorplan, grid and placement scripts read it, and so does the floorplan check (``make floorplan-check``), which holds the placed database to it.

Die and core
------------

The planned size is 96,000 logic cells with two solver lanes, decided at the first synthesis (the specification, Planned size), and the outline below is frozen with the RTL. The sign-off limits hold the die to at most 11,267,100 um2, the 3356.64 um square.

The core is sized so that standard cells and macros fill 52% of it at the end of the flow. The macros are fixed at 1.351 mm2 (nine of 784.48 x 191.34 um). The cell area comes from the first synthesis of the full RTL, which gave about 2.8 times the cell area that the architecture had estimated (1.73 mm2 with scan flops, against 0.62 mm2).

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - item
     - area (mm2)
     - source
   * - logic cells at synthesis, without buffers
     - 1.528
     - first synthesis, 106,947 cells
   * - scan flops in place of plain ones (13,686 x 14.5 um2)
     - 0.199
     - ``scan_replace``
   * - clock tree, hold buffers and timing repair (+17.5%, the middle of the 15 to 20% seen on IHP at this size)
     - 0.302
     - allowance
   * - cells at the end of the flow
     - 2.03
     -
   * - macros
     - 1.351
     -
   * - core at 52%
     - 6.50
     - side 2550 um

The core side is then taken as a whole number of 30.24 um steps, which is 63 sites and 8 rows, so that rows and sites fill it exactly and its corner lies on both track grids. 84 steps give 2540.16 um (52.4% if the allowance holds), closer to the target than 85 steps (51.2%). The die adds 362.88 um on each side: 70 um for the seal ring, 70 um of bond pad, 180 um of pad cell, and 42.88 um between the pads and the core for the core ring.

The first global route on that core measured 2.208 mm2 of cells, so the allowance was short and the utilization came to 55.2%. Cells and macros then need 6.85 mm2 of core at 52%, a side of 2617 um. The core takes 87 steps, 2630.88 um (51.5% on the same cells), rather than 86 steps, 2600.64 um (52.6%), because detailed routing and its repair still add hold buffers. The die is 3356.64 um square. The first full pass on it measured 51.7% on the final database (cells 2.226 mm2). The floorplan check accepts 48% to 56%. On a database without a clock tree it grows the cell area 1.20 times first, as the cells grew from global placement to the end of that pass (1.849 to 2.226 mm2).

Pad ring
--------

The pads are placed evenly along each side, with I/O fillers in every gap, because some of the kit's supply pads break its rules where they abut another pad. A 70 um bond pad lies outside each pad cell. The signal ports are pins on the bond pads' Metal5, since no signal may use a higher layer, and the supply nets have their pins on the bond pads of their supply pads.

Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``. The core supply pads stand at about a quarter and three quarters of each side, so that no part of the grid is far from a feed. The clock pads are the eighth pad of their sides.

.. list-table:: Pads in order, south and north from west to east, west and east from south to north
   :header-rows: 1

   * - #
     - west
     - east
     - north
     - south
   * - 1
     - ``smp_data[0]``
     - ``sd_data[0]``
     - ``test_mode``
     - IOVDD
   * - 2
     - ``smp_data[1]``
     - ``sd_data[1]``
     - ``scan_en``
     - IOVSS
   * - 3
     - ``smp_data[2]``
     - IOVDD
     - ``bist_start``
     - IOVDD
   * - 4
     - VDD
     - VDD
     - VDD
     - VDD
   * - 5
     - VSS
     - VSS
     - VSS
     - VSS
   * - 6
     - ``smp_data[3]``
     - ``sd_data[2]``
     - ``bist_done``
     - IOVSS
   * - 7
     - IOVSS
     - ``sd_data[3]``
     - ``bist_fail``
     - IOVDD
   * - 8
     - ``clk_link``
     - IOVDD
     - IOVDD
     - ``clk_core``
   * - 9
     - ``smp_valid``
     - IOVSS
     - IOVSS
     - ``rst_n``
   * - 10
     - ``smp_frame``
     - ``sd_data[4]``
     - ``spi_sck``
     - IOVSS
   * - 11
     - ``smp_data[4]``
     - ``sd_data[5]``
     - ``spi_cs_n``
     - IOVDD
   * - 12
     - VSS
     - VSS
     - VSS
     - VSS
   * - 13
     - VDD
     - VDD
     - VDD
     - VDD
   * - 14
     - ``smp_data[5]``
     - ``sd_data[6]``
     - ``spi_mosi``
     - IOVSS
   * - 15
     - ``smp_data[6]``
     - ``sd_data[7]``
     - ``spi_miso``
     - IOVDD
   * - 16
     - ``smp_data[7]``
     - ``sd_valid``
     - ``irq``
     - IOVSS

This gives eight pads of each supply. The east side has an IOVDD and IOVSS pair in the middle of the outputs and a third I/O supply pad next to ``sd_data[1]``.

Macros and bands
----------------

Each macro has all of its signal pins on one long edge, the bottom edge in its LEF. Every macro is placed mirrored about the x axis (MX), so that this edge faces north into the band above it, and no band is shared by two macros' pins. The lowest macro of each column sits on the south core edge, and the others follow at an equal pitch on the row grid.

.. list-table::
   :header-rows: 1

   * - column
     - macros, south to north
     - x (um)
     - band above each (um)
   * - west, flush with the west core edge
     - ``u_ring0``, ``u_ring1``, ``u_ring2``, ``u_corr0``, ``u_corr1``
     - 362.88 to 1147.36
     - 334.08
   * - east, flush with the east core edge
     - ``u_dint0``, ``u_dint1``, ``u_coef0``, ``u_coef1``
     - 2209.28 to 2993.76
     - 390.78

The spine between the columns is 1061.92 um wide. The east column ends 393.18 um below the keep-out. These figures were read from the global placement of run A (``d758bd5``).

- Every macro has a 10 um halo in which rows are cut, so no cell touches its edges.
- The bands hold the wrappers, the BIST collars and the hold buffers that the macro inputs will need (input hold reaches 1.4 ns at the slow corner).
- The register that captures each ``A_DOUT`` bit is put in one of the first two rows above its pin before global placement, and held there until detailed placement. The pins are 11.24 um apart and a scan flop is 16.8 um wide, so alternate bits go to alternate rows. This leaves the read path with almost no wire.

Keep-out
--------

The keep-out is the square from (2693.76, 2693.76) to (2993.76, 2993.76) um. It has a hard placement blockage, routing obstructions on Metal1 to Metal5, and no rows, so no cell, Metal1 rail or via stack is placed there. Only the TopMetal1 and TopMetal2 straps cross it.

Power grid
----------

The grid is built by pdngen after scan replacement, since ``scan_replace`` fails on IHP once a grid exists.

.. list-table::
   :header-rows: 1

   * - part
     - layer
     - width (um)
     - pitch (um)
   * - core ring, 4.5 um outside the core, joined to the 16 core supply pads
     - TopMetal1 (upright), TopMetal2 (across)
     - 10, 2 apart
     -
   * - core straps
     - TopMetal1, TopMetal2
     - 6
     - 75.6 for each net
   * - rails on every row
     - Metal1
     - 0.44
     - 3.78
   * - macro straps, over each macro only, onto its Metal4 pins (``VDD!``, ``VDDARRAY!``, ``VSS!``)
     - Metal5
     - 2.4
     - 20 for each net

The Metal1 rails join the TopMetal1 straps through via stacks, and the Metal5 straps join Metal4 below and TopMetal1 above. ``VDD!`` of the macro lies only in the 38.8 um next to its pin edge, so the Metal5 pitch of 20 um puts at least one VDD strap over it.

IR budget
~~~~~~~~~

The limit is 3% of 1.2 V on each rail, 36 mV, and the chip is one level, so all of it is ours. The figures below are hand estimates, not an analysis.

- Power. The architecture estimates 40 mW in functional activity and 110 mW in BIST, of which the nine macros take 95 mW. The functional figure was made for 32,000 cells, and the RTL now has about three times as many, so the grid is budgeted for 150 mW, which is 125 mA on each rail.
- Pads. Eight pads feed each rail, so each carries about 16 mA on average. The west and east pads also feed their macro column, which puts up to 22 mA on one pad in BIST.
- Mesh. Six-micron straps at 75.6 um give a sheet resistance of 0.26 ohm a square on TopMetal1 and 0.18 on TopMetal2. Current spreading from a pad into a half plane of about 0.22 ohm a square, out to 500 um from a 35 um feed, drops (I R / pi) ln(500/35), which is 4 mV at 22 mA.
- Rails. At 35 mW/mm2 a Metal1 rail (0.31 ohm/um) fed every 75.6 um drops less than 0.1 mV, and a Metal5 strap over a macro carries under 1 mA.

The estimate is therefore about 5 mV on each rail, well inside 36 mV. The current densities stay far below the technology LEF's limits (15 mA/um on TopMetal1, 2 mA/um on Metal5). Sign-off's drop analysis will replace these figures.

Supply pad electromigration
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's I/O library gives no DC current limit for ``sg13g2_IOPadVdd`` or ``sg13g2_IOPadVss``, so one is derived from each cell's own conductors, measured in the kit's GDS of the cell. Current enters at the bond pad on the cell's outer edge and reaches the supply rails that run through every cell of the pad ring, 140 to 178 um from that edge. The grid's straps land on the TopMetal1 rail. Every conductor in series on that path is rated with the technology LEF's DC current density, per um of width on metals and per cut on vias, as the grid check reads it. The narrowest one is the pad's limit.

.. list-table:: Supply pad conductors, bond pad to TopMetal1 rail
   :header-rows: 1

   * - pad
     - conductor
     - layer
     - width or cuts
     - density
     - current (mA)
   * - VDD
     - plate from the bond pad, three fingers between two slots
     - TopMetal2
     - 54.99 um
     - 16 mA/um
     - 880
   * - VDD
     - plate onto the rail
     - TopVia2
     - 224 cuts
     - 10 mA
     - 2,240
   * - VDD
     - rail out of the cell, one side
     - TopMetal1
     - 18 um
     - 15 mA/um
     - **270**
   * - VSS
     - plate from the bond pad, narrowest section
     - Metal2
     - 55.41 um
     - 2 mA/um
     - 111
   * - VSS
     - plate onto the Metal3 rail
     - Via2
     - 4,234 cuts
     - 0.4 mA
     - 1,694
   * - VSS
     - Metal3 rail up to Metal4, a single row
     - Via3
     - 92 cuts
     - 0.4 mA
     - **36.8**
   * - VSS
     - Metal4 up to the Metal5 rail
     - Via4
     - 234 cuts
     - 0.4 mA
     - 94
   * - VSS
     - Metal5 rail up to the TopMetal1 rail
     - TopVia1
     - 266 cuts
     - 1.4 mA
     - 372
   * - VSS
     - rail out of the cell, one side
     - TopMetal1
     - 18 um
     - 15 mA/um
     - 270

The limits are therefore 270 mA for a VDD pad and 36.8 mA for a VSS pad. The VSS pad has no TopMetal2 plate, and its bond pad reaches only the Metal3 rail, so its current has to climb the stack inside the cell through one row of Via3 cuts. Two parallel paths are left out, the clamp's own Metal1 and Metal2 wiring and the rails of the neighbouring cells. Both only add capacity. The electromigration check (``scripts/check_em.py``) judges every core supply pad against these limits.

.. list-table:: Worst supply pads, ``scripts/check_em.py`` on the sign-off run of ``9d97832``
   :header-rows: 1

   * - activity
     - VDD pad
     - VSS pad
   * - functional
     - 14.57 mA (0.05 of the limit, ``u_pad_vdd_west1``)
     - 15.47 mA (0.42, ``u_pad_vss_west1``)
   * - BIST
     - 17.64 mA (0.07, ``u_pad_vdd_east0``)
     - 18.83 mA (0.51, ``u_pad_vss_west0``)

The check was run once on a copy of the functional run's VSS currents in which the six resistors into the bond pad of ``u_pad_vss_west1`` carried three times their current. It failed on that pad (46.41 mA, 1.26 of the limit) and on the pad sum.

North and south pads
^^^^^^^^^^^^^^^^^^^^

In that run the north and south pads carried 1.5 to 2.4 mA each, against 13.3 to 18.8 mA on the east and west. The cause is the grid's connection to them. With ``-connect_to_pads``, pdngen strapped the ring to the pad rails on the east and west sides, with 30 VDD and 48 VSS TopMetal2 straps a side, 3.33 to 20 um wide, at the pads and fillers. On the north and south sides the ring runs on TopMetal2, parallel to the pad rails, and it placed no strap at all. A strap there would have to run north and south, and on TopMetal1 a VDD strap would cross the pads' VSS rail, which lies nearer the core. The final database has no supply shape between the ring and those eight pads.

Their current therefore ran along the pad ring's own rails, around the corner cells, to the first east or west strap, about 760 to 790 um away. The sign-off currents show it. The 1.25 mA of ``u_pad_vdd_north0`` runs west on the TopMetal1 rail, and about 0.25 mA each on the Metal3 to Metal5 rails. Over that length the TopMetal1 rail alone has about 0.9 ohm, so a few millivolts of grid drop leave those pads with little to carry.

``flow/pdn.tcl`` now adds a stub from each of these pads to its own ring after pdngen. VDD, the outer ring, gets a 65 um TopMetal2 stub onto the pad's TopMetal2 pin. VSS gets TopMetal1 under the VDD ring onto the pad's TopMetal1 rail, in two pieces clear of the VDD straps, with four 25-cut TopVia2 arrays onto the inner ring. The kit's TopVia1, TopMetal1, TopVia2 and TopMetal2 rules were run on a clip of the final GDS around ``u_pad_vdd_north0`` and ``u_pad_vss_north0``, with and without the stubs, and the stubs added no marker. The change has not yet been through a full run.

To see its effect before that run, the drop analysis ran with its default activity on copies of the sign-off's final database with and without the stubs. That activity gives 483 mW, about six times the workload's, so only the shares and ratios below carry over.

.. list-table:: Trial analysis with the default activity, 402.5 mA on each rail
   :header-rows: 1

   * - figure
     - without stubs
     - with stubs
   * - VDD current through the north and south pads
     - 13.4%
     - 47.3%
   * - VSS current through the north and south pads
     - 11.5%
     - 40.8%
   * - largest VDD pad, VSS pad
     - 96.4 mA, 96.9 mA
     - 61.0 mA, 66.7 mA
   * - worst drop, VDD and VSS
     - 39.3 mV, 27.9 mV
     - 34.8 mV, 24.7 mV

Scaled to the workload's 64 mA a rail, the largest VSS pad would carry about 10.6 mA instead of 15.5 mA. This is an estimate until the next sign-off run measures it.

.. list-table:: Supply pads in the sign-off of run A (``d758bd5``), with the stubs, ``scripts/check_em.py``
   :header-rows: 1

   * - activity
     - VDD pads
     - VSS pads
     - north and south share
   * - functional, 65.3 mA a rail
     - 7.04 to 8.90 mA (0.03 of the limit)
     - 6.26 to 10.24 mA (0.28 at ``u_pad_vss_west1``)
     - VDD 49%, VSS 42%
   * - BIST, 72.3 mA a rail
     - 8.68 to 9.61 mA (0.04)
     - 7.24 to 11.39 mA (0.31 at ``u_pad_vss_west1``)
     - VSS 42%

The north and south pads now carry 6.3 to 8.9 mA against 1.5 to 2.4 mA before the stubs, and the check passes every pad and every grid layer in both activities (worst Metal1 at 0.37 of its limit).

Placement
---------

Placement runs in two stages, so that CI can stop after the first. ``flow/global_place.tcl`` writes ``4_1_global_place.odb`` and ``flow/place.tcl`` writes ``4_place.odb``.

- Global placement runs timing-driven at a target density of 0.62. On IHP it first stopped with RSZ-0169, because the macro's Liberty gives ``A_DOUT`` a capacitance limit of 6.4e-14 in picofarads. The flow reads run-time copies of the three corners with the intended 0.064 pF, which is the top of the delay tables' load index.
- The resizer leaves nets under case analysis alone, and the functional constraints hold ``scan_en`` and ``test_mode`` at 0, so the flow releases both pins in its own sessions. Without this, ``scan_en`` reached its 13,964 flops unbuffered (a 428 ns slew).
- With ``test_mode`` released, the clock muxes pass ``clk_core`` to the SPI flops, whose paths then fail by 37 ns, and the placer's timing weights go to a few SPI nets. Holding ``test_mode`` during global placement, so that the weights fell on the solver, left the solver about 4 ns worse after global placement and 1.5 ns worse after the setup repair, so the release stays there.
- ``repair_design`` and ``repair_tie_fanout`` follow, then detailed placement.
- Setup is then repaired in the functional mode as written (``repair_timing -setup`` on every failing endpoint, with a 0.2 ns margin), followed by detailed placement again and ``optimize_mirroring``. The repair's own rebuffering is left out, because it built chains of 14 to 26 minimum buffers that lost up to 0.5 ns in legalization.
- Until the chains are stitched, every scan flop takes ``scan_en`` as its enable and its own output as its scan input, so that no input floats.
- Signals route on Metal2 to Metal5, with tracks at 0.48 um across and 0.42 um up, which match the cells' sites and pins. The global router's layer adjustment is 0.3.

Results
~~~~~~~

The figures come from the sixth placement (``make place`` on ``4b7f38e`` with the functional constraints), with ideal clocks, at the slow corner (1.08 V, 125 C) with the 5% derates of the constraints.

.. list-table::
   :header-rows: 1

   * - figure
     - before setup repair
     - after setup repair
   * - logic cells after synthesis, without buffers (flip-flops)
     - 94,897 (13,901)
     -
   * - setup WNS, TNS
     - -0.829 ns, -58.7 ns
     - +0.139 ns, 0
   * - failing endpoints
     - 211 (143 in ``solver``, 61 in ``scheduler``, 7 in ``corr_unit``)
     - 0
   * - worst SRAM read path (``A_DOUT`` to capture register)
     - +1.338 ns
     - +1.338 ns, of which 6.76 ns is the macro's clock-to-output
   * - utilization (cells and macros over the core)
     - 49.4%
     - 49.4%
   * - hold WNS at the fast and slow corner
     - -0.291 ns, -0.700 ns
     - the same, all at macro inputs
   * - slew and capacitance misses
     - the 13 output pads, whose Liberty limits lie below the 10 pF board load
     - the same

The repair sized 110 cells up and swapped pins on 56, and took 40 s. Hold is left to the clock-tree stage. The runs and their records are in ``runs/``. A trial global route of the second placement (Metal2 to Metal5, layer adjustment 0.3) ended with no overflow, using 26% of the tracks on Metal2 and Metal3 and 9.1 m of wire.

Clock tree
----------

The tree stage builds ``clk_core`` from the pad, hangs each clock gate on the registers' tree and lets the builder balance gated against ungated sinks, and splits any clock net of more than 8 loads. A register or clock gate more than 150 um from its leaf buffer gets a buffer of its own beside it, fed from the leaf buffer's input, because the builder sometimes gives one leaf registers that lie hundreds of microns apart (run A read 268 ps of clock slew at the typical corner at pins 286 to 800 um from their buffer, against 150 ps). Each macro's clock is taken two levels above its earliest capture register, so that read data leaves the macro early.

In test mode each clock mux takes ``clk_core`` from the tree. The tree stage places the link mux's input on placement parasitics, so that the link registers meet the median of the ungated core registers. The SPI mux's input is chosen again at global route, on the router's parasitics, because the choice made at the tree stage did not hold (run A's SPI registers arrived at 1.6 ns against a core median of 2.9 ns). It goes to the core tree net that puts the middle of the SPI registers' span, from the rising-edge registers to the falling-edge ``miso`` register, on the median of the core registers, so that both ends stay within the 1.2 ns port skew.

.. list-table:: Clock arrival at the slow corner, run G's final database on sign-off's extraction (``make clock-tree-report``, ``runs/15_fifth_full_pass.rst``)
   :header-rows: 1

   * - group
     - min, median, max (ns)
     - skew (ns)
   * - func, ``clk_core`` ungated registers
     - 2.648, 2.917, 3.206
     - 0.558
   * - func, ``clk_core`` gated registers, 191 gates
     - 2.444, 2.808, 3.554
     - 1.110
   * - func, SRAM ``A_CLK``
     - 2.551, 2.815, 2.914
     - 0.363
   * - func, ``clk_link``
     - 2.451, 2.519, 2.860
     - 0.409
   * - func, ``spi_sck``
     - 1.052, 1.062, 2.403
     - 1.351
   * - shift, link registers behind their mux
     - 2.453, 2.521, 2.863
     - 0.409
   * - shift, SPI registers behind their mux
     - 2.134, 2.144, 3.499
     - 1.365

The SPI registers' span in shift, 1.365 ns, runs from the rising-edge registers to the falling-edge ``miso`` register. The tap session put the middle of it near the core registers' median, and the sign-off clocks check passed with a port skew figure of 1.176 ns. The gated registers spread wider than the ungated ones: the gate with the widest spread behind it is ``u_gate_1`` in solver lane 1 (228 registers, 0.396 ns).

Floorplan check
---------------

``scripts/check_floorplan.tcl`` reads a database and this floorplan's settings, prints PASS or FAIL for each item and ends with ``FLOORPLAN PASS`` or ``FLOORPLAN FAIL`` (exit 1). CI runs it on ``4_1_global_place.odb``, and ``CHECK_ODB`` can name any later database. It checks the following.

- The die and the core are square and of the planned sizes, and utilization is within 4 points of 52%.
- There are 64 pads and eight of each supply. Every pad is on its planned side and in its planned order, with a gap before it, and both clock pads lie within a sixth of the die from the middle of their sides.
- The keep-out holds no instance, no row and no Metal1 to Metal5 shape of any net, and has the placement blockage and the five routing obstructions over it.
- All nine macros are fixed, flush with their column's core edge and stacked in the planned order with room for a band. The east column ends below the keep-out, every signal pin lies on the north edge, and no macro is within another's halo.
- The flow routes signals within Metal1 to Metal5, and no signal pin or wire lies above Metal5.
- The scan stage (``flow/scan_stitch.tcl``) and the scan check (``scripts/check_scan.tcl``) set eight chains, chain K from the pad of ``smp_data[K]`` to the scan mux that drives ``sd_data[K]``, and the scan check holds the chains within 5% of each other. The chains themselves are stitched after global placement, so the scan check judges them on the final database.

It was run on copies of the placed and of the globally placed database with ``u_ring1`` moved 50 um east, and it failed on that macro both times (``FAIL macro_flush``).
