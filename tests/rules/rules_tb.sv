`timescale 1ns/1ps

module pipirima_rules_tb;

  pipirima_tb bench ();

  // WATCHED SIGNALS
  wire        clk = bench.clk_core;
  wire        rst_pin = bench.rst_n;
  wire        test_mode = bench.test_mode;
  wire        update_start = bench.dut.u_core.upd_start;
  wire        solve_done = bench.dut.u_core.solve_done;
  wire        scheduler_rst_n = bench.dut.u_core.dp_rst_n;
  wire        write_max = bench.dut.u_core.u_csr.write_max_cycles;
  wire [15:0] last_cycles = bench.dut.u_core.u_csr.last_cycles;
  wire [15:0] max_cycles = bench.dut.u_core.u_csr.max_cycles;

  wire        core_rst_n = bench.dut.u_core.u_clk_rst.core_rst_n;
  wire        dp_rst_n = bench.dut.u_core.u_clk_rst.dp_rst_n;
  wire        link_rst_n = bench.dut.u_core.u_clk_rst.link_rst_n;
  wire        fifo_core_rst_n = bench.dut.u_core.u_clk_rst.fifo_core_rst_n;
  wire        fifo_link_rst_n = bench.dut.u_core.u_clk_rst.fifo_link_rst_n;
  wire        spi_clr_n = bench.dut.u_core.u_clk_rst.spi_clr_n;

  bit expect_updates = $test$plusargs("expect_updates");
  bit expect_test_mode = $test$plusargs("expect_test_mode");

  // UPDATE LENGTH REFERENCE
  bit          counting = 1'b0;
  int unsigned length = 0;
  int unsigned ended_length = 0;
  int unsigned longest = 0;
  int          compare_in = 0;
  int          updates_compared = 0;

  // Sampled on the clock edge, so each value is the one of the cycle that the edge ends. The register file
  // loads the length on the edge after the cycle of the solver's report, so both registers are compared on
  // the edge after that one.
  always @(posedge clk or negedge rst_pin) begin
    if (!rst_pin) begin
      counting <= 1'b0;
      compare_in <= 0;
      longest <= 0;
    end else if (!scheduler_rst_n) begin
      counting <= 1'b0;
      compare_in <= 0;
    end else begin
      if (update_start) begin
        counting <= 1'b1;
        length <= 1;
      end else if (counting && solve_done) begin
        counting <= 1'b0;
        ended_length <= length;
        compare_in <= 2;
      end else if (counting) begin
        length <= length + 1;
      end

      if (compare_in == 2) begin
        compare_in <= 1;
        if (write_max)
          longest <= ended_length;
        else if (ended_length > longest)
          longest <= ended_length;
      end else if (write_max) begin
        longest <= 0;
      end

      if (compare_in == 1) begin
        compare_in <= 0;
        updates_compared++;
        $display("rules: update ended at %0.1f ns, %0d cycles", $realtime, ended_length);
        if (last_cycles != 16'(ended_length))
          $error("update ended at %0.1f ns: LAST_UPDATE_CYCLES %0d, counted %0d cycles from the correlation start to the solver's last write",
                 $realtime, last_cycles, ended_length);
        if (max_cycles != 16'(longest))
          $error("update ended at %0.1f ns: MAX_UPDATE_CYCLES %0d, longest update counted since the last clear %0d",
                 $realtime, max_cycles, longest);
      end
    end
  end

  // RESETS IN TEST_MODE
  int resets_compared = 0;
  int edges_compared = 0;

  function automatic void compare_resets(string when);
    logic [5:0] seen;

    seen = {core_rst_n, dp_rst_n, link_rst_n, fifo_core_rst_n, fifo_link_rst_n, spi_clr_n};
    if (seen !== {6{rst_pin}})
      $error("test_mode, %s at %0.1f ns: rst_n %b, core %b dp %b link %b fifo core %b fifo link %b spi %b",
             when, $realtime, rst_pin, seen[5], seen[4], seen[3], seen[2], seen[1], seen[0]);
  endfunction

  always @(rst_pin) begin
    #0.5;
    if (test_mode === 1'b1) begin
      compare_resets("after an rst_n edge");
      resets_compared++;
      $display("rules: resets compared with rst_n %b in test_mode at %0.1f ns", rst_pin, $realtime);
    end
  end

  always @(posedge clk) begin
    if (test_mode === 1'b1) begin
      compare_resets("on a clk_core edge");
      edges_compared++;
    end
  end

  // NOTHING JUDGED
  // Only a failure is printed here, because a pass must leave BENCH PASS as the last line.
  final begin
    if (expect_updates && updates_compared == 0)
      $display("BENCH FAIL: no update length was compared");
    else if (expect_test_mode && (resets_compared == 0 || edges_compared == 0))
      $display("BENCH FAIL: the resets in test_mode were compared at %0d rst_n edges and %0d clk_core edges",
               resets_compared, edges_compared);
  end

endmodule
