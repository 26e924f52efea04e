// Demodulator core: link, registers, datapath, nine macros with their arbiters, BIST and test muxes.
module pipirima_core #(
  parameter int SOLVER_LANES = 2
) (
  input  logic       clk_core,
  input  logic       clk_link,
  input  logic       spi_sck,
  input  logic       rst_n,
  input  logic [7:0] smp_data,
  input  logic       smp_valid,
  input  logic       smp_frame,
  output logic [7:0] sd_data,
  output logic       sd_valid,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       irq,
  output logic       bist_done,
  output logic       bist_fail,
  input  logic       bist_start,
  input  logic       test_mode,
  input  logic       scan_en
);

  localparam logic [3:0] CHANNELS = (SOLVER_LANES == 1) ? 4'd6 : 4'd12;

  // CLOCKS AND RESETS
  logic link_clk;
  logic spi_clk;
  logic core_rst_n;
  logic dp_rst_n;
  logic link_rst_n;
  logic fifo_core_rst_n;
  logic fifo_link_rst_n;
  logic fifo_hold;
  logic link_clear;
  logic spi_clr_n;
  logic dp_reset;
  logic link_reset;
  logic bist_busy;

  clk_rst u_clk_rst (
    .clk_core(clk_core),
    .clk_link(clk_link),
    .spi_sck(spi_sck),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .spi_cs_n(spi_cs_n),
    .dp_reset(dp_reset),
    .link_reset(link_reset),
    .bist_busy(bist_busy),
    .link_clk(link_clk),
    .spi_clk(spi_clk),
    .core_rst_n(core_rst_n),
    .dp_rst_n(dp_rst_n),
    .link_rst_n(link_rst_n),
    .fifo_core_rst_n(fifo_core_rst_n),
    .fifo_link_rst_n(fifo_link_rst_n),
    .fifo_hold(fifo_hold),
    .link_clear(link_clear),
    .spi_clr_n(spi_clr_n)
  );

  // RECEIVE PATH
  logic        rxf_wr;
  logic [37:0] rxf_wdata;
  logic        rxf_full;
  logic        rx_overflow_request;
  logic        rx_overflow_ack;
  logic        rxf_rd;
  logic [37:0] rxf_rdata;
  logic        rxf_empty;
  logic        rxf_empty_core;   // empty as the scheduler sees it, also while the FIFO is held
  logic [3:0]  rxf_free_unused;   // link_rx stops on full alone
  logic [3:0]  rxf_count_unused;  // the scheduler reads one word at a time

  link_rx u_link_rx (
    .clk(link_clk),
    .rst_n(link_rst_n),
    .scan_en(scan_en),
    .smp_data(smp_data),
    .smp_valid(smp_valid),
    .smp_frame(smp_frame),
    .fifo_rst_n(fifo_link_rst_n),
    .channels(CHANNELS),
    .fifo_wr(rxf_wr),
    .fifo_wdata(rxf_wdata),
    .fifo_full(rxf_full),
    .overflow_request(rx_overflow_request),
    .overflow_ack(rx_overflow_ack)
  );

  async_fifo #(
    .WIDTH(38),
    .DEPTH_LOG2(3)
  ) u_rx_fifo (
    .scan_en(scan_en),
    .wr_clk(link_clk),
    .wr_rst_n(fifo_link_rst_n),
    .wr_en(rxf_wr),
    .wr_data(rxf_wdata),
    .wr_full(rxf_full),
    .wr_free(rxf_free_unused),
    .rd_clk(clk_core),
    .rd_rst_n(fifo_core_rst_n),
    .rd_en(rxf_rd),
    .rd_data(rxf_rdata),
    .rd_empty(rxf_empty),
    .rd_count(rxf_count_unused)
  );

  // A held FIFO shows itself empty to the scheduler until its core half is reset.
  assign rxf_empty_core = rxf_empty || fifo_hold;

  // TRANSMIT PATH
  // A held FIFO shows itself full to the deinterleaver and takes no write until its core half is reset.
  // link_tx is cleared by the synchronized hold and by rst_n, so sd_valid and sd_data change only
  // on clk_link edges except at a chip reset.
  logic       txf_wr;
  logic       txf_push;
  logic       txf_full_core;
  logic [4:0] txf_free_core;
  logic [8:0] txf_wdata;
  logic       txf_full;
  logic [4:0] txf_free;
  logic       txf_rd;
  logic [8:0] txf_rdata;
  logic       txf_empty;
  logic [4:0] txf_count;
  logic [7:0] func_sd_data;

  async_fifo #(
    .WIDTH(9),
    .DEPTH_LOG2(4)
  ) u_tx_fifo (
    .scan_en(scan_en),
    .wr_clk(clk_core),
    .wr_rst_n(fifo_core_rst_n),
    .wr_en(txf_push),
    .wr_data(txf_wdata),
    .wr_full(txf_full),
    .wr_free(txf_free),
    .rd_clk(link_clk),
    .rd_rst_n(fifo_link_rst_n),
    .rd_en(txf_rd),
    .rd_data(txf_rdata),
    .rd_empty(txf_empty),
    .rd_count(txf_count)
  );

  assign txf_push = txf_wr && !fifo_hold;
  assign txf_full_core = txf_full || fifo_hold;
  assign txf_free_core = fifo_hold ? 5'd0 : txf_free;

  link_tx u_link_tx (
    .clk(link_clk),
    .rst_n(link_rst_n),
    .clear(link_clear),
    .fifo_rd_empty(txf_empty),
    .fifo_rd_count(txf_count),
    .fifo_rd_data(txf_rdata),
    .fifo_rd_en(txf_rd),
    .sd_data(func_sd_data),
    .sd_valid(sd_valid)
  );

  // SCAN OUTPUT MUX
  // The chain outputs are tied low here and connected by scan insertion, so the muxes are kit cells
  // kept by name that synthesis cannot fold onto the functional data.
  logic [7:0] scan_out;

  assign scan_out = 8'h00;

  (* keep *) sg13g2_mux2_1 u_scan_mux0 (.A0(func_sd_data[0]), .A1(scan_out[0]), .S(test_mode), .X(sd_data[0]));
  (* keep *) sg13g2_mux2_1 u_scan_mux1 (.A0(func_sd_data[1]), .A1(scan_out[1]), .S(test_mode), .X(sd_data[1]));
  (* keep *) sg13g2_mux2_1 u_scan_mux2 (.A0(func_sd_data[2]), .A1(scan_out[2]), .S(test_mode), .X(sd_data[2]));
  (* keep *) sg13g2_mux2_1 u_scan_mux3 (.A0(func_sd_data[3]), .A1(scan_out[3]), .S(test_mode), .X(sd_data[3]));
  (* keep *) sg13g2_mux2_1 u_scan_mux4 (.A0(func_sd_data[4]), .A1(scan_out[4]), .S(test_mode), .X(sd_data[4]));
  (* keep *) sg13g2_mux2_1 u_scan_mux5 (.A0(func_sd_data[5]), .A1(scan_out[5]), .S(test_mode), .X(sd_data[5]));
  (* keep *) sg13g2_mux2_1 u_scan_mux6 (.A0(func_sd_data[6]), .A1(scan_out[6]), .S(test_mode), .X(sd_data[6]));
  (* keep *) sg13g2_mux2_1 u_scan_mux7 (.A0(func_sd_data[7]), .A1(scan_out[7]), .S(test_mode), .X(sd_data[7]));

  // SPI AND REGISTERS
  logic                spi_addr_done;
  logic                spi_data_done;
  logic                spi_rw;
  logic [6:0]          spi_addr;
  logic [15:0]         spi_wdata;
  logic                csr_rd_ready;
  logic [15:0]         csr_rd_data;
  logic [11:0][2:0]    mod;
  logic [15:0][15:0]   ff_table;
  logic [11:0]         ring_ovf_set;
  logic [11:0]         frame_slip_set;
  logic                pivot_clamp_set;
  logic                design_fail_set;
  logic                upd_cycles_valid;
  logic [15:0]         upd_cycles;
  logic [11:0][3:0]    doppler_index;
  logic [11:0][15:0]   doppler_avg;
  logic [11:0][15:0]   noise_var;
  logic [8:0]          bist_fail_bits;
  logic [15:0]         bist_cycles;
  logic                bist_done_set;

  spi_slave u_spi_slave (
    .clk(spi_clk),
    .clr_n(spi_clr_n),
    .mosi(spi_mosi),
    .miso(spi_miso),
    .addr_done(spi_addr_done),
    .data_done(spi_data_done),
    .rw(spi_rw),
    .addr(spi_addr),
    .wdata(spi_wdata),
    .rd_ready(csr_rd_ready),
    .rd_data(csr_rd_data)
  );

  csr #(
    .SOLVER_LANES(SOLVER_LANES)
  ) u_csr (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .spi_addr_done(spi_addr_done),
    .spi_data_done(spi_data_done),
    .spi_rw(spi_rw),
    .spi_addr(spi_addr),
    .spi_wdata(spi_wdata),
    .rd_ready(csr_rd_ready),
    .rd_data(csr_rd_data),
    .dp_reset(dp_reset),
    .link_reset(link_reset),
    .irq(irq),
    .mod(mod),
    .ff_table(ff_table),
    .ring_ovf_set(ring_ovf_set),
    .frame_slip_set(frame_slip_set),
    .rx_overflow_request(rx_overflow_request),
    .rx_overflow_ack(rx_overflow_ack),
    .pivot_clamp_set(pivot_clamp_set),
    .design_fail_set(design_fail_set),
    .upd_cycles_valid(upd_cycles_valid),
    .upd_cycles(upd_cycles),
    .doppler_index(doppler_index),
    .doppler_avg(doppler_avg),
    .noise_var(noise_var),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_fail_bits(bist_fail_bits),
    .bist_cycles(bist_cycles),
    .bist_done_set(bist_done_set)
  );

  // MEMORY REQUESTS
  // Index order of each arbiter is its priority: ring (filter, correlation, sample write),
  // u_corr (solver, correlation), u_coef0 (filter, solver, correlation).
  logic [2:0][2:0]        ring_req;
  logic [2:0][2:0]        ring_we;
  logic [2:0][2:0][8:0]   ring_addr;
  logic [2:0][2:0][63:0]  ring_wdata;
  logic [2:0][2:0][63:0]  ring_wmask;
  logic [2:0][2:0]        ring_gnt;
  logic [2:0][63:0]       ring_rdata;

  logic [1:0][1:0]        corr_req;
  logic [1:0][1:0]        corr_we;
  logic [1:0][1:0][8:0]   corr_addr;
  logic [1:0][1:0][63:0]  corr_wdata;
  logic [1:0][1:0][63:0]  corr_wmask;
  logic [1:0][1:0]        corr_gnt;
  logic [1:0][63:0]       corr_rdata;

  logic [2:0]             coef_req;
  logic [2:0]             coef_we;
  logic [2:0][8:0]        coef_addr;
  logic [2:0][63:0]       coef_wdata;
  logic [2:0][63:0]       coef_wmask;
  logic [2:0]             coef_gnt;
  logic [63:0]            coef_rdata;

  logic                   work_req;
  logic                   work_we;
  logic [8:0]             work_addr;
  logic [63:0]            work_wdata;
  logic [63:0]            work_wmask;
  logic [63:0]            work_rdata;

  logic [1:0]             dint_req;
  logic [1:0]             dint_we;
  logic [1:0][8:0]        dint_addr;
  logic [1:0][63:0]       dint_wdata;
  logic [1:0][63:0]       dint_wmask;
  logic [1:0][63:0]       dint_rdata;

  // SCHEDULER
  logic       job_valid;
  logic       job_ready;
  logic [3:0] job_ch;
  logic [6:0] job_slot;
  logic [4:0] job_sym;
  logic [2:0] job_row;
  logic [2:0] job_mod;
  logic       job_deliver;
  logic       job_block_start;
  logic       job_abandon;
  logic       filt_done;
  logic [3:0] filt_ch;
  logic       upd_start;
  logic [3:0] upd_ch;
  logic       upd_first;
  logic       upd_skip;
  logic [6:0] upd_probe_slot;
  logic       solve_done;

  scheduler u_scheduler (
    .clk(clk_core),
    .rst_n(dp_rst_n),
    .scan_en(scan_en),
    .rx_empty(rxf_empty_core),
    .rx_data(rxf_rdata),
    .rx_rd(rxf_rd),
    .ringw0_req(ring_req[0][2]),
    .ringw0_we(ring_we[0][2]),
    .ringw0_addr(ring_addr[0][2]),
    .ringw0_wdata(ring_wdata[0][2]),
    .ringw0_wmask(ring_wmask[0][2]),
    .ringw0_gnt(ring_gnt[0][2]),
    .ringw1_req(ring_req[1][2]),
    .ringw1_we(ring_we[1][2]),
    .ringw1_addr(ring_addr[1][2]),
    .ringw1_wdata(ring_wdata[1][2]),
    .ringw1_wmask(ring_wmask[1][2]),
    .ringw1_gnt(ring_gnt[1][2]),
    .ringw2_req(ring_req[2][2]),
    .ringw2_we(ring_we[2][2]),
    .ringw2_addr(ring_addr[2][2]),
    .ringw2_wdata(ring_wdata[2][2]),
    .ringw2_wmask(ring_wmask[2][2]),
    .ringw2_gnt(ring_gnt[2][2]),
    .mod(mod),
    .job_valid(job_valid),
    .job_ready(job_ready),
    .job_ch(job_ch),
    .job_slot(job_slot),
    .job_sym(job_sym),
    .job_row(job_row),
    .job_mod(job_mod),
    .job_deliver(job_deliver),
    .job_block_start(job_block_start),
    .job_abandon(job_abandon),
    .filt_done(filt_done),
    .filt_ch(filt_ch),
    .upd_start(upd_start),
    .upd_ch(upd_ch),
    .upd_first(upd_first),
    .upd_skip(upd_skip),
    .upd_probe_slot(upd_probe_slot),
    .upd_done(solve_done),
    .design_fail(design_fail_set),
    .ring_ovf_set(ring_ovf_set),
    .frame_slip_set(frame_slip_set),
    .upd_cycles_valid(upd_cycles_valid),
    .upd_cycles(upd_cycles)
  );

  // CORRELATION UNIT
  logic       solve_start;
  logic [3:0] solve_ch;

  corr_unit u_corr_unit (
    .clk(clk_core),
    .rst_n(dp_rst_n),
    .scan_en(scan_en),
    .upd_start(upd_start),
    .upd_ch(upd_ch),
    .upd_first(upd_first),
    .upd_skip(upd_skip),
    .upd_probe_slot(upd_probe_slot),
    .ringc0_req(ring_req[0][1]),
    .ringc0_we(ring_we[0][1]),
    .ringc0_addr(ring_addr[0][1]),
    .ringc0_wdata(ring_wdata[0][1]),
    .ringc0_wmask(ring_wmask[0][1]),
    .ringc0_gnt(ring_gnt[0][1]),
    .ring0_rdata(ring_rdata[0]),
    .ringc1_req(ring_req[1][1]),
    .ringc1_we(ring_we[1][1]),
    .ringc1_addr(ring_addr[1][1]),
    .ringc1_wdata(ring_wdata[1][1]),
    .ringc1_wmask(ring_wmask[1][1]),
    .ringc1_gnt(ring_gnt[1][1]),
    .ring1_rdata(ring_rdata[1]),
    .ringc2_req(ring_req[2][1]),
    .ringc2_we(ring_we[2][1]),
    .ringc2_addr(ring_addr[2][1]),
    .ringc2_wdata(ring_wdata[2][1]),
    .ringc2_wmask(ring_wmask[2][1]),
    .ringc2_gnt(ring_gnt[2][1]),
    .ring2_rdata(ring_rdata[2]),
    .coefc_req(coef_req[2]),
    .coefc_we(coef_we[2]),
    .coefc_addr(coef_addr[2]),
    .coefc_wdata(coef_wdata[2]),
    .coefc_wmask(coef_wmask[2]),
    .coefc_gnt(coef_gnt[2]),
    .coef0_rdata(coef_rdata),
    .corrc0_req(corr_req[0][1]),
    .corrc0_we(corr_we[0][1]),
    .corrc0_addr(corr_addr[0][1]),
    .corrc0_wdata(corr_wdata[0][1]),
    .corrc0_wmask(corr_wmask[0][1]),
    .corrc0_gnt(corr_gnt[0][1]),
    .corr0_rdata(corr_rdata[0]),
    .corrc1_req(corr_req[1][1]),
    .corrc1_we(corr_we[1][1]),
    .corrc1_addr(corr_addr[1][1]),
    .corrc1_wdata(corr_wdata[1][1]),
    .corrc1_wmask(corr_wmask[1][1]),
    .corrc1_gnt(corr_gnt[1][1]),
    .corr1_rdata(corr_rdata[1]),
    .ff_table(ff_table),
    .noise_var(noise_var),
    .solve_start(solve_start),
    .solve_ch(solve_ch),
    .doppler_index(doppler_index),
    .doppler_avg(doppler_avg)
  );

  // SOLVER
  solver #(
    .SOLVER_LANES(SOLVER_LANES)
  ) u_solver (
    .clk(clk_core),
    .rst_n(dp_rst_n),
    .scan_en(scan_en),
    .solve_start(solve_start),
    .solve_ch(solve_ch),
    .corrs0_req(corr_req[0][0]),
    .corrs0_we(corr_we[0][0]),
    .corrs0_addr(corr_addr[0][0]),
    .corrs0_wdata(corr_wdata[0][0]),
    .corrs0_wmask(corr_wmask[0][0]),
    .corrs0_gnt(corr_gnt[0][0]),
    .corrs0_rdata(corr_rdata[0]),
    .corrs1_req(corr_req[1][0]),
    .corrs1_we(corr_we[1][0]),
    .corrs1_addr(corr_addr[1][0]),
    .corrs1_wdata(corr_wdata[1][0]),
    .corrs1_wmask(corr_wmask[1][0]),
    .corrs1_gnt(corr_gnt[1][0]),
    .corrs1_rdata(corr_rdata[1]),
    .coefs_req(coef_req[1]),
    .coefs_we(coef_we[1]),
    .coefs_addr(coef_addr[1]),
    .coefs_wdata(coef_wdata[1]),
    .coefs_wmask(coef_wmask[1]),
    .coefs_gnt(coef_gnt[1]),
    .coefs_rdata(coef_rdata),
    .work_req(work_req),
    .work_we(work_we),
    .work_addr(work_addr),
    .work_wdata(work_wdata),
    .work_wmask(work_wmask),
    .work_gnt(1'b1),
    .work_rdata(work_rdata),
    .solve_done(solve_done),
    .noise_var(noise_var),
    .pivot_clamp_set(pivot_clamp_set),
    .design_fail_set(design_fail_set)
  );

  // FILTER
  logic        sv_valid;
  logic        sv_ready;
  logic [3:0]  sv_ch;
  logic [4:0]  sv_sym;
  logic [2:0]  sv_row;
  logic [2:0]  sv_mod;
  logic        sv_deliver;
  logic        sv_block_start;
  logic        sv_abandon;
  logic [23:0] sv_soft;

  dfe u_dfe (
    .clk(clk_core),
    .rst_n(dp_rst_n),
    .job_valid(job_valid),
    .job_ready(job_ready),
    .job_ch(job_ch),
    .job_slot(job_slot),
    .job_sym(job_sym),
    .job_row(job_row),
    .job_mod(job_mod),
    .job_deliver(job_deliver),
    .job_block_start(job_block_start),
    .job_abandon(job_abandon),
    .ringf0_req(ring_req[0][0]),
    .ringf0_we(ring_we[0][0]),
    .ringf0_addr(ring_addr[0][0]),
    .ringf0_wdata(ring_wdata[0][0]),
    .ringf0_wmask(ring_wmask[0][0]),
    .ringf0_gnt(ring_gnt[0][0]),
    .ringf0_rdata(ring_rdata[0]),
    .ringf1_req(ring_req[1][0]),
    .ringf1_we(ring_we[1][0]),
    .ringf1_addr(ring_addr[1][0]),
    .ringf1_wdata(ring_wdata[1][0]),
    .ringf1_wmask(ring_wmask[1][0]),
    .ringf1_gnt(ring_gnt[1][0]),
    .ringf1_rdata(ring_rdata[1]),
    .ringf2_req(ring_req[2][0]),
    .ringf2_we(ring_we[2][0]),
    .ringf2_addr(ring_addr[2][0]),
    .ringf2_wdata(ring_wdata[2][0]),
    .ringf2_wmask(ring_wmask[2][0]),
    .ringf2_gnt(ring_gnt[2][0]),
    .ringf2_rdata(ring_rdata[2]),
    .coeff_req(coef_req[0]),
    .coeff_we(coef_we[0]),
    .coeff_addr(coef_addr[0]),
    .coeff_wdata(coef_wdata[0]),
    .coeff_wmask(coef_wmask[0]),
    .coeff_gnt(coef_gnt[0]),
    .coeff_rdata(coef_rdata),
    .filt_done(filt_done),
    .filt_ch(filt_ch),
    .sv_valid(sv_valid),
    .sv_ready(sv_ready),
    .sv_ch(sv_ch),
    .sv_sym(sv_sym),
    .sv_row(sv_row),
    .sv_mod(sv_mod),
    .sv_deliver(sv_deliver),
    .sv_block_start(sv_block_start),
    .sv_abandon(sv_abandon),
    .sv_soft(sv_soft)
  );

  // DEINTERLEAVER
  deinterleaver u_deinterleaver (
    .clk(clk_core),
    .rst_n(dp_rst_n),
    .sv_valid(sv_valid),
    .sv_ready(sv_ready),
    .sv_ch(sv_ch),
    .sv_sym(sv_sym),
    .sv_row(sv_row),
    .sv_mod(sv_mod),
    .sv_deliver(sv_deliver),
    .sv_block_start(sv_block_start),
    .sv_abandon(sv_abandon),
    .sv_soft(sv_soft),
    .dint0_req(dint_req[0]),
    .dint0_we(dint_we[0]),
    .dint0_addr(dint_addr[0]),
    .dint0_wdata(dint_wdata[0]),
    .dint0_wmask(dint_wmask[0]),
    .dint0_gnt(1'b1),
    .dint0_rdata(dint_rdata[0]),
    .dint1_req(dint_req[1]),
    .dint1_we(dint_we[1]),
    .dint1_addr(dint_addr[1]),
    .dint1_wdata(dint_wdata[1]),
    .dint1_wmask(dint_wmask[1]),
    .dint1_gnt(1'b1),
    .dint1_rdata(dint_rdata[1]),
    .txf_wr(txf_wr),
    .txf_wdata(txf_wdata),
    .txf_full(txf_full_core),
    .txf_free(txf_free_core),
    .txf_rst_n_core(fifo_core_rst_n)
  );

  // MEMORY BIST CONTROLLER
  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [8:0]  bist_addr;
  logic [63:0] bist_din;
  logic        bist_check;
  logic [63:0] bist_expect;
  logic        bist_clear;
  logic [8:0]  wrap_fail;  // ring0..2, corr0..1, coef0..1, dint0..1

  mbist u_mbist (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .bist_start(bist_start),
    .test_mode(test_mode),
    .busy(bist_busy),
    .done(bist_done),
    .fail(bist_fail),
    .fail_bits(bist_fail_bits),
    .cycles(bist_cycles),
    .done_set(bist_done_set),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .wrap_fail(wrap_fail)
  );

  // SAMPLE RINGS
  logic [2:0]       ring_mem_req;
  logic [2:0]       ring_mem_we;
  logic [2:0][8:0]  ring_mem_addr;
  logic [2:0][63:0] ring_mem_wdata;
  logic [2:0][63:0] ring_mem_wmask;

  mem_arb #(
    .USERS(3)
  ) u_ring0_arb (
    .req(ring_req[0]),
    .we(ring_we[0]),
    .addr(ring_addr[0]),
    .wdata(ring_wdata[0]),
    .wmask(ring_wmask[0]),
    .gnt(ring_gnt[0]),
    .mem_req(ring_mem_req[0]),
    .mem_we(ring_mem_we[0]),
    .mem_addr(ring_mem_addr[0]),
    .mem_wdata(ring_mem_wdata[0]),
    .mem_wmask(ring_mem_wmask[0])
  );

  mem_arb #(
    .USERS(3)
  ) u_ring1_arb (
    .req(ring_req[1]),
    .we(ring_we[1]),
    .addr(ring_addr[1]),
    .wdata(ring_wdata[1]),
    .wmask(ring_wmask[1]),
    .gnt(ring_gnt[1]),
    .mem_req(ring_mem_req[1]),
    .mem_we(ring_mem_we[1]),
    .mem_addr(ring_mem_addr[1]),
    .mem_wdata(ring_mem_wdata[1]),
    .mem_wmask(ring_mem_wmask[1])
  );

  mem_arb #(
    .USERS(3)
  ) u_ring2_arb (
    .req(ring_req[2]),
    .we(ring_we[2]),
    .addr(ring_addr[2]),
    .wdata(ring_wdata[2]),
    .wmask(ring_wmask[2]),
    .gnt(ring_gnt[2]),
    .mem_req(ring_mem_req[2]),
    .mem_we(ring_mem_we[2]),
    .mem_addr(ring_mem_addr[2]),
    .mem_wdata(ring_mem_wdata[2]),
    .mem_wmask(ring_mem_wmask[2])
  );

  sram_wrap u_ring0 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .req(ring_mem_req[0]),
    .we(ring_mem_we[0]),
    .addr(ring_mem_addr[0]),
    .wdata(ring_mem_wdata[0]),
    .wmask(ring_mem_wmask[0]),
    .rdata(ring_rdata[0]),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(wrap_fail[0])
  );

  sram_wrap u_ring1 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .req(ring_mem_req[1]),
    .we(ring_mem_we[1]),
    .addr(ring_mem_addr[1]),
    .wdata(ring_mem_wdata[1]),
    .wmask(ring_mem_wmask[1]),
    .rdata(ring_rdata[1]),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(wrap_fail[1])
  );

  sram_wrap u_ring2 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .req(ring_mem_req[2]),
    .we(ring_mem_we[2]),
    .addr(ring_mem_addr[2]),
    .wdata(ring_mem_wdata[2]),
    .wmask(ring_mem_wmask[2]),
    .rdata(ring_rdata[2]),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(wrap_fail[2])
  );

  // CORRELATION STATE
  logic [1:0]       corr_mem_req;
  logic [1:0]       corr_mem_we;
  logic [1:0][8:0]  corr_mem_addr;
  logic [1:0][63:0] corr_mem_wdata;
  logic [1:0][63:0] corr_mem_wmask;

  mem_arb #(
    .USERS(2)
  ) u_corr0_arb (
    .req(corr_req[0]),
    .we(corr_we[0]),
    .addr(corr_addr[0]),
    .wdata(corr_wdata[0]),
    .wmask(corr_wmask[0]),
    .gnt(corr_gnt[0]),
    .mem_req(corr_mem_req[0]),
    .mem_we(corr_mem_we[0]),
    .mem_addr(corr_mem_addr[0]),
    .mem_wdata(corr_mem_wdata[0]),
    .mem_wmask(corr_mem_wmask[0])
  );

  mem_arb #(
    .USERS(2)
  ) u_corr1_arb (
    .req(corr_req[1]),
    .we(corr_we[1]),
    .addr(corr_addr[1]),
    .wdata(corr_wdata[1]),
    .wmask(corr_wmask[1]),
    .gnt(corr_gnt[1]),
    .mem_req(corr_mem_req[1]),
    .mem_we(corr_mem_we[1]),
    .mem_addr(corr_mem_addr[1]),
    .mem_wdata(corr_mem_wdata[1]),
    .mem_wmask(corr_mem_wmask[1])
  );

  sram_wrap u_corr0 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .req(corr_mem_req[0]),
    .we(corr_mem_we[0]),
    .addr(corr_mem_addr[0]),
    .wdata(corr_mem_wdata[0]),
    .wmask(corr_mem_wmask[0]),
    .rdata(corr_rdata[0]),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(wrap_fail[3])
  );

  sram_wrap u_corr1 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .req(corr_mem_req[1]),
    .we(corr_mem_we[1]),
    .addr(corr_mem_addr[1]),
    .wdata(corr_mem_wdata[1]),
    .wmask(corr_mem_wmask[1]),
    .rdata(corr_rdata[1]),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(wrap_fail[4])
  );

  // COEFFICIENTS AND SOLVER WORKING AREA
  logic        coef_mem_req;
  logic        coef_mem_we;
  logic [8:0]  coef_mem_addr;
  logic [63:0] coef_mem_wdata;
  logic [63:0] coef_mem_wmask;

  mem_arb #(
    .USERS(3)
  ) u_coef0_arb (
    .req(coef_req),
    .we(coef_we),
    .addr(coef_addr),
    .wdata(coef_wdata),
    .wmask(coef_wmask),
    .gnt(coef_gnt),
    .mem_req(coef_mem_req),
    .mem_we(coef_mem_we),
    .mem_addr(coef_mem_addr),
    .mem_wdata(coef_mem_wdata),
    .mem_wmask(coef_mem_wmask)
  );

  sram_wrap u_coef0 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .req(coef_mem_req),
    .we(coef_mem_we),
    .addr(coef_mem_addr),
    .wdata(coef_mem_wdata),
    .wmask(coef_mem_wmask),
    .rdata(coef_rdata),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(wrap_fail[5])
  );

  sram_wrap u_coef1 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .req(work_req),
    .we(work_we),
    .addr(work_addr),
    .wdata(work_wdata),
    .wmask(work_wmask),
    .rdata(work_rdata),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(wrap_fail[6])
  );

  // DEINTERLEAVER STORE
  sram_wrap u_dint0 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .req(dint_req[0]),
    .we(dint_we[0]),
    .addr(dint_addr[0]),
    .wdata(dint_wdata[0]),
    .wmask(dint_wmask[0]),
    .rdata(dint_rdata[0]),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(wrap_fail[7])
  );

  sram_wrap u_dint1 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .req(dint_req[1]),
    .we(dint_we[1]),
    .addr(dint_addr[1]),
    .wdata(dint_wdata[1]),
    .wmask(dint_wmask[1]),
    .rdata(dint_rdata[1]),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(wrap_fail[8])
  );

endmodule
