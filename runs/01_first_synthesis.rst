First synthesis
===============

The first synthesis of the full RTL, with two solver lanes, came out at about three times the size that the architecture had estimated. Its log shows hierarchy kept above 1,000 gate equivalents, ABC's area script and mapping against the slow corner, as now, although ``flow/config.mk`` has changed since in other lines. The RTL was the working tree just before the first RTL commit (``bf21dda``), with the solver included.

Yosys reported::

   118199 3.91E+06 cells
        9 1.35E+06   RM_IHPSG13_1P_512x64_c2_bm_bist
    13686  6.7E+05   sg13g2_dfrbpq_1
     8523 6.19E+04   sg13g2_buf_1
   Chip area for top module '\pipirima': 3905363.730600

Without the nine macros, the 64 pads and the 11,179 buffers that ABC inserted (the floorplan stage removes them), 106,947 logic cells remain. Every record counts logic cells this way.

.. list-table::
   :header-rows: 1

   * - figure
     - architecture estimate
     - first synthesis
   * - logic cells
     - 32,000
     - 106,947
   * - flip-flops
     -
     - 13,686
   * - logic area without buffers (mm2)
     - 0.62 with scan
     - 1.529, and 1.73 with scan flops
   * - Yosys run time
     -
     - 5 min 14 s, of which ABC took 164 s

The solver is the largest unit, and its size grows with ``SOLVER_LANES``. Unit-level Yosys estimates of the solver alone were 23,129 cells at one lane, 37,015 at two and 51,310 at three. One lane serves only six channels, against the twelve that the chip is specified for, and a third lane would add about 14,300 cells (15% of the chip) to a die that already had to grow. ``SOLVER_LANES`` therefore stays at its default of 2. The full-chip counts at two lanes are in the run table and have fallen since, to 94,897 logic cells on ``4b7f38e``.

The size decided the die (see the die resize record). What was not checked here is timing, since ABC maps without placement, and the count of buffers that the placer would add back.
