// Soft-decision packets from the transmit FIFO onto the link.
module link_tx (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,          // register or BIST hold, synchronized to clk
  input  logic       fifo_rd_empty,
  input  logic [4:0] fifo_rd_count,
  input  logic [8:0] fifo_rd_data,   // packet start, byte
  output logic       fifo_rd_en,
  output logic [7:0] sd_data,
  output logic       sd_valid
);

  // PACKET FRAMING
  // Between packets a head entry without the packet-start bit is dropped, so that after a reset
  // the output starts again on a header. A packet starts only when all nine bytes are in the FIFO,
  // and the cycle after its last byte always has sd_valid low. A hold clears the outputs on a clock
  // edge, because the receiver samples them with its own copy of the link clock.
  logic [3:0] bytes_left;
  logic       discard;
  logic       start;
  logic       send;

  assign discard = !sd_valid && !fifo_rd_empty && !fifo_rd_data[8];
  assign start = !sd_valid && fifo_rd_data[8] && (fifo_rd_count >= 5'd9);
  assign send = sd_valid && (bytes_left != 4'd0);
  assign fifo_rd_en = discard || start || send;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sd_valid <= 1'b0;
      sd_data <= '0;
      bytes_left <= '0;
    end else if (clear) begin
      sd_valid <= 1'b0;
      sd_data <= '0;
      bytes_left <= '0;
    end else if (start) begin
      sd_valid <= 1'b1;
      sd_data <= fifo_rd_data[7:0];
      bytes_left <= 4'd8;
    end else if (send) begin
      sd_data <= fifo_rd_data[7:0];
      bytes_left <= bytes_left - 4'd1;
    end else begin
      sd_valid <= 1'b0;
      sd_data <= '0;
    end
  end

endmodule
