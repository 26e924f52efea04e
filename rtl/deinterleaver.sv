// Block deinterleaver kept in place in two macros, with column readout into output packets.
module deinterleaver (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        sv_valid,
  output logic        sv_ready,
  input  logic [3:0]  sv_ch,
  input  logic [4:0]  sv_sym,
  input  logic [2:0]  sv_row,
  input  logic [2:0]  sv_mod,
  input  logic        sv_deliver,
  input  logic        sv_block_start,
  input  logic        sv_abandon,
  input  logic [23:0] sv_soft,

  output logic        dint0_req,
  output logic        dint0_we,
  output logic [8:0]  dint0_addr,
  output logic [63:0] dint0_wdata,
  output logic [63:0] dint0_wmask,
  input  logic        dint0_gnt,
  input  logic [63:0] dint0_rdata,

  output logic        dint1_req,
  output logic        dint1_we,
  output logic [8:0]  dint1_addr,
  output logic [63:0] dint1_wdata,
  output logic [63:0] dint1_wmask,
  input  logic        dint1_gnt,
  input  logic [63:0] dint1_rdata,

  output logic        txf_wr,
  output logic [8:0]  txf_wdata,   // packet start, byte
  input  logic        txf_full,
  input  logic [4:0]  txf_free,
  input  logic        txf_rst_n_core
);

  function automatic logic [2:0] bit_count(input logic [2:0] mod);
    case (mod)
      3'd1: return 3'd2;
      3'd2: return 3'd3;
      3'd3: return 3'd4;
      3'd4: return 3'd6;
      default: return 3'd1;
    endcase
  endfunction

  // Position q of value b of slot s = row * 32 + column.
  function automatic logic [10:0] value_index(input logic [7:0] slot, input logic [2:0] mod, input logic [2:0] b);
    logic [10:0] base;
    case (mod)
      3'd1: base = {2'd0, slot, 1'b0};
      3'd2: base = {2'd0, slot, 1'b0} + {3'd0, slot};
      3'd3: base = {1'b0, slot, 2'b0};
      3'd4: base = {1'b0, slot, 2'b0} + {2'd0, slot, 1'b0};
      default: base = {3'd0, slot};
    endcase
    return base + {8'd0, b};
  endfunction

  // First word of a channel, 84 words a channel and six channels a macro.
  function automatic logic [8:0] channel_base(input logic [3:0] ch);
    case (ch)
      4'd1, 4'd7: return 9'd84;
      4'd2, 4'd8: return 9'd168;
      4'd3, 4'd9: return 9'd252;
      4'd4, 4'd10: return 9'd336;
      4'd5, 4'd11: return 9'd420;
      default: return 9'd0;
    endcase
  endfunction

  // CHANNEL STATE
  logic [11:0]      block_valid;   // the block being written will be read out
  logic [11:0][2:0] block_mod;
  logic [11:0]      pending;       // block complete, readout not yet ended

  // MACRO PORT
  // Both macros share one request register. A soft value is written one nibble at a time, so the
  // write data is the nibble repeated and the mask selects its lane.
  logic        port_req;
  logic        port_macro;
  logic        port_we;
  logic [3:0]  port_nibble;
  logic [3:0]  port_lane_index;
  logic [15:0] port_lane;
  logic        port_gnt;
  logic        port_free;

  assign port_gnt = port_macro ? dint1_gnt : dint0_gnt;
  assign port_free = !port_req || port_gnt;

  assign dint0_req = port_req && !port_macro;
  assign dint1_req = port_req && port_macro;
  assign dint0_we = port_we;
  assign dint1_we = port_we;
  // Both macros share one address register. It is written under the first
  // port's name, which synthesis gives the register, so the netlist keeps
  // the RTL's register name.
  assign dint1_addr = dint0_addr;
  assign dint0_wdata = {16{port_nibble}};
  assign dint1_wdata = {16{port_nibble}};

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      dint0_wmask[4*lane +: 4] = {4{port_lane[lane]}};
      dint1_wmask[4*lane +: 4] = {4{port_lane[lane]}};
    end
  end

  // WRITE BY ROWS
  // The filter holds its soft values until the last nibble of the slot is in the port register.
  // Values of a channel whose readout is pending wait, and values that are not stored pass at once.
  logic        store;
  logic [2:0]  write_bit;
  logic        write_last;
  logic        write_want;
  logic        write_load;
  logic [10:0] write_index;
  logic        sv_take;
  logic        block_end;

  assign store = sv_deliver && (sv_block_start || (block_valid[sv_ch] && !sv_abandon));
  assign write_last = write_bit == (bit_count(sv_mod) - 3'd1);
  assign write_want = sv_valid && !pending[sv_ch] && store;
  assign write_load = write_want && port_free;
  assign write_index = value_index({sv_row, sv_sym}, sv_mod, write_bit);
  assign sv_ready = !store || (write_load && write_last);
  assign sv_take = sv_valid && sv_ready;
  assign block_end = (sv_row == 3'd6) && (sv_sym == 5'd31);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_bit <= '0;
    end else if (write_load) begin
      write_bit <= write_last ? 3'd0 : write_bit + 3'd1;
    end
  end

  // COLUMN READOUT
  logic        read_active;
  logic [3:0]  read_ch;
  logic [2:0]  read_mod;
  logic [4:0]  read_col;
  logic [2:0]  read_row;
  logic [2:0]  read_bit;
  logic        read_all_issued;
  logic [4:0]  read_issued;      // values of this packet requested
  logic [3:0]  read_returned;    // values of this packet received
  logic        read_load;
  logic        read_start;
  logic [3:0]  read_first_ch;
  logic [8:0]  read_first_base;
  logic [8:2]  read_base;        // first word of read_ch, a multiple of four
  logic [10:0] read_index;
  logic [2:0]  read_flight;
  logic [2:0][3:0] read_flight_lane;
  logic [63:0] read_word;
  logic [15:0][3:0] packet;      // 16 soft values in arrival order
  logic        packet_ready;
  logic        packet_end;
  logic        first_packet;

  always_comb begin
    read_first_ch = 4'd0;
    for (int ch = 11; ch >= 0; ch--) begin
      if (pending[ch]) begin
        read_first_ch = 4'(ch);
      end
    end
  end

  assign read_first_base = channel_base(read_first_ch);
  assign read_start = !read_active && (pending != 12'd0);
  assign read_load = read_active && !read_all_issued && (read_issued != 5'd16) && port_free && !write_want;
  assign read_index = value_index({read_row, read_col}, read_mod, read_bit);
  assign read_word = (read_ch >= 4'd6) ? dint1_rdata : dint0_rdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_all_issued <= 1'b0;
      read_issued <= '0;
      read_returned <= '0;
      read_flight <= '0;
      packet_ready <= 1'b0;
    end else begin
      read_flight <= {read_flight[1:0], port_req && port_gnt && !port_we};

      if (read_start) begin
        read_active <= 1'b1;
        read_all_issued <= 1'b0;
      end else if (packet_end && read_all_issued) begin
        read_active <= 1'b0;
      end

      if (read_load && (read_col == 5'd31) && (read_row == 3'd6) && (read_bit == bit_count(read_mod) - 3'd1)) begin
        read_all_issued <= 1'b1;
      end

      if (packet_end) begin
        read_issued <= '0;
      end else if (read_load) begin
        read_issued <= read_issued + 5'd1;
      end

      if (read_flight[2]) begin
        read_returned <= read_returned + 4'd1;
      end

      if (read_flight[2] && (read_returned == 4'd15)) begin
        packet_ready <= 1'b1;
      end else if (packet_end) begin
        packet_ready <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_flight_lane <= {read_flight_lane[1:0], port_lane_index};
    if (read_start) begin
      read_ch <= read_first_ch;
      read_base <= read_first_base[8:2];
      read_mod <= block_mod[read_first_ch];
      read_col <= '0;
      read_row <= '0;
      read_bit <= '0;
    end else if (read_load) begin
      if (read_bit != bit_count(read_mod) - 3'd1) begin
        read_bit <= read_bit + 3'd1;
      end else begin
        read_bit <= '0;
        if (read_row != 3'd6) begin
          read_row <= read_row + 3'd1;
        end else begin
          read_row <= '0;
          read_col <= read_col + 5'd1;
        end
      end
    end

    // Write the packet by element index. Yosys writes a computed part-select target back out as an
    // out-of-range part-select after proc, and Verilator reads that wrongly.
    if (read_flight[2]) begin
      packet[read_returned] <= read_word[4*read_flight_lane[2] +: 4];
    end
  end

  // PORT REQUEST REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_req <= 1'b0;
    end else if (write_load || read_load) begin
      port_req <= 1'b1;
    end else if (port_gnt) begin
      port_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_load) begin
      port_we <= 1'b1;
      port_macro <= sv_ch >= 4'd6;
      dint0_addr <= channel_base(sv_ch) + {2'd0, write_index[10:4]};
      port_nibble <= sv_soft[4*write_bit +: 4];
      port_lane_index <= write_index[3:0];
    end else if (read_load) begin
      port_we <= 1'b0;
      port_macro <= read_ch >= 4'd6;
      dint0_addr <= {read_base, 2'd0} + {2'd0, read_index[10:4]};
      port_lane_index <= read_index[3:0];
    end
  end

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      port_lane[lane] = port_lane_index == 4'(lane);
    end
  end

  // CHANNEL STATE UPDATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_valid <= '0;
      pending <= '0;
    end else begin
      if (sv_take) begin
        block_valid[sv_ch] <= store && !block_end;
      end
      if (sv_take && store && block_end) begin
        pending[sv_ch] <= 1'b1;
      end
      if (packet_end && read_all_issued) begin
        pending[read_ch] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sv_take && store && sv_block_start) begin
      block_mod[sv_ch] <= sv_mod;
    end
  end

  // PACKET OUTPUT
  // A packet goes out only when the whole of it fits in the FIFO. A reset of the FIFO while a
  // packet is going out abandons the rest of it, because its start is lost with the FIFO contents.
  logic       tx_started;
  logic [3:0] tx_byte;           // next byte, 1 to 8 data, 9 past the end
  logic       tx_start;
  logic       tx_accept;
  logic [2:0] tx_data_byte;

  assign tx_data_byte = 3'(tx_byte - 4'd1);
  assign tx_start = packet_ready && !tx_started && (txf_free >= 5'd9);
  assign tx_accept = txf_wr && !txf_full;
  assign packet_end = tx_started && (!txf_rst_n_core || (tx_accept && (tx_byte == 4'd9)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      txf_wr <= 1'b0;
      tx_started <= 1'b0;
      first_packet <= 1'b0;
    end else begin
      if (tx_start) begin
        txf_wr <= 1'b1;
        tx_started <= 1'b1;
      end else if (packet_end) begin
        txf_wr <= 1'b0;
        tx_started <= 1'b0;
      end

      if (read_start) begin
        first_packet <= 1'b1;
      end else if (packet_end) begin
        first_packet <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tx_start) begin
      txf_wdata <= {1'b1, first_packet, read_mod, read_ch};
      tx_byte <= 4'd1;
    end else if (tx_accept && (tx_byte != 4'd9)) begin
      txf_wdata <= {1'b0, packet[2*tx_data_byte + 1], packet[2*tx_data_byte]};
      tx_byte <= tx_byte + 4'd1;
    end
  end

endmodule
