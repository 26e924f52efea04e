SRAM Liberty capacitance limit (RSZ-0169)
=========================================

The resizer stopped on the first ``repair_design`` of the full design. The kit's Liberty views of ``RM_IHPSG13_1P_512x64_c2_bm_bist`` give every ``A_DOUT`` pin ``max_capacitance : "6.4e-14"`` in a library whose capacitance unit is the picofarad, so each read-data pin may drive 6.4e-14 pF. The log of the first occurrence was not kept. It was reproduced on the fourth placement's database with the kit's views in place of the mended ones::

   u_core/u_ring1/u_macro/A_DOUT[0]        0.000    0.009   -0.009 (VIOLATED)
   [ERROR RSZ-0169] Max cap for driver u_core/u_ring2/u_macro/A_DOUT[9] of type
     RM_IHPSG13_1P_512x64_c2_bm_bist is unreasonably small 0.000pF. Min buffer or inverter input cap is 0.001pF

The limit was evidently meant as 64 fF, which is also the top of the load index of the macro's delay tables. ``flow/flow.mk`` therefore writes a run-time copy of the three corner views into the build folder with ``0.064`` in place of ``6.4e-14``, and checks that the substitution happened. Synthesis, every flow stage and the reports read these copies. The kit's files are not changed, and no copy is committed.

.. list-table::
   :header-rows: 1

   * - figure
     - kit's views
     - run-time copies
   * - A_DOUT capacitance limit (pF)
     - 6.4e-14
     - 0.064
   * - A_DOUT limit misses before repair
     - all 576 read-data pins
     - none
   * - repair_design
     - stops with RSZ-0169
     - completes

Each ``A_DOUT`` drives one capture register in its own band, about 9 fF with its wire, so the mended limit leaves a sevenfold margin. Sign-off reads its own Liberty and was not run on this; whether it raises the same limit is still to be seen.
