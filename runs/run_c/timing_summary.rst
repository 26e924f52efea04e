Timing summary
==============

Slack of every timed endpoint in the sign-off run ``build/signoff/pipirima``, from one STA session for each mode and corner on the extracted parasitics. WNS is the least slack, TNS the sum of the negative slacks, and the failing count the number of endpoints below zero, all in ns. The setup columns count the endpoints of the roles latch setup, output setup, recovery and setup, and the hold columns those of hold, output hold and removal.

.. list-table:: Setup and hold by mode and corner
   :header-rows: 1

   * - mode
     - corner
     - setup WNS
     - setup TNS
     - failing setup endpoints
     - hold WNS
     - hold TNS
     - failing hold endpoints
   * - func
     - slow_1p08V_125C
     - -0.064
     - -0.116
     - 4
     - 0.031
     - 0.000
     - 0
   * - func
     - typ_1p20V_25C
     - 3.145
     - 0.000
     - 0
     - 0.066
     - 0.000
     - 0
   * - func
     - fast_1p32V_m40C
     - 4.235
     - 0.000
     - 0
     - 0.033
     - 0.000
     - 0
   * - shift
     - slow_1p08V_125C
     - 0.910
     - 0.000
     - 0
     - 0.118
     - 0.000
     - 0
   * - shift
     - typ_1p20V_25C
     - 3.966
     - 0.000
     - 0
     - 0.082
     - 0.000
     - 0
   * - shift
     - fast_1p32V_m40C
     - 5.550
     - 0.000
     - 0
     - 0.057
     - 0.000
     - 0
   * - bist
     - slow_1p08V_125C
     - -0.064
     - -0.116
     - 4
     - 0.031
     - 0.000
     - 0
   * - bist
     - typ_1p20V_25C
     - 3.145
     - 0.000
     - 0
     - 0.066
     - 0.000
     - 0
   * - bist
     - fast_1p32V_m40C
     - 4.235
     - 0.000
     - 0
     - 0.033
     - 0.000
     - 0

Worst paths
-----------

These are the 3 worst setup paths at the slow corner and the 3 worst hold paths at the fast corner in the functional and shift modes, from the sessions' path reports, which hold the five worst paths of each path group. Each shows the 5 largest delays of its arrival, launch clock included, in path order.

func, setup at slow_1p08V_125C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

**1.** Slack -0.0643 ns (VIOLATED) in path group ``clk_core``, data arrival 10.8068 ns against required 10.7425 ns.

:startpoint: ``u_core/u_solver/g_lane[1].u_lane/scale_1$_DFF_P_`` (rising edge-triggered flip-flop clocked by clk_core)
:endpoint: ``u_core/u_solver/direct_data[52]$_SDFFE_PP0P_`` (rising edge-triggered flip-flop clocked by clk_core)

::

       Delay      Time  Description
      0.5274    2.2014  ^ clkbuf_leaf_42_clk_core_p2c/X (sg13g2_buf_16)
      0.3862    4.0042  v u_core/u_solver/g_lane[1].u_lane/scale_1$_DFF_P_/Q (sg13g2_sdfrbpq_2)
      0.3838    8.7849  ^ u_core/u_solver/_20709_/Y (sg13g2_o21ai_1)
      0.3469    9.2964  ^ u_core/u_solver/_20713_/Y (sg13g2_o21ai_1)
      0.3506   10.6690  v u_core/u_solver/_28698_/Y (sg13g2_nand2_2)

**2.** Slack -0.0273 ns (VIOLATED) in path group ``clk_core``, data arrival 10.7922 ns against required 10.7649 ns.

:startpoint: ``u_core/u_solver/g_lane[1].u_lane/scale_1$_DFF_P_`` (rising edge-triggered flip-flop clocked by clk_core)
:endpoint: ``u_core/u_solver/tap_low[20]$_DFFE_PP_`` (rising edge-triggered flip-flop clocked by clk_core)

::

       Delay      Time  Description
      0.5274    2.2014  ^ clkbuf_leaf_42_clk_core_p2c/X (sg13g2_buf_16)
      0.3862    4.0042  v u_core/u_solver/g_lane[1].u_lane/scale_1$_DFF_P_/Q (sg13g2_sdfrbpq_2)
      0.3838    8.7849  ^ u_core/u_solver/_20709_/Y (sg13g2_o21ai_1)
      0.3469    9.2964  ^ u_core/u_solver/_20713_/Y (sg13g2_o21ai_1)
      0.4736   10.7920  ^ u_core/u_solver/_28953_/X (sg13g2_mux2_1)

**3.** Slack -0.0216 ns (VIOLATED) in path group ``clk_core``, data arrival 10.7679 ns against required 10.7463 ns.

