`timescale 1ns/1ps

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);

  // KIT MODEL
  wire [63:0] kit_dout;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH(64),
    .P_ADDR_WIDTH(9)
  ) u_kit (
    .A_CLK(A_CLK),
    .A_MEN(A_MEN),
    .A_WEN(A_WEN),
    .A_REN(A_REN),
    .A_ADDR(A_ADDR),
    .A_DLY(A_DLY),
    .A_DIN(A_DIN),
    .A_DOUT(kit_dout),
    .A_BM(A_BM),
    .A_BIST_CLK(A_BIST_CLK),
    .A_BIST_EN(A_BIST_EN),
    .A_BIST_MEN(A_BIST_MEN),
    .A_BIST_WEN(A_BIST_WEN),
    .A_BIST_REN(A_BIST_REN),
    .A_BIST_ADDR(A_BIST_ADDR),
    .A_BIST_DIN(A_BIST_DIN),
    .A_BIST_BM(A_BIST_BM)
  );

  // FAULT SELECTION
  // +sram_fault=stuck0, stuck1, transition or coupling, in the macro whose instance path contains
  // +fault_macro (u_corr1 by default). The faulty cell is bit +fault_bit of word +fault_address (hex).
  // A netlist keeps the wrapper's instance name inside an escaped name, so the match works on both.
  string kind = "";
  string macro_name = "u_corr1";
  string path;
  int    victim_address = 'h1A5;
  int    victim_bit = 37;
  bit    faulty = 1'b0;

  initial begin
    faulty = 1'b0;
    path = $sformatf("%m");
    void'($value$plusargs("fault_macro=%s", macro_name));
    void'($value$plusargs("fault_address=%h", victim_address));
    void'($value$plusargs("fault_bit=%d", victim_bit));
    if ($value$plusargs("sram_fault=%s", kind)) begin
      for (int k = 0; k + macro_name.len() <= path.len(); k++)
        if (path.substr(k, k + macro_name.len() - 1) == macro_name)
          faulty = 1'b1;
      if (faulty)
        $display("sram fault: %s at word %h bit %0d in %s", kind, victim_address, victim_bit, path);
    end
  end

  // PORT SELECTION
  wire       clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire       enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire       write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire       read = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [8:0] address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire       data = A_BIST_EN ? A_BIST_DIN[victim_bit] : A_DIN[victim_bit];
  wire       masked_in = A_BIST_EN ? A_BIST_BM[victim_bit] : A_BM[victim_bit];

  // FAULTY CELL
  // The cell's own value is kept here and replaces the kit's bit on a plain read. A read during a write
  // passes the input data through, as in the kit, and never shows the cell.
  logic stored;
  logic aggressor;
  logic replace = 1'b0;
  logic replaced_value;

  always @(posedge clock) begin
    if (faulty && enable && write && masked_in && int'(address) == victim_address) begin
      case (kind)
        "stuck0": stored <= 1'b0;
        "stuck1": stored <= 1'b1;
        "transition": stored <= stored === 1'b0 ? 1'b0 : data;  // no rise from 0
        default: stored <= data;
      endcase
    end

    // a rise of the cell one word below sets the victim to 1
    if (faulty && enable && write && masked_in && int'(address) == victim_address - 1) begin
      aggressor <= data;
      if (kind == "coupling" && aggressor === 1'b0 && data)
        stored <= 1'b1;
    end

    if (faulty && enable && read && !write) begin
      replace <= int'(address) == victim_address;
      replaced_value <= (kind == "stuck0") ? 1'b0 : (kind == "stuck1") ? 1'b1 : stored;
    end else if (faulty && enable && read) begin
      replace <= 1'b0;
    end
  end

  wire [63:0] victim_mask = 64'd1 << victim_bit;

  assign A_DOUT = (faulty && replace) ? (kit_dout & ~victim_mask) | (replaced_value ? victim_mask : 64'd0) : kit_dout;

endmodule
