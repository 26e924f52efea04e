`timescale 1ns/1ps

module reset_crossing_tb;

  // CORE PINS
  logic       clk_core = 1'b0;
  logic       clk_link = 1'b0;
  logic       spi_sck = 1'b0;
  logic       rst_n = 1'b1;
  logic [7:0] smp_data = 8'h00;
  logic       smp_valid = 1'b0;
  logic       smp_frame = 1'b0;
  wire  [7:0] sd_data;
  wire        sd_valid;
  logic       spi_cs_n = 1'b0;
  logic       spi_mosi = 1'b0;
  wire        spi_miso;
  wire        irq;
  wire        bist_done;
  wire        bist_fail;

  pipirima_core dut (
    .clk_core  (clk_core),
    .clk_link  (clk_link),
    .spi_sck   (spi_sck),
    .rst_n     (rst_n),
    .smp_data  (smp_data),
    .smp_valid (smp_valid),
    .smp_frame (smp_frame),
    .sd_data   (sd_data),
    .sd_valid  (sd_valid),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .irq       (irq),
    .bist_done (bist_done),
    .bist_fail (bist_fail),
    .bist_start(1'b0),
    .test_mode (1'b0),
    .scan_en   (1'b0)
  );

  localparam logic [6:0]  ADDR_CONTROL = 7'h02;
  localparam logic [6:0]  ADDR_STATUS = 7'h03;
  localparam logic [15:0] DP_RESET = 16'h0001;
  localparam logic [15:0] RX_OVERFLOW = 16'h0002;

  // CLOCKS
  // Rising core edges fall on a 5 ps grid and link edges 1 ps off it, so a DP_RESET hold, which leaves a core
  // flop, never shares a time step with a link edge.
  localparam real CORE_PERIOD = 8.695;
  localparam real LINK_PERIOD = 20.0;
  localparam real LINK_OFFSET = 1.001;
  localparam real SPI_HALF = 50.0;
  localparam real SPI_OFFSET = 2.002;  // from the core edge that starts a write

  bit core_running = 1'b1;

  initial begin
    forever begin
      #4.348 clk_core = 1'b0;
      #4.347 clk_core = core_running;
    end
  end

  initial begin
    #(LINK_OFFSET);
    forever begin
      clk_link = 1'b1;
      #(LINK_PERIOD / 2.0);
      clk_link = 1'b0;
      #(LINK_PERIOD / 2.0);
    end
  end

  // Rising link edges are numbered from 0.
  function automatic int next_link_edge(realtime after);
    return $floor((after - LINK_OFFSET) / LINK_PERIOD) + 1;
  endfunction

  function automatic realtime link_edge_time(int index);
    return LINK_OFFSET + index * LINK_PERIOD;
  endfunction

  // REPORTING
  int errors = 0;
  bit verbose = 1'b0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  // SAMPLE STREAM
  // Packets follow back to back on channels 0 to 11 in turn, with the frame-start flag on channel 0, so link_rx
  // takes packets again a few packets after each release. A packet whose header is sampled at link edge n is
  // complete at n + 5 and written at n + 6. While align_edge is set, idle cycles go in before a header until a
  // packet is written at that edge.
  bit stream_on = 1'b0;
  int align_edge = -1;
  int packets_sent = 0;

  initial begin
    logic [7:0] packet[5];
    int channel;
    int header_edge;
    wait (stream_on);
    forever begin
      @(negedge clk_link);
      header_edge = next_link_edge($realtime);
      if (align_edge >= header_edge + 6 && (align_edge - header_edge - 6) % 5 != 0) begin
        smp_valid = 1'b0;
        smp_frame = 1'b0;
        smp_data = 8'h00;
        continue;
      end
      channel = packets_sent % 12;
      packet[0] = {3'b000, channel == 0, 4'(channel)};
      packet[1] = 8'(packets_sent);
      packet[2] = 8'(packets_sent >> 8);
      packet[3] = 8'(~packets_sent);
      packet[4] = 8'h5a;
      for (int k = 0; k < 5; k++) begin
        if (k > 0)
          @(negedge clk_link);
        smp_valid = 1'b1;
        smp_frame = (k == 0);
        smp_data = packet[k];
      end
      packets_sent++;
    end
  end

  // SPI HOST
  // Mode 0 at 10 MHz: spi_mosi changes 10 ns after a falling edge, spi_miso is taken before a rising edge, and
  // spi_cs_n stays high for 200 ns after each transfer.
  task automatic spi_transfer(int bits, logic [31:0] out_word, output logic [31:0] in_word);
    in_word = '0;
    spi_cs_n = 1'b0;
    spi_mosi = out_word[bits - 1];
    #(SPI_HALF);
    for (int k = 0; k < bits; k++) begin
      in_word = {in_word[30:0], spi_miso};
      spi_sck = 1'b1;
      #(SPI_HALF);
      spi_sck = 1'b0;
      #10;
      if (k + 1 < bits)
        spi_mosi = out_word[bits - 2 - k];
      #(SPI_HALF - 10.0);
    end
    #10;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #200;
  endtask

  task automatic reg_write(logic [6:0] address, logic [15:0] data);
    logic [31:0] unused;
    spi_transfer(24, {8'h00, 1'b0, address, data}, unused);
  endtask

  task automatic reg_read(logic [6:0] address, output logic [15:0] data);
    logic [31:0] word;
    spi_transfer(32, {1'b1, address, 24'h000000}, word);
    data = word[15:0];
  endtask

  // MONITORS
  // Every figure here exists in both reset trees: the time at which the DP_RESET hold leaves its core flop,
  // whether link_rx had a packet to write at the next link edge, the clears of the two FIFO-side resets, and
  // the overflow request.
  localparam int PHASE_SWEEP = 1;
  localparam int PHASE_CONTROL = 2;

  int      phase = 0;
  int      step = -1;
  realtime hold_time = -1.0;
  realtime hold_gap = -1.0;
  bit      hold_wanted = 1'b0;
  int      fifo_resets = 0;
  int      window_holds = 0;
  int      sweep_requests = 0;
  int      control_requests = 0;
  int      full_cycles = 0;
  int      written = 0;
  realtime fifo_clear_time = -1.0;
  realtime rx_clear_time = -1.0;
  realtime skew = 0.0;

  always @(posedge dut.u_clk_rst.fifo_link_hold) begin
    hold_time = $realtime;
    hold_wanted = dut.u_link_rx.wanted;
    hold_gap = link_edge_time(next_link_edge($realtime)) - $realtime;
  end

  always @(negedge dut.u_rx_fifo.wr_rst_n) begin
    fifo_clear_time = $realtime;
    fifo_resets++;
  end

  always @(negedge dut.u_link_rx.fifo_rst_n)
    rx_clear_time = $realtime;

  always @(posedge dut.rx_overflow_request) begin
    if (phase == PHASE_SWEEP) begin
      sweep_requests++;
      fail($sformatf("overflow request in step %0d with no packet dropped on a full FIFO (hold %0.3f ns before a link edge, packet due %0b, skew %0.3f ns)",
                     step, hold_gap, hold_wanted, skew));
    end else if (phase == PHASE_CONTROL) begin
      control_requests++;
    end
  end

  // A write side that shows itself full outside reset means that the stream itself overran the FIFO.
  always @(negedge clk_link) begin
    if (phase == PHASE_SWEEP && dut.u_rx_fifo.wr_ready === 1'b1 && dut.u_rx_fifo.wr_full !== 1'b0)
      full_cycles++;
  end

  always @(posedge clk_link) begin
    if (phase == PHASE_SWEEP && dut.u_link_rx.fifo_wr === 1'b1 && dut.u_rx_fifo.wr_full === 1'b0)
      written++;
  end

  // DP_RESET PULSE
  // One write sets the bit and the next clears it. The hold leaves its flop a fixed number of core cycles after
  // the core edge that starts the first write, so that latency is measured once and then predicted.
  realtime hold_latency = -1.0;

  task automatic dp_reset_pulse(realtime predicted);
    realtime start;
    start = $realtime;
    #(SPI_OFFSET);
    reg_write(ADDR_CONTROL, DP_RESET);
    reg_write(ADDR_CONTROL, 16'h0000);
    if (hold_time < start)
      fail($sformatf("DP_RESET written at %0.3f ns raised no FIFO hold", start));
    else if (predicted >= 0.0 && (hold_time - predicted > 0.001 || predicted - hold_time > 0.001))
      fail($sformatf("hold at %0.3f ns, predicted at %0.3f ns", hold_time, predicted));
  endtask

  // SWEEP
  // Step k aims the hold at (k + 0.5) / steps of a link period before a link edge. Of the next 23 core edges,
  // which span ten link periods, the write starts on the one whose hold lands nearest that gap, and the stream
  // is shifted so that a packet is written at that link edge.
  int  sweep_steps = 50;
  int  min_window_holds = 2;
  real gap_target;

  task automatic sweep_step();
    realtime predicted;
    realtime gap;
    real     error;
    real     best_error;
    int      best_edge;
    gap_target = LINK_PERIOD * (step + 0.5) / sweep_steps;
    @(posedge clk_core);
    best_error = 1.0e9;
    best_edge = 0;
    for (int k = 0; k < 23; k++) begin
      predicted = $realtime + k * CORE_PERIOD + hold_latency;
      gap = link_edge_time(next_link_edge(predicted)) - predicted;
      error = (gap > gap_target) ? gap - gap_target : gap_target - gap;
      if (error < best_error) begin
        best_error = error;
        best_edge = k;
      end
    end
    repeat (best_edge) @(posedge clk_core);
    predicted = $realtime + hold_latency;
    align_edge = next_link_edge(predicted);
    dp_reset_pulse(predicted);
    align_edge = -1;
    if (hold_gap < skew && hold_wanted)
      window_holds++;
    if (verbose)
      $display("step %0d: hold %0.3f ns before the link edge (aimed at %0.3f ns), packet due %0b",
               step, hold_gap, gap_target, hold_wanted);
  endtask

  // RUN
  logic [15:0] status;
  realtime     calibration_start;
  string       sdf_path;
  int          sdf_file;

  initial begin
    void'($value$plusargs("steps=%d", sweep_steps));
    void'($value$plusargs("min_window_holds=%d", min_window_holds));
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("sdf=%s", sdf_path)) begin
      $display("RESET CROSSING FAIL: no delay file given (+sdf=)");
      $finish;
    end
    sdf_file = $fopen(sdf_path, "r");
    if (sdf_file == 0) begin
      $display("RESET CROSSING FAIL: cannot read %s", sdf_path);
      $finish;
    end
    $fclose(sdf_file);
    $sdf_annotate(sdf_path, dut);

    // chip reset
    // Both resets fall after time zero, so that every asynchronous clear sees an edge.
    #1;
    rst_n = 1'b0;
    spi_cs_n = 1'b1;
    repeat (8) @(posedge clk_link);
    #3 rst_n = 1'b1;
    #400;
    stream_on = 1'b1;
    repeat (40) @(posedge clk_link);

    // calibration
    @(posedge clk_core);
    calibration_start = $realtime;
    dp_reset_pulse(-1.0);
    hold_latency = hold_time - calibration_start;
    skew = rx_clear_time - fifo_clear_time;
    $display("skew of link_rx's FIFO reset behind the FIFO's write side: %0.3f ns", skew);
    if (!(skew > 0.0 && skew < LINK_PERIOD / 2.0))
      fail("the delay file did not delay link_rx's FIFO reset against the FIFO's write side");
    repeat (40) @(posedge clk_link);

    // sweep
    phase = PHASE_SWEEP;
    fifo_resets = 0;
    for (step = 0; step < sweep_steps; step++)
      sweep_step();
    repeat (60) @(posedge clk_link);
    reg_read(ADDR_STATUS, status);
    $display("sweep: %0d DP_RESET pulses, %0d FIFO resets, %0d holds less than %0.3f ns before a packet's write, %0d packets written",
             sweep_steps, fifo_resets, window_holds, skew, written);
    $display("sweep: %0d overflow requests, STATUS %h", sweep_requests, status);
    if (status[1] !== 1'b0)
      fail("STATUS.RX_OVERFLOW set by the sweep, with no packet dropped on a full FIFO");
    if (full_cycles != 0)
      fail($sformatf("the stream filled the FIFO outside reset in %0d link cycles, so the sweep proves nothing", full_cycles));
    if (fifo_resets != sweep_steps)
      fail($sformatf("%0d DP_RESET pulses reset the FIFO's write side %0d times", sweep_steps, fifo_resets));
    if (window_holds < min_window_holds)
      fail($sformatf("only %0d holds fell in the skew window, %0d needed", window_holds, min_window_holds));
    if (written < 10 * sweep_steps)
      fail($sformatf("only %0d packets written in the sweep", written));

    // control
    // A stopped clk_core lets the stream fill the FIFO, so the same path is seen to report a real drop.
    phase = PHASE_CONTROL;
    reg_write(ADDR_STATUS, RX_OVERFLOW);
    core_running = 1'b0;
    repeat (80) @(posedge clk_link);
    core_running = 1'b1;
    repeat (40) @(posedge clk_link);
    reg_read(ADDR_STATUS, status);
    $display("control: clk_core stopped for 80 link cycles, %0d overflow requests, STATUS %h", control_requests, status);
    if (control_requests == 0 || status[1] !== 1'b1)
      fail("a FIFO filled while clk_core stood still did not set STATUS.RX_OVERFLOW");

    if (errors == 0)
      $display("RESET CROSSING PASS");
    else
      $display("RESET CROSSING FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #5ms;
    $display("RESET CROSSING FAIL: time-out at %0.3f ns", $realtime);
    $finish;
  end

endmodule
