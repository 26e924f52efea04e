Shared tie cells
================

Release 1.0 held 10,708 tie cells, one for every tied pin. We now share them: a tie drives at most 8 pins (the kit's ``default_max_fanout``), and every pin lies within 60 um of its tie, measured Manhattan from the tie's output pin to the load pin. The runs below rebuilt placement, scan stitching and the clock tree on release 1.0's global placement (``4_1_global_place.odb`` of run R, reused unchanged).

Cause
-----

The floorplan and placement stages both ran ``repair_tie_fanout``, which gives every load of a tie its own tie cell. The command takes ``-max_fanout`` in this build, but its Tcl wrapper reads the option and never passes it on. On a copy of the synthesized database (26 ties, the widest driving 3,591 pins)::

   before: 26 ties, largest fanout 3591
   [INFO RSZ-0042] Inserted 1187 tie sg13g2_tielo instances.
   [INFO RSZ-0042] Inserted 9509 tie sg13g2_tiehi instances.
   after repair_tie_fanout -max_fanout 8: 10696 ties, largest fanout 1

No other step adds ties. ``repair_design`` skips nets with a constant driver, ``repair_timing`` only works on timed paths, and the scan stage adds one ``tiehi`` for the ``RESET_B`` of each lock-up latch (20 in this build).

Fix
---

``flow/ties.tcl`` holds ``share_ties`` and ``check_ties``. The floorplan still splits the ties, so that global placement puts one beside each pin. ``flow/place.tcl`` then shares them in place of ``repair_tie_fanout``:

- Pins of each level are grouped from seeds taken west to east. A group takes the nearest free pins while the centre of its bounding box stays within 40 um of every member, up to 8 pins. A macro pin is grouped from the edge of the macro's 10 um halo, where its tie can stand.
- The tie that already drives most of a group is kept and placed at the centre. The rest are removed.
- A tie that drives 2 to 8 pins keeps the pins within 50 um and is left where it is. Other pins join a kept tie with room nearby or form new groups, so a later call changes only what legalization or new ties disturbed.
- ``check_ties`` writes one line to the stage's report and stops the stage (FLW-0402, FLW-0403) on a tie with more than 8 pins or a pin more than 60 um away.

The first version grouped within 45 um and checked only the ties left beyond 60 um after the first legalization. It gave 1,426 ties but ended at 58.9 um after placement and 59.8 um after scan stitching, and at a 40 um group reach ``optimize_mirroring`` pushed one ``A_BIST_BM`` tie to 60.2 um, which stopped the stage::

   [ERROR FLW-0403] tie u_core/u_ring0/u_macro_4796 is 60.2 um from u_core/u_ring0/u_macro/A_BIST_BM[29], beyond the limit of 60.0 um

The first legalization moves some ties by up to 25 um where the macro bands are full, so ``flow/place.tcl`` now groups again, at 20 um, every pin that ended more than 50 um from its tie, before the last legalization. The scan stage shares the lock-up latches' ties the same way.

The tree stage pushed ties up to 110 um from their pins in the first trial, where the tree and hold buffers fill the macro bands. ``flow/cts.tcl`` and ``flow/grt.tcl`` therefore hold every tie in place (``LOCKED``) through their legalization. Even with the ties held, the tree stage moved one gate input 64.7 um from its tie and the check stopped it::

   [ERROR FLW-0403] tie u_core/u_corr_unit/history_codes0\[1\]$_DFF_P__2631 is 64.7 um from u_core/_6769_/A, beyond the limit of 60.0 um

Both stages now group again the pins beyond 50 um after their last repair, legalize the new ties and check.

Results
-------

The figures come from ``make place``, ``make scan`` and ``make cts`` with ``FLOW_THREADS=4`` on the flow of ``bee78ca``, against run R's databases of release 1.0. The next commit (``ae02f4b``) mends only the count of created ties in FLW-0400, so these stages give the same databases there but will run again. Timing is at the slow corner for setup and the fast corner for hold, from the stages' own reports. Each stage ended with ``check_placement -verbose`` passing, and the scan check passed on the stitched database (chains of 1,785 to 1,786 flops, 0.06% apart, 20 lock-up latches, as in run R). The stages' lines::

   placement  ties: 1471 (168 sg13g2_tielo, 1303 sg13g2_tiehi) for 10696 pins, largest fanout 8, largest distance 51.0 um
   scan       ties: 1470 (163 sg13g2_tielo, 1307 sg13g2_tiehi) for 10708 pins, largest fanout 8, largest distance 54.9 um
   tree       ties: 1477 (167 sg13g2_tielo, 1310 sg13g2_tiehi) for 10708 pins, largest fanout 8, largest distance 49.4 um

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run R)
     - shared ties
   * - tie cells at placement, scan, tree
     - 10,696, 10,708, 10,708
     - 1,471, 1,470, 1,477
   * - largest fanout of a tie
     - 1
     - 8 (1,140 ties of 8 pins at the tree stage)
   * - largest tie-to-pin distance at placement, scan, tree
     - 78.7, 79.7, 100 to 110 um
     - 51.0, 54.9, 49.4 um
   * - tie area at the tree stage
     - 77,714 um2
     - 10,719 um2
   * - cell area at placement (``scripts/cell_growth.tcl``)
     - 1,865,058 um2
     - 1,798,070 um2 (-3.6%)
   * - cell area at the tree stage
     - 2,214,428 um2
     - 2,144,868 um2 (-3.1%)
   * - setup at placement, WNS (``clk_core``'s worst endpoint), TNS
     - +0.215 (+0.215), 0 ns
     - +0.216 (+0.199), 0 ns
   * - setup at the tree stage, func, WNS, TNS
     - -1.571, -6.873 ns
     - -1.542, -28.806 ns
   * - hold at the tree stage, func and shift
     - +0.145, +0.017 ns
     - +0.144, +0.018 ns
   * - hold buffers, tree buffers at the tree stage
     - 8,403, 5,325
     - 8,253, 5,325

The ties by the pins that they hold, at the tree stage (a tie that holds pins of two classes is counted as mixed):

.. list-table::
   :header-rows: 1

   * - tied pins
     - pins
     - ties
   * - ``RESET_B`` of scan flops without a reset
     - 8,848
     - 1,156
   * - ``A_BIST_BM`` of the nine macros
     - 576
     - 104
   * - constant gate inputs
     - 1,245
     - 171
   * - ``RESET_B`` of lock-up latches
     - 20
     - 8
   * - ``D`` of a scan flop
     - 10
     - 4
   * - pins of two classes, with all nine ``A_DLY``
     - 
     - 34

A macro's ``A_BIST_BM`` pins are 11.24 um apart, so a tie takes about 6 of them at the 40 um group reach. The worst tree-stage endpoints are lane 1's ``cache_re_0`` and ``cache_im_0`` in both builds. The TNS grew from -6.873 to -28.806 ns because more of those registers fail by 1.3 to 1.4 ns. The placement differs only by the ties, and the first trial of the tree stage, with the ties free, gave -1.381 ns and -20.449 ns, so we take it for the tree builder's response to a slightly different placement rather than for an effect of the ties on timing. Global route and the ECO, which close these paths in release 1.0, were not run.

Bad input
---------

The check was run on copies of this placement in a scratch session. With one ``A_BIST_BM`` pin moved onto a tie that already drove 8 pins::

   [INFO FLW-0401] ties: 1471 (168 sg13g2_tielo, 1303 sg13g2_tiehi) for 10696 pins, largest fanout 9 (u_core/u_corr_unit/acc0_im\[0\]$_DFF_P__1999), largest distance 1990.4 um (...)
   [ERROR FLW-0402] tie u_core/u_corr_unit/acc0_im\[0\]$_DFF_P__1999 drives 9 pins, over the limit of 8

and with a tie of 8 pins moved 70 um east::

   [ERROR FLW-0403] tie u_core/u_solver/_34218__927 is 100.2 um from u_core/_5297_/A, beyond the limit of 60.0 um

Both sessions exited with status 1.

Not checked
-----------

- ``flow/grt.tcl`` was changed in the same way as the tree stage but not run, because global routing takes about two hours. Routing, the ECO and sign-off were not run, so the distances on the routed and final databases are not known. The ECO moves only the cells that it changes and has no tie check.
- The floorplan check judges a database without a clock tree on its cell area grown 1.20 times, a figure measured with one tie per pin on both databases. With shared ties the final database holds about 0.067 mm2 less, so the factor will be lower. It belongs to the outline's derivation and was left as it is.
- Constant gate inputs (1,253 pins) are counted as they stand in release 1.0's synthesis. Fewer of them will change the counts but not the method.
- A second call of ``share_ties`` on an unchanged database was seen to leave every tie in place (0 placed, 0 added) in a scratch session.
