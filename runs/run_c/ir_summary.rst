Static IR drop
==============

Static drop of the core supply VDD and rise of its ground VSS from sign-off's grid analysis at the typical corner (1.20 V), in functional activity (``build/signoff/pipirima``) and in BIST activity (``build/signoff/pipirima-bist``). The VDD drop is 1.20 V less the lowest node voltage, and the VSS rise is the highest node voltage.

.. list-table:: Worst node per rail
   :header-rows: 1

   * - activity
     - rail
     - worst (mV)
     - of 1.20 V (%)
     - node
     - location (um)
   * - functional
     - VDD
     - 2.97
     - 0.248
     - ``FILLER_332_3801`` VDD on Metal1
     - (2187.84, 1621.62)
   * - functional
     - VSS
     - 2.52
     - 0.210
     - ``FILLER_455_3067`` VSS on Metal1
     - (1835.28, 2086.56)
   * - BIST
     - VDD
     - 2.98
     - 0.248
     - ``FILLER_332_3801`` VDD on Metal1
     - (2187.84, 1621.62)
   * - BIST
     - VSS
     - 2.62
     - 0.218
     - ``FILLER_283_1693`` VSS on Metal1
     - (1175.76, 1436.40)

.. list-table:: Power at the typical corner
   :header-rows: 1

   * - activity
     - power (mW)
     - sign-off verdict
     - run
   * - functional
     - 79.9
     - FAIL
     - build/signoff/pipirima
   * - BIST
     - 88.1
     - PARTIAL
     - build/signoff/pipirima-bist

.. image:: ir_map.png
   :width: 700

VDD in BIST activity, the worst of the four maps, in bins of 16.8 um over the die, each coloured by the worst node in it. The colour runs from dark blue at 0 mV to dark red at 2.98 mV, as in the bar on the right. White bins hold no node of the rail, and the cross marks the worst node at (2187.84, 1621.62).