:startpoint: ``u_core/u_solver/g_lane[1].u_lane/scale_1$_DFF_P_`` (rising edge-triggered flip-flop clocked by clk_core)
:endpoint: ``u_core/u_solver/direct_data[55]$_SDFFE_PP0P_`` (rising edge-triggered flip-flop clocked by clk_core)

::

       Delay      Time  Description
      0.5274    2.2014  ^ clkbuf_leaf_42_clk_core_p2c/X (sg13g2_buf_16)
      0.3862    4.0042  v u_core/u_solver/g_lane[1].u_lane/scale_1$_DFF_P_/Q (sg13g2_sdfrbpq_2)
      0.3439    7.4305  ^ u_core/u_solver/_19927_/Y (sg13g2_nor2b_2)
      0.3508    8.2651  v u_core/u_solver/place45487/X (sg13g2_buf_1)
      0.4011   10.0543  ^ u_core/u_solver/_20555_/Y (sg13g2_a22oi_1)

func, hold at fast_1p32V_m40C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

**1.** Slack 0.0335 ns (MET) in path group ``clk_core``, data arrival 1.6659 ns against required 1.6325 ns.

:startpoint: ``u_core/u_coef1/din_q[51]$_DFF_PN0_`` (rising edge-triggered flip-flop clocked by clk_core)
:endpoint: ``u_core/u_coef1/u_macro`` (rising edge-triggered flip-flop clocked by clk_core)

::

       Delay      Time  Description
      0.1280    0.2133  ^ wire67703/X (sg13g2_buf_16)
      0.1031    0.3164  ^ clkbuf_0_clk_core_p2c/X (sg13g2_buf_16)
      0.2118    0.8687  ^ clkbuf_leaf_39_clk_core_p2c/X (sg13g2_buf_16)
      0.1477    1.3922  ^ u_core/u_coef1/din_q[51]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
      0.2723    1.6646  ^ u_core/u_coef1/hold70683/X (sg13g2_dlygate4sd3_1)

**2.** Slack 0.0383 ns (MET) in path group ``clk_core``, data arrival 1.5128 ns against required 1.4745 ns.

:startpoint: ``u_core/u_coef0/din_q[62]$_DFF_PN0_`` (rising edge-triggered flip-flop clocked by clk_core)
:endpoint: ``u_core/u_coef0/u_macro`` (rising edge-triggered flip-flop clocked by clk_core)

::

       Delay      Time  Description
      0.1280    0.2133  ^ wire67703/X (sg13g2_buf_16)
      0.1031    0.3164  ^ clkbuf_0_clk_core_p2c/X (sg13g2_buf_16)
      0.0880    0.8575  ^ u_core/u_coef0/u_write_gate.u_cell/GCLK (sg13g2_slgcp_1)
      0.1295    1.1851  ^ u_core/u_coef0/din_q[62]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
      0.2430    1.4281  ^ u_core/u_coef0/hold70382/X (sg13g2_dlygate4sd3_1)

**3.** Slack 0.0565 ns (MET) in path group ``clk_core``, data arrival 1.4580 ns against required 1.4015 ns.

:startpoint: ``u_core/u_corr_unit/forget_old[10]$_DFF_P_`` (rising edge-triggered flip-flop clocked by clk_core)
:endpoint: ``u_core/u_corr_unit/op_a_re[12]$_DFF_P_`` (rising edge-triggered flip-flop clocked by clk_core)

::

       Delay      Time  Description
      0.1280    0.2133  ^ wire67703/X (sg13g2_buf_16)
      0.1377    0.7848  ^ clkbuf_leaf_12_clk_core_p2c/X (sg13g2_buf_16)
      0.1098    0.8945  ^ u_core/u_corr_unit/u_old_gate.u_cell/GCLK (sg13g2_slgcp_1)
      0.1803    1.1900  v u_core/u_corr_unit/forget_old[10]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
      0.2677    1.4576  v u_core/u_corr_unit/hold71248/X (sg13g2_dlygate4sd3_1)

shift, setup at slow_1p08V_125C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

**1.** Slack 0.9099 ns (MET) in path group ``clk_core``, data arrival 28.8301 ns against required 29.7400 ns.

