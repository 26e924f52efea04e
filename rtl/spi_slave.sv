// Mode-0 SPI slave that holds one register request for the core until spi_cs_n rises.
module spi_slave (
  input  logic        clk,
  input  logic        clr_n,
  input  logic        mosi,
  output logic        miso,
  output logic        addr_done,
  output logic        data_done,
  output logic        rw,
  output logic [6:0]  addr,
  output logic [15:0] wdata,
  input  logic        rd_ready,
  input  logic [15:0] rd_data
);

  // EDGE COUNT
  logic [4:0] edges;  // rising edges of the transfer, held at 31

  always_ff @(posedge clk or negedge clr_n) begin
    if (!clr_n) begin
      edges <= 5'd0;
    end else if (edges != 5'd31) begin
      edges <= edges + 5'd1;
    end
  end

  // READY SYNCHRONIZER
  logic ready;

  sync_bit u_ready_sync (
    .clk(clk),
    .rst_n(clr_n),
    .d(rd_ready),
    .q(ready)
  );

  // STALE READY
  // The core lowers rd_ready only once it sees the address flag fall, so a core clock stopped within a few cycles
  // of a read leaves it high. Ready seen high when the command ends belongs to an earlier read and is ignored.
  logic stale;

  always_ff @(posedge clk or negedge clr_n) begin
    if (!clr_n) begin
      stale <= 1'b0;
    end else if (edges == 5'd7) begin
      stale <= ready;
    end
  end

  // SHIFT REGISTER
  // A write stops shifting after its 24th edge, so the data stays put while the core takes it.
  // A read shifts in zeros after the command, so spi_miso is 0 once the data has gone out.
  logic [15:0] shift;
  logic        shift_on;
  logic        load;

  assign shift_on = rw || !(edges[4] && edges[3]);
  assign load = rw && (edges == 5'd15);
  assign wdata = shift;

  always_ff @(posedge clk or negedge clr_n) begin
    if (!clr_n) begin
      shift <= 16'h0000;
    end else if (load) begin
      shift <= (ready && !stale) ? rd_data : 16'h0000;
    end else if (shift_on) begin
      shift <= {shift[14:0], mosi && !rw};
    end
  end

  // COMMAND AND FLAGS
  always_ff @(posedge clk or negedge clr_n) begin
    if (!clr_n) begin
      rw <= 1'b0;
      addr <= 7'd0;
      addr_done <= 1'b0;
      data_done <= 1'b0;
    end else begin
      if (edges == 5'd7) begin
        rw <= shift[6];
        addr <= {shift[5:0], mosi};
        addr_done <= 1'b1;
      end
      if ((edges == 5'd23) && !rw) begin
        data_done <= 1'b1;
      end
    end
  end

  // MISO
  // The falling edge launches each data bit, which leaves the host half a period less the board delay.
  // Before the load only reset zeros reach the top of the shift register, and a write keeps spi_miso at 0.
  always_ff @(negedge clk or negedge clr_n) begin
    if (!clr_n) begin
      miso <= 1'b0;
    end else begin
      miso <= rw && shift[15];
    end
  end

endmodule
