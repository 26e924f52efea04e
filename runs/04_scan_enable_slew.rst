Scan enable left unbuffered by case analysis
============================================

The first placement of the full RTL (placement 1 in the run table) ran with the functional constraints, which hold ``scan_en`` and ``test_mode`` at 0 by ``set_case_analysis``. The resizer does not touch a net under case analysis, so ``scan_en`` reached every scan flop from its pad without a buffer. Functional timing does not see it, because the net is constant there, but shift mode does, and so do sign-off's slew and capacitance checks in every mode.

The placed database of that run was read again with the two pins released::

   Net scan_en_p2c
    Total capacitance: 86.491-89.286
    Number of loads: 13994
   u_core/u_solver/g_lane[0].g_entry[10].value[31]$_DFF_P_/SCE    2.507  428.854 -426.347 (VIOLATED)

The flow now releases both pins (``unset_case_analysis``) in every session that it opens in ``flow/stage.tcl``, so ``repair_design`` buffers them like any other net, and the reports and the setup repair read the constraints again as written.

.. list-table::
   :header-rows: 1

   * - figure
     - placement 1, pins held
     - placement 4, pins released
   * - loads on the pad's net
     - 13,994
     - 3
   * - worst slew on the pad's net (ns)
     - 428.9
     - 0.29, and no scan enable pin among the slew misses
   * - buffers added inside global placement
     - 10,955 in 2,069 nets
     - 12,054 in 1,892 nets

Releasing ``test_mode`` has a side effect that came to light later. With it free, the clock muxes pass ``clk_core`` to the SPI and link flops, and the SPI paths fail by 37.6 ns against their 40 ns budgets. Timing-driven global placement weights its nets by these slacks, so nearly all of the extra weight goes to a few SPI nets. The repair record shows that holding ``test_mode`` during global placement made the datapath worse, so the release stays.

Shift-mode timing and the slew of the ``scan_en`` tree after the clock tree were not checked.