:startpoint: ``u_core/u_spi_slave.miso$_DFF_NN0_`` (rising edge-triggered flip-flop clocked by clk_core')
:endpoint: ``spi_miso`` (output port clocked by clk_core)

::

       Delay      Time  Description
      1.4922   21.4922  v u_pad_clk_core/p2c (sg13g2_IOPadIn)
      0.3257   21.8179  v wire67703/X (sg13g2_buf_16)
      0.2887   22.7620  v u_core/u_clk_rst.u_spi_clock_mux.u_cell/X (sg13g2_mux2_2)
      0.5971   24.0900  ^ u_core/u_spi_slave.miso$_DFF_NN0_/Q (sg13g2_sdfrbpq_2)
      4.4933   28.8301  ^ u_pad_spi_miso/pad (sg13g2_IOPadOut16mA)

**2.** Slack 10.7960 ns (MET) in path group ``clk_core``, data arrival 11.7396 ns against required 22.5357 ns.

:startpoint: ``smp_data[7]`` (input port clocked by clk_core)
:endpoint: ``u_core/u_spi_slave.miso$_DFF_NN0_`` (rising edge-triggered flip-flop clocked by clk_core')

::

       Delay      Time  Description
     10.0000   10.0000  v input external delay
      1.2922   11.2922  v u_pad_smp_data_7/p2c (sg13g2_IOPadIn)
      0.2086   11.5009  v u_core/wire78576/X (sg13g2_buf_8)
      0.2109   11.7117  v u_core/wire78575/X (sg13g2_buf_8)
      0.0279   11.7396  v u_core/u_spi_slave.miso$_DFF_NN0_/SCD (sg13g2_sdfrbpq_2)

**3.** Slack 16.7689 ns (MET) in path group ``clk_core``, data arrival 24.5637 ns against required 41.3327 ns.

:startpoint: ``scan_lockup5_1`` (negative level-sensitive latch clocked by clk_core)
:endpoint: ``u_core/u_spi_slave.edges[0]$_DFFE_PN0P_`` (rising edge-triggered flip-flop clocked by clk_core)

::

       Delay      Time  Description
      1.4922   21.4922  v u_pad_clk_core/p2c (sg13g2_IOPadIn)
      0.3257   21.8179  v wire67703/X (sg13g2_buf_16)
      0.1913   22.0093  v clkbuf_regs_0_clk_core/X (sg13g2_buf_16)
      0.2443   22.9469  v clkbuf_2_1_1_clk_core_p2c_regs/X (sg13g2_buf_16)
      0.3751   24.5634  ^ scan_lockup5_1/Q (sg13g2_dllrq_1)

shift, hold at fast_1p32V_m40C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

**1.** Slack 0.0565 ns (MET) in path group ``clk_core``, data arrival 1.4580 ns against required 1.4015 ns.

:startpoint: ``u_core/u_corr_unit/forget_old[10]$_DFF_P_`` (rising edge-triggered flip-flop clocked by clk_core)
:endpoint: ``u_core/u_corr_unit/op_a_re[12]$_DFF_P_`` (rising edge-triggered flip-flop clocked by clk_core)

::

       Delay      Time  Description
      0.1280    0.2133  ^ wire67703/X (sg13g2_buf_16)
      0.1377    0.7848  ^ clkbuf_leaf_12_clk_core_p2c/X (sg13g2_buf_16)
      0.1098    0.8945  ^ u_core/u_corr_unit/u_old_gate.u_cell/GCLK (sg13g2_slgcp_1)
      0.1803    1.1900  v u_core/u_corr_unit/forget_old[10]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
      0.2677    1.4576  v u_core/u_corr_unit/hold71248/X (sg13g2_dlygate4sd3_1)

**2.** Slack 0.0581 ns (MET) in path group ``clk_core``, data arrival 1.3916 ns against required 1.3334 ns.

:startpoint: ``u_core/u_coef1/din_q[54]$_DFF_PN0_`` (rising edge-triggered flip-flop clocked by clk_core)
:endpoint: ``u_core/u_coef1/bist_din_q[42]$_DFF_PN0_`` (rising edge-triggered flip-flop clocked by clk_core)

::

       Delay      Time  Description
      0.0852    0.0852  ^ u_pad_clk_core/p2c (sg13g2_IOPadIn)
      0.1280    0.2133  ^ wire67703/X (sg13g2_buf_16)
      0.1031    0.3164  ^ clkbuf_0_clk_core_p2c/X (sg13g2_buf_16)
      0.2118    0.8687  ^ clkbuf_leaf_39_clk_core_p2c/X (sg13g2_buf_16)
      0.1451    1.3910  v u_core/u_coef1/din_q[54]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)

**3.** Slack 0.0583 ns (MET) in path group ``clk_core``, data arrival 1.3796 ns against required 1.3213 ns.

:startpoint: ``u_core/u_coef1/mask_q[30]$_DFF_PN0_`` (rising edge-triggered flip-flop clocked by clk_core)
:endpoint: ``u_core/u_coef1/bist_din_q[31]$_DFF_PN0_`` (rising edge-triggered flip-flop clocked by clk_core)

::

       Delay      Time  Description
      0.0852    0.0852  ^ u_pad_clk_core/p2c (sg13g2_IOPadIn)
      0.1280    0.2133  ^ wire67703/X (sg13g2_buf_16)
      0.1031    0.3164  ^ clkbuf_0_clk_core_p2c/X (sg13g2_buf_16)
      0.2118    0.8687  ^ clkbuf_leaf_39_clk_core_p2c/X (sg13g2_buf_16)
      0.1330    1.3789  v u_core/u_coef1/mask_q[30]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
