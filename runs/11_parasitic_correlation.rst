Parasitic correlation
=====================

The flow's repairs before the ECO stage time the design on estimated parasitics, and sign-off extracts the routed database with the kit's OpenRCX rules. On the routed database of ``9d97832`` the flow's global-route estimate read the worst setup slack as -0.428 ns where sign-off read -0.929 ns, so placement, tree and global-route repair under-fixed and left the ECO with most of the miss.

Cause
-----

The flow took its wire figures from the platform (``setRC.tcl``): 2.5 ohm/um on Metal2, 2 ohm for each of Via1 to Via4, and one capacitance for all corners. Sign-off's extraction of the same database (its ``slow_1p08V_125C.tcl``) sets every cut layer to the technology LEF's resistance (20 ohm for Via1 to Via4) before ``extract_parasitics``, and its SPEF files scale capacitance by 1.12 at the slow corner and 0.88 at the fast one (``*C_UNIT 1.12 PF``) with resistance unscaled. The platform figures therefore overstate wire resistance about five times and understate via resistance ten times, and they miss the 12% of capacitance at the slow corner.

Fit
---

``scripts/wire_lengths.py`` lists each routed net's length on every layer and its vias, and ``scripts/rc_fit.py`` fits sign-off's unscaled (typical) SPEF against them by least squares, with 20 ohm a via taken off each net's resistance first. On the routed database of ``9d97832`` (``5_2_route.odb``, 55,517 nets of 20 um or more):

.. list-table::
   :header-rows: 1

   * - layer
     - capacitance (fF/um)
     - resistance (ohm/um)
   * - Metal2
     - 0.147
     - 0.448
   * - Metal3
     - 0.170
     - 0.445
   * - Metal4
     - 0.160
     - 0.436
   * - Metal5
     - 0.184
     - 0.441

.. list-table:: Whole nets, vias included
   :header-rows: 1

   * - length (um)
     - nets
     - vias per um
     - ohm per um
     - fF per um
   * - 20 to 100
     - 40,348
     - 0.184
     - 4.14
     - 0.172
   * - 100 to 300
     - 11,121
     - 0.091
     - 2.27
     - 0.170
   * - 300 to 1,000
     - 3,404
     - 0.034
     - 1.11
     - 0.169
   * - over 1,000
     - 644
     - 0.016
     - 0.76
     - 0.169

``flow/rc.tcl`` now sets these per layer and per corner (capacitance times 1.12 slow and 0.88 fast), 20 ohm for Via1 to Via4, and for the placement estimate, which has no layers, 1.6 ohm/um and 0.170 fF/um times the corner's scale, the middle of the nets of 100 to 1,000 um. Every stage loads it through ``flow/stage.tcl``.

Correlation
-----------

``scripts/rc_correlation.tcl`` reads the routed database of ``9d97832`` once with sign-off's SPEF files (from its ``parasitics`` group on that database) and once each with the global-route estimate under the platform's figures and under ``flow/rc.tcl``, in the functional mode at the slow corner. Slack in ns of the 20 worst endpoints:

.. list-table::
   :header-rows: 1

   * - endpoint
     - sign-off
     - platform figures
     - flow figures
   * - ``u_corr_unit/op_b1[1]``
     - -0.929
     - -0.428
     - -0.786
   * - ``u_corr_unit/op_b3[1]``
     - -0.909
     - +0.222
     - -0.998
   * - ``u_solver/g_lane[0].u_lane/cache_im_0[4]``
     - -0.559
     - -0.361
     - -0.713
   * - ``u_corr_unit/op_b1[9]``
     - -0.456
     - +0.301
     - -0.138
   * - ``u_corr_unit/op_b1[7]``
     - -0.291
     - +0.263
     - -0.296
   * - ``u_scheduler/chan[312]``
     - -0.280
     - -0.121
     - -0.210
   * - ``u_scheduler/chan[383]``
     - -0.274
     - -0.129
     - -0.205
   * - ``u_scheduler/chan[99]``
     - -0.269
     - -0.114
     - -0.193
   * - ``u_scheduler/chan[667]``
     - -0.267
     - -0.127
     - -0.202
   * - ``u_scheduler/chan[454]``
     - -0.266
     - -0.109
     - -0.196
   * - ``u_scheduler/chan[28]``
     - -0.258
     - -0.111
     - -0.204
   * - ``u_scheduler/chan[170]``
     - -0.257
     - -0.110
     - -0.189
   * - ``u_scheduler/chan[567]``
     - -0.242
     - -0.223
     - -0.278
   * - ``u_scheduler/chan[283]``
     - -0.240
     - -0.215
     - -0.277
   * - ``u_corr_unit/op_b2[1]``
     - -0.232
     - +0.390
     - -0.261
   * - ``u_scheduler/chan[354]``
     - -0.231
     - -0.215
     - -0.282
   * - ``u_scheduler/chan[596]``
     - -0.229
     - -0.087
     - -0.172
   * - ``u_scheduler/chan[425]``
     - -0.229
     - -0.221
     - -0.278
   * - ``u_scheduler/chan[141]``
     - -0.222
     - -0.208
     - -0.264
   * - ``u_scheduler/chan[496]``
     - -0.221
     - -0.199
     - -0.266

Over these 20 endpoints the platform figures read 0.253 ns optimistic on average and up to 1.13 ns (``op_b3[1]``). The flow's figures read 0.023 ns optimistic on average, 0.076 ns off on average, and at most 0.32 ns off (``op_b1[9]``, where the global route's tree differs from the detailed route's). The aim was agreement within about 50 ps. The mean comes near it, but single endpoints still differ by up to 0.3 ns, because the estimate follows the router's guides and not the final wires. The ECO stage keeps reading sign-off's own SPEF for that reason.

The fit and the correlation rest on one routed database (``9d97832``). The correlation was not repeated on the database of the next full pass at the time of this record.
