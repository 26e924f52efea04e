`timescale 1ns/1ps

module pipirima_tb;

  // CHIP PINS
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
  logic       bist_start = 1'b0;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;

  pipirima dut (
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
    .bist_start(bist_start),
    .test_mode (test_mode),
    .scan_en   (scan_en)
  );

  // REGISTER MAP
  localparam logic [6:0] ADDR_ID          = 7'h00;
  localparam logic [6:0] ADDR_CAPABILITY  = 7'h01;
  localparam logic [6:0] ADDR_CONTROL     = 7'h02;
  localparam logic [6:0] ADDR_STATUS      = 7'h03;
  localparam logic [6:0] ADDR_FRAME_SLIP  = 7'h05;
  localparam logic [6:0] ADDR_MAX_UPDATE  = 7'h06;
  localparam logic [6:0] ADDR_LAST_UPDATE = 7'h07;
  localparam logic [6:0] ADDR_BIST_RESULT = 7'h08;
  localparam logic [6:0] ADDR_BIST_CYCLES = 7'h09;
  localparam logic [6:0] ADDR_MOD         = 7'h10;
  localparam logic [6:0] ADDR_FF_TABLE    = 7'h20;

  localparam int MAX_SEGMENTS = 8;
  localparam real LINK_PERIOD = 20.0;
  localparam real SPI_HALF = 50.0;
  localparam int BIST_LIMIT = 16000;

  // RUN STATE
  string   test_name;
  string   case_path;
  int      errors = 0;
  string   first_error = "";
  int      max_errors = 10;
  bit      verbose = 1'b0;
  bit      finished = 1'b0;
  real     core_period = 8.695;
  bit      core_stopped = 1'b0;
  bit      link_stopped = 1'b0;
  bit      monitor_on = 1'b0;
  bit      fail_allowed = 1'b0;
  int      channels = 12;
  realtime watchdog_ns = 2.0e6;

  real     figure_value[string];
  string   figure_order[$];

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      clk_core = core_stopped ? 1'b0 : ~clk_core;
    end
  end

  always #(LINK_PERIOD / 2.0) clk_link = link_stopped ? 1'b0 : ~clk_link;

  // REPORTING
  function automatic void fail(string message);
    if (finished)
      return;
    errors++;
    if (errors == 1)
      first_error = $sformatf("at %0.1f ns: %s", $realtime, message);
    $display("ERROR at %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic void set_figure(string name, real value);
    if (!figure_value.exists(name))
      figure_order.push_back(name);
    figure_value[name] = value;
  endfunction

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    foreach (figure_order[k]) begin
      if (figure_value[figure_order[k]] == $floor(figure_value[figure_order[k]]))
        $display("FIGURE %s %0d", figure_order[k], longint'(figure_value[figure_order[k]]));
      else
        $display("FIGURE %s %0.2f", figure_order[k], figure_value[figure_order[k]]);
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test=%s, the first %s", errors, test_name, first_error);
    $finish;
  endtask

  initial begin
    forever begin
      @(errors);
      if (errors >= max_errors)
        finish_run();
    end
  end

  // The limit is set from the script's own length once it has been read.
  initial begin
    #1;
    while ($realtime < watchdog_ns)
      #(watchdog_ns - $realtime);
    fail($sformatf("watchdog: run still going after %0.0f us", watchdog_ns / 1000.0));
    finish_run();
  end

  // RESET WINDOWS
  // A short output packet is forgiven only if a reset cut it: it starts before the reset's internal release, at
  // most 200 ns after the window ends, and ends after the window opens.
  realtime window_start[$];
  realtime window_end[$];
  int      resets_issued = 0;
  int      open_bist_window = -1;
  int      open_control_window = -1;

  function automatic int open_window();
    window_start.push_back($realtime);
    window_end.push_back(1.0e15);
    resets_issued++;
    return window_start.size() - 1;
  endfunction

  function automatic bit near_reset(realtime first, realtime last);
    foreach (window_start[k])
      if (first <= window_end[k] + 200.0 && last >= window_start[k])
        return 1'b1;
    return 1'b0;
  endfunction

  // LINK DRIVER
  // Inputs change on the falling edge of clk_link and are sampled by the next rising edge. The falling edge is a
  // time step anyway, so driving there costs the simulation no extra step.
  int         track_count = -1;
  logic [7:0] track_header = 8'h00;
  int         sample_position[16] = '{default: 0};
  int         frame_row[16] = '{default: 0};
  realtime    row6_ready[16][32] = '{default: '{default: 0.0}};

  function automatic void track_byte(bit frame, logic [7:0] data);
    int ch;
    int symbol;
    if (frame) begin
      track_header = data;
      track_count = 1;
      return;
    end
    if (track_count < 1)
      return;
    track_count++;
    if (track_count < 5)
      return;
    track_count = -1;
    if (track_header[7:6] != 2'b00 || int'(track_header[3:0]) >= channels)
      return;
    ch = int'(track_header[3:0]);
    if (track_header[4]) begin
      sample_position[ch] = 0;
      frame_row[ch] = track_header[5] ? 0 : (frame_row[ch] + 1) % 7;
    end else if (sample_position[ch] == 95) begin
      sample_position[ch] = 0;
      frame_row[ch] = (frame_row[ch] + 1) % 7;
    end else begin
      sample_position[ch]++;
    end
    symbol = sample_position[ch] / 2;
    if (frame_row[ch] == 6 && sample_position[ch] % 2 == 1 && symbol >= 14 && symbol <= 45)
      row6_ready[ch][symbol - 14] = $realtime + LINK_PERIOD / 2.0;
  endfunction

  task automatic link_cycle(bit valid, bit frame, logic [7:0] data);
    @(negedge clk_link);
    smp_valid = valid;
    smp_frame = frame;
    smp_data = data;
    if (valid)
      track_byte(frame, data);
  endtask

  task automatic link_release();
    if (smp_valid !== 1'b0 || smp_frame !== 1'b0 || smp_data !== 8'h00)
      link_cycle(1'b0, 1'b0, 8'h00);
  endtask

  // OUTPUT MONITOR
  logic [71:0] expected_packets[$];
  int          segment_count = 0;
  int          segment_first[16][MAX_SEGMENTS] = '{default: '{default: 0}};
  int          segment_size[16][MAX_SEGMENTS] = '{default: '{default: 0}};
  int          segment_min[16][MAX_SEGMENTS] = '{default: '{default: 0}};
  int          segment_loss[16][MAX_SEGMENTS] = '{default: '{default: 0}};
  int          current_segment[16] = '{default: 0};
  int          current_index[16] = '{default: 0};
  int          packets_seen[16] = '{default: 0};
  realtime     block_first_time[16] = '{default: 0.0};

  logic [7:0]  packet_bytes[9];
  int          packet_length = 0;
  realtime     packet_start = 0.0;

  function automatic string packet_text(logic [71:0] packet);
    return $sformatf("%018h", packet);
  endfunction

  // A segment after a link reset may repeat, from its first packet, a readout that the segment before began. The
  // readout then resumes after the last packet that left whole, and up to the segment's LOSS packets in the
  // transmit path are lost. The result is the position of the repeated packet in the segment before, else -1.
  function automatic int readout_offset(int ch, int segment);
    if (segment == 0 || segment_loss[ch][segment] == 0 || segment_size[ch][segment] == 0)
      return -1;
    for (int k = segment_size[ch][segment - 1] - 1; k >= 0; k--)
      if (expected_packets[segment_first[ch][segment - 1] + k] == expected_packets[segment_first[ch][segment]])
        return k;
    return -1;
  endfunction

  function automatic bit same_bytes(logic [71:0] packet, logic [71:0] expected, int length);
    return (packet >> (8 * (9 - length))) == (expected >> (8 * (9 - length)));
  endfunction

  // The expected packet whose first bytes the packet has: the next one of the current segment, or one with which
  // a later segment may go on. Returns the segment, or -1, and the position in it.
  function automatic int match_packet(int ch, logic [71:0] packet, int length, output int position);
    int segment;
    int index;
    int offset;
    int first_skip;
    int last_skip;
    segment = current_segment[ch];
    index = current_index[ch];
    position = index;
    if (index < segment_size[ch][segment] &&
        same_bytes(packet, expected_packets[segment_first[ch][segment] + index], length))
      return segment;

    // later segments start only after their reset was issued
    for (int next = segment + 1; next < segment_count && next <= resets_issued; next++) begin
      if (next == segment + 1 && index < segment_min[ch][segment])
        break;
      if (next > segment + 1 && segment_min[ch][next - 1] > 0)
        break;
      first_skip = 0;
      offset = next == segment + 1 ? readout_offset(ch, next) : -1;
      if (offset >= 0 && index > offset)
        first_skip = index - offset;
      last_skip = first_skip + segment_loss[ch][next];
      for (int skip = first_skip; skip <= last_skip && skip < segment_size[ch][next]; skip++)
        if (same_bytes(packet, expected_packets[segment_first[ch][next] + skip], length)) begin
          position = skip;
          return next;
        end
    end
    return -1;
  endfunction

  // BLOCK STRUCTURE
  // Every block that no reset touched reaches the host whole: 14 packets for each bit of its modulation, all with
  // the code of its first packet.
  int block_code[16] = '{default: -1};
  int block_packets[16] = '{default: 0};
  int block_resets[16] = '{default: 0};

  function automatic int block_length(int code);
    case (code)
      1: return 28;
      2: return 42;
      3: return 56;
      4: return 84;
      default: return 14;
    endcase
  endfunction

  function automatic void close_block(int ch);
    if (block_code[ch] >= 0 && block_resets[ch] == resets_issued &&
        block_packets[ch] != block_length(block_code[ch]))
      fail($sformatf("channel %0d: block of code %0d ended after %0d packets, expected %0d", ch, block_code[ch],
                     block_packets[ch], block_length(block_code[ch])));
  endfunction

  function automatic void check_block(int ch, logic [71:0] packet);
    if (packet[71]) begin
      close_block(ch);
      block_code[ch] = int'(packet[70:68]);
      block_packets[ch] = 1;
      block_resets[ch] = resets_issued;
      return;
    end
    if (block_code[ch] < 0) begin
      fail($sformatf("channel %0d: packet %s before the first packet of a block", ch, packet_text(packet)));
      return;
    end
    if (int'(packet[70:68]) != block_code[ch])
      fail($sformatf("channel %0d: code %0d within a block of code %0d", ch, packet[70:68], block_code[ch]));
    block_packets[ch]++;
    if (block_packets[ch] == block_length(block_code[ch]) + 1)
      fail($sformatf("channel %0d: block of code %0d longer than %0d packets", ch, block_code[ch],
                     block_length(block_code[ch])));
  endfunction

  function automatic void take_packet(logic [71:0] packet, realtime start);
    int ch;
    int segment;
    int position;
    ch = int'(packet[67:64]);
    packets_seen[ch]++;
    if (verbose)
      $display("packet %0.1f ns channel %0d: %s", start, ch, packet_text(packet));
    if (packet[71])
      block_first_time[ch] = start;
    if (ch >= 12) begin
      fail($sformatf("packet for channel %0d: %s", ch, packet_text(packet)));
      return;
    end
    check_block(ch, packet);

    segment = match_packet(ch, packet, 9, position);
    if (segment >= 0) begin
      current_segment[ch] = segment;
      current_index[ch] = position + 1;
      return;
    end
    segment = current_segment[ch];
    position = current_index[ch];
    if (position < segment_size[ch][segment])
      fail($sformatf("channel %0d segment %0d packet %0d: got %s, expected %s", ch, segment, position,
                     packet_text(packet), packet_text(expected_packets[segment_first[ch][segment] + position])));
    else
      fail($sformatf("channel %0d segment %0d: extra packet %s after all %0d", ch, segment,
                     packet_text(packet), segment_size[ch][segment]));
  endfunction

  // A packet that a reset cuts must still begin like the packet that was due.
  function automatic void take_cut_packet(int length, realtime start);
    logic [71:0] packet;
    int          ch;
    int          position;
    packet = '0;
    for (int k = 0; k < length; k++)
      packet[71 - 8 * k -: 8] = packet_bytes[k];
    ch = int'(packet[67:64]);
    if (verbose)
      $display("cut packet %0.1f ns, %0d bytes: %s", start, length, packet_text(packet));
    if (ch >= 12 || match_packet(ch, packet, length, position) < 0)
      fail($sformatf("packet of %0d bytes from %0.1f ns, cut by a reset, begins like no packet due: %s", length,
                     start, packet_text(packet)));
  endfunction

  function automatic void monitor_cycle();
    if ($isunknown(sd_valid) || $isunknown(irq) || $isunknown(bist_done) || $isunknown(bist_fail)) begin
      fail($sformatf("unknown level: sd_valid %b irq %b bist_done %b bist_fail %b", sd_valid, irq, bist_done,
                     bist_fail));
      return;
    end
    if (bist_done && bist_fail && !fail_allowed)
      fail("bist_fail high after a pass");
    if (sd_valid) begin
      if (packet_length == 0)
        packet_start = $realtime - LINK_PERIOD / 2.0;
      if ($isunknown(sd_data))
        fail("sd_data unknown while sd_valid is high");
      if (packet_length < 9)
        packet_bytes[packet_length] = sd_data;
      else if (packet_length == 9)
        fail("sd_valid high for more than 9 cycles");
      packet_length++;
      return;
    end
    if (sd_data !== 8'h00)
      fail($sformatf("sd_data %h while sd_valid is low", sd_data));
    if (packet_length == 9)
      take_packet({packet_bytes[0], packet_bytes[1], packet_bytes[2], packet_bytes[3], packet_bytes[4],
                   packet_bytes[5], packet_bytes[6], packet_bytes[7], packet_bytes[8]}, packet_start);
    else if (packet_length > 0 && packet_length < 9 && !near_reset(packet_start, $realtime))
      fail($sformatf("packet of %0d bytes from %0.1f ns outside a reset", packet_length, packet_start));
    else if (packet_length > 0 && packet_length < 9)
      take_cut_packet(packet_length, packet_start);
    packet_length = 0;
  endfunction

  // In test_mode sd_data carries the scan chain outputs, which only a netlist defines.
  always @(negedge clk_link)
    if (monitor_on && !test_mode)
      monitor_cycle();

  // LINK OUTPUT TIMING
  // The link is system-synchronous, so sd_valid and sd_data may change only in the time step of a rising edge of
  // clk_link, after it. rst_n alone may clear them at another time, and a change of test_mode switches sd_data
  // between the scan chain outputs and the link at once, which only a netlist shows.
  realtime link_edge_time = -1.0;
  realtime test_mode_time = -1.0;

  always @(posedge clk_link)
    link_edge_time = $realtime;

  // Every change of test_mode goes through this task, so the time is known before sd_data moves.
  task automatic set_test_mode(logic level);
    test_mode_time = $realtime;
    test_mode = level;
  endtask

  always @(sd_valid or sd_data)
    if (monitor_on && rst_n === 1'b1 && !test_mode && $realtime != link_edge_time && $realtime != test_mode_time)
      fail($sformatf("link output timing: sd_valid %b sd_data %h changed %0.3f ns after the rising edge of clk_link",
                     sd_valid, sd_data, $realtime - link_edge_time));

  function automatic void check_outputs_complete();
    for (int ch = 0; ch < 12; ch++) begin
      int segment;
      segment = current_segment[ch];
      if (segment_count == 0)
        break;
      if (current_index[ch] < segment_min[ch][segment])
        fail($sformatf("channel %0d: %0d of at least %0d packets in segment %0d", ch, current_index[ch],
                       segment_min[ch][segment], segment));
      for (int later = segment + 1; later < segment_count; later++)
        if (segment_min[ch][later] > 0)
          fail($sformatf("channel %0d: segment %0d (%0d packets) never started", ch, later,
                         segment_min[ch][later]));
      close_block(ch);
    end
  endfunction

  // SPI HOST
  // Mode 0: the host changes spi_mosi 10 ns after a falling edge and samples spi_miso just before a rising edge.
  realtime    spi_free_time = 0.0;

  // A write that asserts a reset holds its last rising edge of spi_sck until an output packet starts, and a script's
  // BIST pass waits in the same way, so that the reset falls while a packet is on the pins and the rest of it in
  // the transmit FIFO.
  task automatic wait_for_packet();
    realtime limit;
    limit = $realtime + 2000.0;
    while (sd_valid === 1'b1 && $realtime < limit)
      @(negedge clk_link);
    while (sd_valid !== 1'b1 && $realtime < limit)
      @(negedge clk_link);
    if (verbose)
      $display("reset %0.1f ns: %s", $realtime, sd_valid === 1'b1 ? "packet on the pins" : "no packet");
  endtask

  task automatic spi_transfer(int bits, logic [31:0] out_word, int edges, bit on_packet,
                              output logic [31:0] in_word);
    in_word = '0;
    if ($realtime < spi_free_time)
      #(spi_free_time - $realtime);
    spi_cs_n = 1'b0;
    spi_mosi = out_word[bits - 1];
    #(SPI_HALF);
    for (int k = 0; k < edges; k++) begin
      if (on_packet && k == edges - 1)
        wait_for_packet();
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
    spi_free_time = $realtime + 200.0;
  endtask

  task automatic reg_write(logic [6:0] address, logic [15:0] data);
    logic [31:0] unused;
    realtime start;
    start = $realtime;

    // a reset window opens before the transfer, since the reset acts at its 24th edge
    if (address == ADDR_CONTROL && data[1:0] != 2'b00) begin
      if (open_control_window < 0)
        open_control_window = open_window();
      else
        resets_issued++;
    end
    spi_transfer(24, {8'h00, 1'b0, address, data}, 24,
                 address == ADDR_CONTROL && data[1:0] != 2'b00 && !link_stopped, unused);
    if (verbose)
      $display("write %0.1f to %0.1f ns: register %h = %h", start, $realtime, address, data);
    if (address == ADDR_CONTROL && data[1:0] == 2'b00 && open_control_window >= 0) begin
      window_end[open_control_window] = $realtime;
      open_control_window = -1;
    end
  endtask

  task automatic reg_read(logic [6:0] address, output logic [15:0] data);
    logic [31:0] word;
    spi_transfer(32, {1'b1, address, 24'h000000}, 32, 1'b0, word);
    if (word[31:16] !== 16'h0000)
      fail($sformatf("spi_miso %h during command and turnaround of a read of %h", word[31:16], address));
    if ($isunknown(word[15:0]))
      fail($sformatf("read of %h returned %h", address, word[15:0]));
    data = word[15:0];
    if (verbose)
      $display("read %0.1f ns: register %h = %h", $realtime, address, data);
  endtask

  task automatic reg_expect(logic [6:0] address, logic [15:0] value, logic [15:0] mask, string where);
    logic [15:0] data;
    reg_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", where, address, data, value, mask));
  endtask

  // CHIP RESET
  task automatic chip_reset(int link_cycles);
    @(posedge clk_link);
    #7;
    rst_n = 1'b0;
    void'(open_window());
    repeat (link_cycles) @(posedge clk_link);
    #13;
    rst_n = 1'b1;
    window_end[window_start.size() - 1] = $realtime;
    if (open_control_window >= 0)
      window_end[open_control_window] = $realtime;
    open_control_window = -1;
    spi_free_time = $realtime + 200.0;
  endtask

  // STOPPED LINK CLOCK
  // clk_link stops low after a falling edge, with an output packet on the pins. A register reset written while it
  // stands still reaches the link domain through its two-flop synchronizer once it runs again, so the packet must
  // be cut on the third rising edge at the latest.
  int resets_at_stop = 0;
  bit packet_at_stop = 1'b0;
  bit link_pulse_busy = 1'b0;

  task automatic stop_link_clock(string where);
    wait (!link_pulse_busy);
    link_release();
    wait_for_packet();
    packet_at_stop = sd_valid === 1'b1;
    if (!packet_at_stop)
      fail($sformatf("%s: no output packet on the pins when clk_link stops", where));
    resets_at_stop = resets_issued;
    link_stopped = 1'b1;
  endtask

  // The restart falls between two steps of the clock generator, so the first rising edge is a whole one.
  task automatic start_link_clock(int link_cycles, string where);
    bit held;
    #(link_cycles * LINK_PERIOD);
    #(LINK_PERIOD / 2.0 - ($realtime - $floor($realtime / (LINK_PERIOD / 2.0)) * (LINK_PERIOD / 2.0)));
    #(LINK_PERIOD / 8.0);
    held = packet_at_stop && resets_issued != resets_at_stop;
    link_stopped = 1'b0;
    if (held)
      fork
        begin
          repeat (3) @(posedge clk_link);
          @(negedge clk_link);
          if (sd_valid !== 1'b0)
            fail($sformatf("%s: a reset was written with clk_link stopped, and the packet on the pins %s",
                           where, "goes on after the third rising edge of clk_link"));
        end
      join_none
  endtask

  // A short run of the stopped clock, beside the script. The clock stops low again at the falling edge after its
  // last rising edge.
  task automatic pulse_link_clock(int link_cycles, int edges, string where);
    link_pulse_busy = 1'b1;
    start_link_clock(link_cycles, where);
    repeat (edges) @(posedge clk_link);
    @(negedge clk_link);
    link_stopped = 1'b1;
    packet_at_stop = sd_valid === 1'b1;
    resets_at_stop = resets_issued;
    link_pulse_busy = 1'b0;
  endtask

  // BIST
  realtime bist_start_time = 0.0;
  realtime bist_done_time = 0.0;

  task automatic pulse_bist_start();
    bist_start = 1'b1;
    repeat (4) @(posedge clk_link);
    #3;
    bist_start = 1'b0;
  endtask

  task automatic wait_bist_done(string where);
    realtime limit;
    limit = $realtime + (BIST_LIMIT + 4000) * core_period;
    while (bist_done !== 1'b1 && $realtime < limit)
      @(posedge clk_core or posedge bist_done);
    if (bist_done !== 1'b1)
      fail($sformatf("%s: bist_done not high within %0d core cycles", where, BIST_LIMIT + 4000));
  endtask

  always @(posedge bist_done) begin
    bist_done_time = $realtime;
    if (open_bist_window >= 0) begin
      window_end[open_bist_window] = $realtime;
      open_bist_window = -1;
    end
  end

  // CASE FILES
  task automatic load_expected(string path);
    int    fd;
    int    fields;
    int    ch;
    int    segment;
    int    minimum;
    int    size;
    int    loss;
    string line;
    logic [71:0] packet;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      finish_run();
    end
    segment_count = 0;
    while ($fgets(line, fd) > 0) begin
      if (line.len() < 2 || line[0] == "#")
        continue;
      if (line.substr(0, 2) == "seg") begin
        fields = $sscanf(line, "seg %d %d %d %d", ch, segment, minimum, size);
        if ($sscanf(line, "seg %d %d %d %d %d", ch, segment, minimum, size, loss) != 5)
          loss = 0;
        if (fields != 4 || ch < 0 || ch > 11 || segment < 0 || segment >= MAX_SEGMENTS) begin
          fail($sformatf("%s: bad line '%s'", path, line));
          continue;
        end
        segment_first[ch][segment] = expected_packets.size();
        segment_size[ch][segment] = size;
        segment_min[ch][segment] = minimum;
        segment_loss[ch][segment] = loss;
        if (segment + 1 > segment_count)
          segment_count = segment + 1;
        for (int k = 0; k < size; k++) begin
          if ($fgets(line, fd) <= 0 || $sscanf(line, "%h", packet) != 1) begin
            fail($sformatf("%s: channel %0d segment %0d ends early", path, ch, segment));
            break;
          end
          expected_packets.push_back(packet);
        end
      end
    end
    $fclose(fd);
  endtask

  // Estimated length of a script in link cycles, for the watchdog.
  function automatic real script_link_cycles(string path);
    int    fd;
    int    count;
    int    value;
    string line;
    string command;
    real   total;
    total = 0.0;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 0.0;
    while ($fgets(line, fd) > 0) begin
      if (line.len() < 2 || line[0] == "#")
        continue;
      void'($sscanf(line, "%s", command));
      case (command)
        "b", "x": begin
          count = $sscanf(line, "%s %h", command, value);
          total += 1.0 + value;
        end
        "i", "rst", "lr": begin
          count = $sscanf(line, "%s %h", command, value);
          total += 1.0 + value;
        end
        "ls": total += 100.0;
        "w", "r", "q", "c", "fig": total += 200.0;
        "bist", "bw": total += (BIST_LIMIT + 4000) * core_period / LINK_PERIOD;
        default: total += 1.0;
      endcase
    end
    $fclose(fd);
    return total;
  endfunction

  // SYMBOL TIME
  // The filter's job interval, seen from the pins. P is the start of a block's first packet and R(m) the link edge
  // that completes phase 1 of symbol m + 14 of row 6, which makes job m ready. The slow channel's row 6 arrives
  // slower than the filter runs, so only its job 31 runs after its last sample, and P - R(31) is the latency of one
  // job and of the readout start. The burst channel's row 6 arrives back to back, so its 32 jobs run one after the
  // other from R(0), and P - R(0) is 31 job intervals plus the same latency. The filter's own figure comes from the
  // group: the last frames of K channels arrive interleaved symbol by symbol at the full link rate, a job every 23
  // core cycles, faster than any filter drains them, so jobs wait on every channel of the group from the first
  // one on. When the first block completes, each other channel of the group has finished 31 jobs if the filter
  // gave every waiting channel its turn, so that block's job 31 is job 31 K + 1 of the burst in any order. Its P
  // less R(0) of the group's first channel is then 31 K job intervals plus the latency. A filter that passes over
  // a waiting channel completes the first block earlier, and the figure then reads low by up to (K - 1) / (31 K).
  function automatic real job_delay(int ch, int job);
    if (row6_ready[ch][job] == 0.0 || block_first_time[ch] <= row6_ready[ch][job]) begin
      fail($sformatf("sym: no block after row 6 of channel %0d", ch));
      return 0.0;
    end
    return block_first_time[ch] - row6_ready[ch][job];
  endfunction

  task automatic measure_symbol_cycles(int slow_channel, int burst_channel, int group[$]);
    real latency;
    real burst_delay;
    real group_delay;
    real cycles;
    int  first_channel;
    latency = job_delay(slow_channel, 31);
    burst_delay = job_delay(burst_channel, 0);
    cycles = (burst_delay - latency) / 31.0 / core_period;
    $display("symbol time: latency %0.1f ns (channel %0d), burst of channel %0d %0.1f ns, %0.2f cycles", latency,
             slow_channel, burst_channel, burst_delay, cycles);
    set_figure("single_channel_symbol_cycles", $floor(cycles * 100.0 + 0.5) / 100.0);
    if (group.size() == 0)
      return;

    first_channel = group[0];
    foreach (group[k])
      if (block_first_time[group[k]] < block_first_time[first_channel])
        first_channel = group[k];
    group_delay = block_first_time[first_channel] - row6_ready[group[0]][0];
    void'(job_delay(first_channel, 31));
    cycles = (group_delay - latency) / (31.0 * group.size()) / core_period;
    $display("symbol time: %0d channels from %0.1f ns, first block from channel %0d after %0.1f ns, %0.2f cycles",
             group.size(), row6_ready[group[0]][0], first_channel, group_delay, cycles);
    set_figure("symbol_cycles", $floor(cycles * 100.0 + 0.5) / 100.0);
  endtask

  // SCRIPT
  task automatic run_script(string path);
    int          fd;
    int          line_number;
    int          count;
    int          gap;
    int          frame;
    int          data;
    int          address;
    int          value;
    int          mask;
    int          high;
    int          edges;
    string       line;
    string       command;
    string       name;
    string       where;
    logic [15:0] read_value;
    logic [31:0] unused;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      finish_run();
    end
    line_number = 0;
    while ($fgets(line, fd) > 0) begin
      line_number++;
      if (line.len() < 2 || line[0] == "#")
        continue;
      void'($sscanf(line, "%s", command));
      where = $sformatf("%s line %0d", path, line_number);
      case (command)
        "b", "x": begin
          count = $sscanf(line, "%s %h %h %h", command, gap, frame, data);
          repeat (gap) link_cycle(1'b0, 1'b0, 8'h00);
          link_cycle(command == "b", frame[0], data[7:0]);
        end
        "i": begin
          count = $sscanf(line, "%s %h", command, gap);
          link_release();
          repeat (gap) link_cycle(1'b0, 1'b0, 8'h00);
        end
        "w": begin
          count = $sscanf(line, "%s %h %h", command, address, value);
          link_release();
          reg_write(address[6:0], value[15:0]);
        end
        "r": begin
          count = $sscanf(line, "%s %h %h %h", command, address, value, mask);
          link_release();
          reg_expect(address[6:0], value[15:0], mask[15:0], where);
        end
        "q": begin
          count = $sscanf(line, "%s %h %h %h", command, address, value, high);
          link_release();
          reg_read(address[6:0], read_value);
          if (int'(read_value) < value || int'(read_value) > high)
            fail($sformatf("%s: register %h reads %0d, outside %0d to %0d", where, address, read_value, value,
                           high));
        end
        "c": begin
          count = $sscanf(line, "%s %h %h %h", command, address, value, edges);
          link_release();
          spi_transfer(24, {8'h00, 1'b0, address[6:0], value[15:0]}, edges, 1'b0, unused);
        end
        "fig": begin
          count = $sscanf(line, "%s %s %h", command, name, address);
          link_release();
          reg_read(address[6:0], read_value);
          set_figure(name, real'(read_value));
        end
        "rst": begin
          count = $sscanf(line, "%s %h", command, gap);
          link_release();
          chip_reset(gap);
        end
        "bist": begin
          link_release();
          open_bist_window = open_window();
          wait_for_packet();
          bist_start_time = $realtime;
          pulse_bist_start();
        end
        "bw": begin
          link_release();
          wait_bist_done(where);
        end
        "ls": stop_link_clock(where);
        "lr": begin
          count = $sscanf(line, "%s %h", command, gap);
          wait (!link_pulse_busy);
          start_link_clock(gap, where);
        end
        "lp": begin
          count = $sscanf(line, "%s %h %h", command, gap, edges);

          // A forked command copies its fields at the fork, because the next line reuses them before it runs.
          fork
            automatic int    pulse_gap = gap;
            automatic int    pulse_edges = edges;
            automatic string pulse_where = where;
            pulse_link_clock(pulse_gap, pulse_edges, pulse_where);
          join_none
        end
        "p": begin
          count = $sscanf(line, "%s %h", command, gap);
          fork
            automatic int pause_cycles = gap;
            begin
              core_stopped = 1'b1;
              repeat (pause_cycles) @(posedge clk_link);
              core_stopped = 1'b0;
            end
          join_none
        end
        "irq": begin
          count = $sscanf(line, "%s %h", command, value);
          if (irq !== value[0])
            fail($sformatf("%s: irq is %b", where, irq));
        end
        "sym": begin
          int    fields[$];
          int    group[$];
          string word;
          word = "";
          for (int k = 3; k < line.len(); k++) begin
            if (line[k] >= "0" && line[k] <= "9")
              word = {word, line[k]};
            else if (word.len() > 0) begin
              fields.push_back(word.atoi());
              word = "";
            end
          end
          if (word.len() > 0)
            fields.push_back(word.atoi());
          for (int k = 2; k < fields.size(); k++)
            group.push_back(fields[k]);
          if (fields.size() < 2)
            fail($sformatf("%s: sym needs two channels", where));
          else
            measure_symbol_cycles(fields[0], fields[1], group);
        end
        "end": break;
        default: fail($sformatf("%s: unknown command '%s'", where, command));
      endcase
    end
    $fclose(fd);
    link_release();
  endtask

  // BIST RUN
  task automatic wait_pass_start(string where);
    realtime limit;
    limit = $realtime + 100.0 * LINK_PERIOD;
    while (bist_done !== 1'b0 && $realtime < limit)
      @(posedge clk_core or negedge bist_done);
    if (bist_done !== 1'b0)
      fail($sformatf("%s: bist_done still high 100 link cycles after bist_start", where));
  endtask

  task automatic run_bist(logic [15:0] capability);
    logic [15:0] first_cycles;
    logic [15:0] cycles;
    real         measured;
    logic [6:0]  unmapped[9];

    if (bist_done !== 1'b0 || bist_fail !== 1'b0)
      fail("bist_done or bist_fail high after reset");
    reg_expect(ADDR_BIST_RESULT, 16'h0000, 16'hFFFF, "before BIST");

    // unmapped addresses and read-only registers
    unmapped = '{7'h0A, 7'h0F, 7'h1C, 7'h1F, 7'h3C, 7'h4F, 7'h5C, 7'h60, 7'h7F};
    foreach (unmapped[k])
      reg_write(unmapped[k], 16'hFFFF);
    reg_write(ADDR_ID, 16'h0000);
    reg_write(ADDR_CAPABILITY, 16'hFFFF);
    reg_write(ADDR_BIST_RESULT, 16'hFFFF);
    foreach (unmapped[k])
      reg_expect(unmapped[k], 16'h0000, 16'hFFFF, "unmapped address");
    reg_expect(ADDR_ID, 16'h5048, 16'hFFFF, "ID after a write");
    reg_expect(ADDR_CAPABILITY, capability, 16'hFFFF, "CAPABILITY after a write");
    reg_expect(ADDR_BIST_RESULT, 16'h0000, 16'hFFFF, "BIST_RESULT after a write");
    reg_expect(ADDR_MAX_UPDATE, 16'h0000, 16'hFFFF, "MAX_UPDATE_CYCLES after reset");
    reg_expect(ADDR_LAST_UPDATE, 16'h0000, 16'hFFFF, "LAST_UPDATE_CYCLES after reset");

    // The core cannot answer while its clock stands, so the slave loads 0 at the 16th edge. The clock stops only
    // once the read before has dropped its ready flag, which takes a few core cycles after spi_cs_n rises.
    reg_expect(ADDR_ID, 16'h5048, 16'hFFFF, "read before clk_core stops");
    repeat (8) @(posedge clk_core);
    core_stopped = 1'b1;
    reg_expect(ADDR_ID, 16'h0000, 16'hFFFF, "read with clk_core stopped");
    core_stopped = 1'b0;
    repeat (4) @(posedge clk_core);
    reg_expect(ADDR_ID, 16'h5048, 16'hFFFF, "read after clk_core restarted");

    // clk_core stopped 0 to 3 cycles after spi_cs_n rises
    for (int wait_cycles = 0; wait_cycles < 4; wait_cycles++) begin
      reg_expect(ADDR_ID, 16'h5048, 16'hFFFF, "read before clk_core stops");
      repeat (wait_cycles) @(posedge clk_core);
      core_stopped = 1'b1;
      reg_expect(ADDR_CAPABILITY, 16'h0000, 16'hFFFF,
                 $sformatf("first read with clk_core stopped %0d cycles after a read", wait_cycles));
      #(5000.0);
      reg_expect(ADDR_CAPABILITY, 16'h0000, 16'hFFFF,
                 $sformatf("later read with clk_core stopped %0d cycles after a read", wait_cycles));
      core_stopped = 1'b0;
      repeat (4) @(posedge clk_core);
      reg_expect(ADDR_CAPABILITY, capability, 16'hFFFF, "read after clk_core restarted");
    end

    reg_write(ADDR_CONTROL, 16'h0004);

    // every MOD and FF_TABLE entry takes a value of its own, kept through the passes
    for (int k = 0; k < channels; k++)
      reg_write(ADDR_MOD + 7'(k), 16'(k % 8));
    for (int k = 0; k < 16; k++)
      reg_write(ADDR_FF_TABLE + 7'(k), 16'h8421 ^ 16'(k * 16'h1111));

    // first pass, undisturbed
    open_bist_window = open_window();
    bist_start_time = $realtime;
    pulse_bist_start();
    reg_expect(ADDR_BIST_RESULT, 16'h4000, 16'hC000, "during the first pass");
    wait_bist_done("first pass");
    @(negedge clk_link);
    measured = (bist_done_time - bist_start_time) / core_period;
    if (bist_fail !== 1'b0)
      fail("bist_fail high after the first pass");
    reg_expect(ADDR_BIST_RESULT, 16'h8000, 16'hFFFF, "after the first pass");
    reg_read(ADDR_BIST_CYCLES, first_cycles);
    $display("BIST pass: BIST_CYCLES %0d, %0.1f core cycles from bist_start to bist_done", first_cycles, measured);
    if (first_cycles == 0 || first_cycles > BIST_LIMIT)
      fail($sformatf("BIST_CYCLES %0d outside 1 to %0d", first_cycles, BIST_LIMIT));
    if (measured < first_cycles - 2 || measured > first_cycles + 16)
      fail($sformatf("bist_done %0.1f cycles after bist_start, BIST_CYCLES %0d", measured, first_cycles));
    reg_expect(ADDR_STATUS, 16'h0020, 16'h003F, "after the first pass");
    if (irq !== 1'b1)
      fail("irq low with STATUS.BIST_DONE and IRQ_ENABLE set");
    reg_write(ADDR_STATUS, 16'h0020);
    reg_expect(ADDR_STATUS, 16'h0000, 16'h003F, "after clearing BIST_DONE");
    if (irq !== 1'b0)
      fail("irq high with STATUS clear");
    if (bist_done !== 1'b1)
      fail("bist_done fell before the next pass");

    // second pass, with a start pulse in the middle that must be ignored
    open_bist_window = open_window();
    bist_start_time = $realtime;
    pulse_bist_start();
    repeat (8) @(posedge clk_core);
    if (bist_done !== 1'b0)
      fail("bist_done still high after the second pass started");
    repeat (first_cycles / 2) @(posedge clk_core);
    pulse_bist_start();
    wait_bist_done("second pass");
    reg_read(ADDR_BIST_CYCLES, cycles);
    if (cycles != first_cycles)
      fail($sformatf("second pass took %0d cycles, first %0d", cycles, first_cycles));
    reg_expect(ADDR_BIST_RESULT, 16'h8000, 16'hFFFF, "after the second pass");
    reg_expect(ADDR_CONTROL, 16'h0004, 16'hFFFF, "CONTROL after BIST");
    for (int k = 0; k < channels; k++)
      reg_expect(ADDR_MOD + 7'(k), 16'(k % 8), 16'hFFFF, "MOD after BIST");
    for (int k = 0; k < 16; k++)
      reg_expect(ADDR_FF_TABLE + 7'(k), 16'h8421 ^ 16'(k * 16'h1111), 16'hFFFF, "FF_TABLE after BIST");
    set_figure("bist_cycles", real'(first_cycles));

    // Fail bits left over from test_mode. It is raised right after the pass starts and holds every macro enable
    // low, so no read returns the expected word and every collar sets its fail bit.
    fail_allowed = 1'b1;
    open_bist_window = open_window();
    fork
      pulse_bist_start();
    join_none
    wait_pass_start("pass in test_mode");
    @(negedge clk_core);
    set_test_mode(1'b1);
    wait_bist_done("pass in test_mode");
    @(negedge clk_core);
    set_test_mode(1'b0);
    repeat (4) @(posedge clk_link);
    if (bist_fail !== 1'b1 || bist_done !== 1'b1)
      fail($sformatf("after a pass in test_mode: bist_done %b bist_fail %b, so no fail bit is left to clear",
                     bist_done, bist_fail));
    reg_expect(ADDR_BIST_RESULT, 16'h81FF, 16'hFFFF, "after a pass in test_mode");
    reg_expect(ADDR_BIST_CYCLES, first_cycles, 16'hFFFF, "after a pass in test_mode");

    // the next pass clears them at its start and reports every macro good
    open_bist_window = open_window();
    fork
      pulse_bist_start();
    join_none
    wait_pass_start("pass after test_mode");
    repeat (8) @(posedge clk_core);
    if (bist_fail !== 1'b0)
      fail("bist_fail still high 8 core cycles after the pass started");
    fail_allowed = 1'b0;
    reg_expect(ADDR_BIST_RESULT, 16'h4000, 16'hC1FF, "early in the pass after test_mode");
    wait_bist_done("pass after test_mode");
    @(negedge clk_link);
    if (bist_fail !== 1'b0)
      fail("bist_fail high after the pass that followed test_mode");
    reg_expect(ADDR_BIST_RESULT, 16'h8000, 16'hFFFF, "after the pass that followed test_mode");

    // chip reset after a pass: the result, the status and every register return to their reset values
    chip_reset(20);
    repeat (4) @(posedge clk_link);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0 || irq !== 1'b0)
      fail($sformatf("after a chip reset: bist_done %b bist_fail %b irq %b", bist_done, bist_fail, irq));
    reg_expect(ADDR_BIST_RESULT, 16'h0000, 16'hFFFF, "after a chip reset");
    reg_expect(ADDR_BIST_CYCLES, 16'h0000, 16'hFFFF, "after a chip reset");
    reg_expect(ADDR_STATUS, 16'h0000, 16'hFFFF, "after a chip reset");
    reg_expect(ADDR_CONTROL, 16'h0000, 16'hFFFF, "after a chip reset");
    for (int k = 0; k < channels; k++)
      reg_expect(ADDR_MOD + 7'(k), 16'h0001, 16'hFFFF, "MOD after a chip reset");
    for (int k = 0; k < 16; k++)
      reg_expect(ADDR_FF_TABLE + 7'(k), 16'(65536 - 2048 * (k + 1)), 16'hFFFF, "FF_TABLE after a chip reset");
  endtask

  // BIST WITH A FAULTY MACRO
  // The macro model takes the fault from the same plusargs, so the pass must report exactly that macro.
  task automatic run_bist_fault();
    string       macro_name;
    string       macro_names[9];
    int          faulty_index;
    logic [15:0] expected;

    macro_names = '{"u_ring0", "u_ring1", "u_ring2", "u_corr0", "u_corr1", "u_coef0", "u_coef1", "u_dint0",
                    "u_dint1"};
    macro_name = "u_corr1";
    void'($value$plusargs("fault_macro=%s", macro_name));
    faulty_index = -1;
    foreach (macro_names[k])
      if (macro_names[k] == macro_name)
        faulty_index = k;
    if (faulty_index < 0) begin
      fail($sformatf("no macro named %s", macro_name));
      return;
    end
    expected = 16'h8000 | (16'h0001 << faulty_index);

    fail_allowed = 1'b1;
    open_bist_window = open_window();
    bist_start_time = $realtime;
    pulse_bist_start();
    wait_bist_done("pass with a faulty macro");
    repeat (4) @(posedge clk_link);
    if (bist_done !== 1'b1 || bist_fail !== 1'b1)
      fail($sformatf("%s faulty: bist_done %b bist_fail %b after the pass", macro_name, bist_done, bist_fail));
    reg_expect(ADDR_BIST_RESULT, expected, 16'hFFFF, $sformatf("%s faulty", macro_name));
    reg_expect(ADDR_STATUS, 16'h0020, 16'h003F, $sformatf("%s faulty", macro_name));
  endtask

  // RESET EDGE
  // Started as rst_n rises, clear of a clk_link edge. Two frame-start packets of one channel follow back to back,
  // the first with its header on the given rising edge of clk_link after the rise. A header on the second edge
  // falls in the link reset, so that packet is dropped and the next one is the channel's first, which is no slip.
  // A header on the third edge is kept, so the second packet slips.
  task automatic send_reset_edge_packets(int header_edge, logic [3:0] channel);
    @(posedge clk_link);
    repeat (header_edge - 2) link_cycle(1'b0, 1'b0, 8'h00);
    repeat (2) begin
      link_cycle(1'b1, 1'b1, {4'h1, channel});
      for (int k = 0; k < 4; k++)
        link_cycle(1'b1, 1'b0, 8'h5A + 8'(k));
    end
    link_release();
    repeat (200) @(posedge clk_link);
  endtask

  // TEST MODE
  // The SPI slave runs on clk_core and rst_n is its only clear, so each transfer starts with the first clk_core
  // edge after rst_n rises and there is one transfer for each reset. spi_cs_n stays high throughout, because
  // test_mode blocks its clear.
  task automatic test_mode_read(logic [6:0] address, logic [15:0] expected);
    logic [31:0] command;
    logic [31:0] word;
    command = {1'b1, address, 24'h000000};
    word = '0;
    @(negedge clk_core);
    rst_n = 1'b0;
    repeat (2) @(negedge clk_core);
    spi_mosi = command[31];
    #1;
    rst_n = 1'b1;
    for (int k = 0; k < 40; k++) begin
      if (k < 32)
        word = {word[30:0], spi_miso};
      else if (spi_miso !== 1'b0)
        fail($sformatf("test_mode: spi_miso %b after the data of a read of %h", spi_miso, address));
      @(posedge clk_core);
      @(negedge clk_core);
      #1;
      spi_mosi = (k < 31) ? command[30 - k] : 1'b0;
    end
    if (verbose)
      $display("test_mode read %0.1f ns: register %h = %h", $realtime, address, word[15:0]);
    if (word !== {16'h0000, expected})
      fail($sformatf("test_mode: read of %h on clk_core edges returned %h, expected %h", address, word,
                     {16'h0000, expected}));
  endtask

  // Entered after traffic, so the transmit FIFO has moved its pointers. A reset while both clocks stand must
  // still clear every flop of the link side, which then has nothing to send.
  task automatic run_test_mode(logic [15:0] capability);
    logic [15:0] longest;
    logic [15:0] latest;

    // a write clears MAX_UPDATE_CYCLES alone
    reg_read(ADDR_MAX_UPDATE, longest);
    reg_read(ADDR_LAST_UPDATE, latest);
    if (latest == 16'h0000 || longest < latest)
      fail($sformatf("after the block: MAX_UPDATE_CYCLES %0d, LAST_UPDATE_CYCLES %0d", longest, latest));
    reg_write(ADDR_MAX_UPDATE, 16'h5A5A);
    reg_expect(ADDR_MAX_UPDATE, 16'h0000, 16'hFFFF, "MAX_UPDATE_CYCLES after a write");
    reg_expect(ADDR_LAST_UPDATE, latest, 16'hFFFF, "LAST_UPDATE_CYCLES after a write to MAX_UPDATE_CYCLES");

    // reset with both clocks stopped
    core_stopped = 1'b1;
    link_stopped = 1'b1;
    #(2.0 * LINK_PERIOD);
    set_test_mode(1'b1);
    scan_en = 1'b0;
    spi_cs_n = 1'b1;
    #5;
    rst_n = 1'b0;
    #20;
    rst_n = 1'b1;
    #5;
    core_stopped = 1'b0;
    link_stopped = 1'b0;
    for (int k = 0; k < 400; k++) begin
      @(posedge clk_core);
      if (sd_valid !== 1'b0) begin
        fail("test_mode: sd_valid high after a reset with no traffic");
        break;
      end
    end

    // register reads on clk_core edges
    test_mode_read(ADDR_ID, 16'h5048);
    test_mode_read(ADDR_CAPABILITY, capability);
    test_mode_read(ADDR_FF_TABLE + 7'd3, 16'(65536 - 2048 * 4));

    // bist_start is ignored, so bist_done stays low for longer than a pass
    pulse_bist_start();
    for (int k = 0; k < BIST_LIMIT + 1000; k++) begin
      @(posedge clk_core);
      if (bist_done !== 1'b0 || sd_valid !== 1'b0) begin
        fail($sformatf("test_mode: bist_done %b sd_valid %b after a bist_start", bist_done, sd_valid));
        break;
      end
    end

    // back to functional operation through a chip reset
    @(posedge clk_link);
    #7;
    rst_n = 1'b0;
    set_test_mode(1'b0);
    repeat (10) @(posedge clk_link);
    #13;
    rst_n = 1'b1;
    spi_free_time = $realtime + 200.0;
    send_reset_edge_packets(2, 4'd3);
    reg_expect(ADDR_ID, 16'h5048, 16'hFFFF, "after test_mode");
    reg_expect(ADDR_BIST_RESULT, 16'h0000, 16'hFFFF, "after test_mode");
    reg_expect(ADDR_STATUS, 16'h0000, 16'hFFFF, "after test_mode and a packet on the second link edge");
    reg_expect(ADDR_FRAME_SLIP, 16'h0000, 16'hFFFF, "after a packet on the second link edge");

    // first packet kept on the third link edge
    chip_reset(20);
    send_reset_edge_packets(3, 4'd3);
    reg_expect(ADDR_FRAME_SLIP, 16'h0008, 16'hFFFF, "after a packet on the third link edge");
    reg_expect(ADDR_STATUS, 16'h0010, 16'hFFFF, "after a packet on the third link edge");
  endtask

  // MAIN
  initial begin
    logic [15:0] id;
    logic [15:0] capability;
    real         length;

    // Power-up: both clears fall and rise once, so that asynchronous resets see an edge.
    #2;
    rst_n = 1'b0;
    spi_cs_n = 1'b1;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("max_errors=%d", max_errors));
    case_path = "tests/cases";
    void'($value$plusargs("cases=%s", case_path));
    case_path = {case_path, "/", test_name, "/"};
    if (test_name == "bist" || test_name == "bist_fault")
      watchdog_ns = 1.0e6;
    else begin
      length = script_link_cycles({case_path, "stimulus.txt"});
      if (length == 0.0) begin
        fail($sformatf("no stimulus for test=%s", test_name));
        finish_run();
      end
      watchdog_ns = length * LINK_PERIOD * 1.05 + 1.0e5;
      if (test_name == "test_mode")
        watchdog_ns += (BIST_LIMIT + 2000) * core_period + 1.0e5;
      load_expected({case_path, "expected.txt"});
    end

    repeat (10) @(posedge clk_link);
    #13;
    rst_n = 1'b1;
    spi_free_time = $realtime + 200.0;
    monitor_on = 1'b1;

    reg_read(ADDR_ID, id);
    reg_read(ADDR_CAPABILITY, capability);
    if (id !== 16'h5048)
      fail($sformatf("ID reads %h", id));
    if (!(capability inside {16'h002C, 16'h003C, 16'h0016}))
      fail($sformatf("CAPABILITY reads %h", capability));
    channels = int'(capability[3:0]);
    set_figure("channels", real'(channels));
    @(posedge clk_link);

    if (test_name == "bist")
      run_bist(capability);
    else if (test_name == "bist_fault")
      run_bist_fault();
    else begin
      run_script({case_path, "stimulus.txt"});
      repeat (100) @(posedge clk_link);
      check_outputs_complete();
      if (test_name == "test_mode")
        run_test_mode(capability);
      if (test_name == "workload" && !figure_value.exists("update_cycles")) begin
        logic [15:0] longest;
        reg_read(ADDR_MAX_UPDATE, longest);
        set_figure("update_cycles", real'(longest));
      end
    end
    finish_run();
  end

endmodule
