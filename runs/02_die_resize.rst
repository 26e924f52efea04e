Die resize after the first synthesis
====================================

The floorplan scripts were first written for the architecture's die, a 1995.84 um core (66 steps of 30.24 um) in a 2721.6 um die. The first synthesis (106,947 logic cells, 1.529 mm2 without buffers) does not fit it at the target of 52%.

The core was sized again from that synthesis, as the floorplan document derives under Die and core: 1.529 mm2 of logic, 0.199 mm2 for scan flops, 17.5% for the clock tree, hold buffers and repair, and the 1.351 mm2 of macros give 3.38 mm2, which needs 6.50 mm2 of core at 52%. The core side became 84 steps, 2540.16 um, and the die 3265.92 um. The pad ring, the macro columns and the keep-out follow from ``flow/outline.tcl``, so only ``core_size`` changed.

.. list-table::
   :header-rows: 1

   * - figure
     - architecture's die
     - resized
   * - core side (um)
     - 1995.84
     - 2540.16
   * - die side (um)
     - 2721.6
     - 3265.92
   * - core area (mm2)
     - 3.983
     - 6.452
   * - planned end-of-flow utilization (3.38 mm2 of cells and macros)
     - 85%
     - 52.4%

The first floorplan of the full RTL on the new die reported::

   [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 3265.920 3265.920 ) um
   [INFO IFP-0101] Core BBox: ( 362.880 362.880 ) ( 2903.040 2903.040 ) um

The RTL has shrunk since (95,700 logic cells from ``cffd3a4`` on), and the placements of that RTL reached 49.2%, inside the check's window of 48% to 56%. The 52% target is met only if the clock tree, hold buffers and the timing repair add the allowance. The hold buffers are not yet in any run, so the end-of-flow figure is still an estimate. No run was made on the old die with the full RTL.
