// Behavioural models of the kit cells that the RTL instantiates, for the rules testbench in Verilator.

// PADS
module sg13g2_IOPadIn (input wire pad, output wire p2c); assign p2c = pad; endmodule
module sg13g2_IOPadOut16mA (output wire pad, input wire c2p); assign pad = c2p; endmodule
module sg13g2_IOPadVdd (); endmodule
module sg13g2_IOPadVss (); endmodule
module sg13g2_IOPadIOVdd (); endmodule
module sg13g2_IOPadIOVss (); endmodule

// MULTIPLEXERS
module sg13g2_mux2_1 (input wire A0, input wire A1, input wire S, output wire X); assign X = S ? A1 : A0; endmodule
module sg13g2_mux2_2 (input wire A0, input wire A1, input wire S, output wire X); assign X = S ? A1 : A0; endmodule

// CLOCK GATE
module sg13g2_slgcp_1 (input wire CLK, input wire GATE, input wire SCE, output wire GCLK);
  logic enable;  // open while CLK is low

  always_latch if (!CLK) enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule
