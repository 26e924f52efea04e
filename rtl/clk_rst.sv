// Test clock muxes and the reset tree of the core, link and SPI domains.
module clk_rst (
  input  logic clk_core,
  input  logic clk_link,
  input  logic spi_sck,
  input  logic rst_n,
  input  logic test_mode,
  input  logic spi_cs_n,
  input  logic dp_reset,
  input  logic link_reset,
  input  logic bist_busy,
  output logic link_clk,
  output logic spi_clk,
  output logic core_rst_n,
  output logic dp_rst_n,
  output logic link_rst_n,
  output logic fifo_core_rst_n,
  output logic fifo_link_rst_n,
  output logic fifo_hold,
  output logic link_clear,
  output logic spi_clr_n
);

  // TEST CLOCK MUXES
  clock_mux u_link_clock_mux (
    .clk0(clk_link),
    .clk1(clk_core),
    .select(test_mode),
    .clk_out(link_clk)
  );

  clock_mux u_spi_clock_mux (
    .clk0(spi_sck),
    .clk1(clk_core),
    .select(test_mode),
    .clk_out(spi_clk)
  );

  // CHIP RESET, CORE DOMAIN
  reset_sync u_core_reset_sync (
    .clk(clk_core),
    .arst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  // REGISTER AND BIST HOLDS
  // The holds come from core flops, so each reset net of the core domain is driven by one flop.
  // The FIFO hold is a four-phase handshake with the link domain. fifo_link_hold rises only once the link
  // halves are free again and falls only once they have been held, and fifo_hold keeps the core side off the
  // FIFOs meanwhile. The core halves are reset only while both are high, so neither half runs against a
  // pointer that the other has just cleared, also when clk_link stops during a hold. A reset that comes
  // while the link halves are still held from the last hold is kept in fifo_pending until it can be raised.
  logic fifo_request;
  logic dp_run;
  logic fifo_core_run;
  logic fifo_link_hold;
  logic fifo_pending;
  logic link_half_held;

  assign fifo_request = dp_reset || link_reset || bist_busy;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dp_run <= 1'b0;
      fifo_core_run <= 1'b0;
      fifo_link_hold <= 1'b0;
      fifo_pending <= 1'b0;
    end else begin
      dp_run <= !(dp_reset || bist_busy);
      fifo_core_run <= !(fifo_link_hold && link_half_held);
      if (fifo_link_hold) begin
        fifo_link_hold <= fifo_request || !link_half_held;
        fifo_pending <= 1'b0;
      end else begin
        fifo_link_hold <= (fifo_request || fifo_pending) && !link_half_held;
        fifo_pending <= (fifo_request || fifo_pending) && link_half_held;
      end
    end
  end

  assign fifo_hold = fifo_link_hold || fifo_pending;

  // CORE DOMAIN RESETS
  // In test_mode every reset follows the rst_n pin, so scan never resets flops from its own chains.
  assign dp_rst_n = test_mode ? core_rst_n : dp_run;
  assign fifo_core_rst_n = test_mode ? core_rst_n : fifo_core_run;

  // LINK DOMAIN RESETS
  // rst_n alone clears the link domain asynchronously. The register and BIST holds reach it through a
  // two-flop synchronizer and take effect on clk_link edges, so link_tx is cleared, the FIFO's link half
  // is reset and the link outputs change in step with clk_link.
  logic fifo_hold_at_link;
  logic fifo_link_held;

  reset_sync u_link_reset_sync (
    .clk(link_clk),
    .arst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_out(link_rst_n)
  );

  sync_bit u_fifo_hold_sync (
    .clk(link_clk),
    .rst_n(link_rst_n),
    .d(fifo_link_hold),
    .q(fifo_hold_at_link)
  );

  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      fifo_link_held <= 1'b0;
    end else begin
      fifo_link_held <= fifo_hold_at_link;
    end
  end

  assign fifo_link_rst_n = test_mode ? link_rst_n : (link_rst_n && !fifo_link_held);
  assign link_clear = fifo_hold_at_link;

  // LINK HALF STATE BACK IN THE CORE
  sync_bit u_link_held_sync (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .d(fifo_link_held),
    .q(link_half_held)
  );

  // SPI CLEAR
  // spi_cs_n high clears the SPI slave asynchronously. Scan takes the rst_n pin in its place.
  assign spi_clr_n = test_mode ? rst_n : !spi_cs_n;

endmodule
