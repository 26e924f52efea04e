// Channel scheduler: frame positions, ring writes, and the filter and update jobs of the twelve channels.
module scheduler (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              rx_empty,
  input  logic [37:0]       rx_data,
  output logic              rx_rd,
  output logic              ringw0_req,
  output logic              ringw0_we,
  output logic [8:0]        ringw0_addr,
  output logic [63:0]       ringw0_wdata,
  output logic [63:0]       ringw0_wmask,
  input  logic              ringw0_gnt,
  output logic              ringw1_req,
  output logic              ringw1_we,
  output logic [8:0]        ringw1_addr,
  output logic [63:0]       ringw1_wdata,
  output logic [63:0]       ringw1_wmask,
  input  logic              ringw1_gnt,
  output logic              ringw2_req,
  output logic              ringw2_we,
  output logic [8:0]        ringw2_addr,
  output logic [63:0]       ringw2_wdata,
  output logic [63:0]       ringw2_wmask,
  input  logic              ringw2_gnt,
  input  logic [11:0][2:0]  mod,
  output logic              job_valid,
  input  logic              job_ready,
  output logic [3:0]        job_ch,
  output logic [6:0]        job_slot,
  output logic [4:0]        job_sym,
  output logic [2:0]        job_row,
  output logic [2:0]        job_mod,
  output logic              job_deliver,
  output logic              job_block_start,
  output logic              job_abandon,
  input  logic              filt_done,
  input  logic [3:0]        filt_ch,
  output logic              upd_start,
  output logic [3:0]        upd_ch,
  output logic              upd_first,
  output logic              upd_skip,
  output logic [6:0]        upd_probe_slot,
  input  logic              upd_done,
  input  logic              design_fail,
  output logic [11:0]       ring_ovf_set,
  output logic [11:0]       frame_slip_set,
  output logic              upd_cycles_valid,
  output logic [15:0]       upd_cycles
);

  // CONSTANTS
  localparam logic [1:0] KIND_CONTINUE = 2'd0;   // row of the frame before plus one
  localparam logic [1:0] KIND_BLOCK = 2'd1;      // row 0 of a new block
  localparam logic [1:0] KIND_NONE = 2'd2;       // no block
  localparam logic [2:0] ROW_NONE = 3'd7;        // row of a frame in no block
  localparam logic [1:0] UPDATE_NONE = 2'd0;
  localparam logic [1:0] UPDATE_QUEUED = 2'd1;
  localparam logic [1:0] UPDATE_RUNNING = 2'd2;
  localparam logic [1:0] UPDATE_DONE = 2'd3;

  typedef enum logic [2:0] {
    EV_NONE,
    EV_SAMPLE,
    EV_FILTER_DONE,
    EV_UPDATE_START,
    EV_UPDATE_DONE,
    EV_DISPATCH
  } event_t;

  // The frames of a channel form a queue: the head, whose jobs run, then up
  // to two complete frames, then the frame being received. Two complete
  // frames in a row are 48 symbols apart, so the second keeps no start slot,
  // and the received frame's start is count less the symbols received. A
  // head that is dropped leaves at once, and a job of it that still runs is
  // remembered as stale.
  typedef struct packed {
    logic       ready;           // a filter job can be dispatched
    logic       aligned;
    logic [6:0] position;        // next sample of the received frame, 96 once it is complete
    logic [6:0] count;           // ring slot of the next symbol
    logic [2:0] rx_row;
    logic [2:0] rx_mod;
    logic [1:0] behind;          // frames after the head
    logic [6:0] start0;
    logic [1:0] kind0;
    logic [2:0] mod0;
    logic [1:0] kind1;
    logic [2:0] mod1;
    logic       head_valid;
    logic [6:0] head_start;
    logic [2:0] head_row;
    logic [2:0] head_mod;
    logic [5:0] head_m;          // next data symbol to filter
    logic       head_skip;
    logic [1:0] head_update;
    logic       head_running;
    logic       head_overflow;   // backlog of the waiting head passed 112 once
    logic       stale;
    logic       trained;
    logic       estimated;       // an update has run since reset
    logic       delivering;
    logic       block_open;
  } channel_t;

  // CHANNEL STATE
  channel_t [11:0] chan;
  channel_t    cur;
  channel_t    nxt;

  // EVENT PROCESSOR
  event_t      ev;
  logic [3:0]  ev_ch;
  event_t      pick;
  logic [3:0]  pick_ch;
  logic [11:0] done_pending;
  logic        update_done_pending;
  logic        fail_seen;
  logic        update_busy;
  logic [3:0]  update_ch;

  // SAMPLE PATH
  logic        sample_frame;
  logic        sample_block;
  logic        sample_start;
  logic        sample_slip;
  logic        sample_keep;
  logic [6:0]  sample_position;
  logic [1:0]  new_kind;
  logic [1:0]  rx_kind;         // kind of the received frame, from its row
  logic        rx_full;
  logic [6:0]  backlog;
  logic        backlog_check;
  logic        overflow;
  logic        drop;
  logic        pop;
  logic        queue_update;

  // RING WRITE
  logic        ringw_valid;
  logic [3:0]  ringw_ch;
  logic [8:0]  ringw_addr;
  logic [31:0] ringw_value;
  logic        ringw_high;
  logic        ringw_gnt;
  logic        ringw_clk;

  // UPDATE QUEUE
  logic [11:0][3:0] queue;
  logic [3:0]  queue_count;
  logic [3:0]  queue_read;
  logic [3:0]  queue_write;
  logic [3:0]  queue_head;
  logic        queue_pop;
  logic        queue_push;
  logic        push_valid;
  logic [3:0]  push_ch;

  // FILTER DISPATCH
  logic [11:0] ready;
  logic [3:0]  rr_last;
  logic [11:0] rr_after;        // ready channels after the last one served
  logic [3:0]  rr_pick;
  logic        rr_found;

  // UPDATE TIMER
  logic [15:0] timer;

  // FILTER READINESS
  // A job for symbol m needs both samples of symbol m + 14 in the ring. The
  // flag is kept with the channel, and a channel with a ring write still
  // waiting is held back so that no job reads a slot before its sample has
  // landed.
  always_comb begin
    for (int c = 0; c < 12; c++) begin
      ready[c] = chan[c].ready && !(ringw_valid && ringw_ch == 4'(c));
    end
  end

  // Round robin: the lowest ready channel after the last one served, else the lowest ready one
  always_comb begin
    for (int c = 0; c < 12; c++) begin
      rr_after[c] = ready[c] && (4'(c) > rr_last);
    end
    rr_found = (ready != 12'd0);
    rr_pick = 4'd0;
    for (int c = 11; c >= 0; c--) begin
      if (ready[c]) begin
        rr_pick = 4'(c);
      end
    end
    if (rr_after != 12'd0) begin
      for (int c = 11; c >= 0; c--) begin
        if (rr_after[c]) begin
          rr_pick = 4'(c);
        end
      end
    end
  end

  // EVENT CHOICE
  // One event at a time updates one channel. A choice is registered and
  // carried out in the next cycle, so every event takes two cycles.
  always_comb begin
    pick = EV_NONE;
    pick_ch = 4'd0;
    for (int c = 11; c >= 0; c--) begin
      if (done_pending[c]) begin
        pick_ch = 4'(c);
      end
    end
    if (update_done_pending) begin
      pick = EV_UPDATE_DONE;
      pick_ch = update_ch;
    end else if (done_pending != 12'd0) begin
      pick = EV_FILTER_DONE;
    end else if (!update_busy && queue_count != 4'd0 && !(ringw_valid && ringw_ch == queue_head)) begin
      pick = EV_UPDATE_START;
      pick_ch = queue_head;
    end else if (!job_valid && rr_found) begin
      pick = EV_DISPATCH;
      pick_ch = rr_pick;
    end else if (!rx_empty && !ringw_valid) begin
      pick = EV_SAMPLE;
      pick_ch = rx_data[37:34];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev <= EV_NONE;
      ev_ch <= 4'd0;
    end else if (ev != EV_NONE) begin
      ev <= EV_NONE;
    end else begin
      ev <= pick;
      ev_ch <= pick_ch;
    end
  end

  // CHANNEL UPDATE
  // The chosen channel's record is taken in the choice cycle, in which no
  // record changes, so the event cycle starts from a register and not from
  // the twelve-way record multiplexer.
  always_ff @(posedge clk) begin
    if (ev == EV_NONE) begin
      cur <= chan[pick_ch];
    end
  end

  record_held_at_event: assert property (
    @(posedge clk) disable iff (!rst_n)
    (ev != EV_NONE) |-> (cur == chan[ev_ch])
  );

  assign sample_frame = rx_data[33];
  assign sample_block = rx_data[32];
  // While an overflow protects the probe of an unfinished update, every sample is ignored, frame
  // starts too, because the next write would land in the probe's first slot.
  assign sample_keep = (ev_ch < 4'd12) && !(cur.head_valid && cur.head_overflow) && (cur.aligned || sample_frame);
  assign rx_full = (cur.position == 7'd96);
  assign rx_kind = (cur.rx_row == ROW_NONE) ? KIND_NONE : (cur.rx_row == 3'd0) ? KIND_BLOCK : KIND_CONTINUE;
  assign sample_slip = cur.aligned && sample_frame && !rx_full;
  assign sample_start = sample_frame || rx_full;
  assign sample_position = sample_start ? 7'd0 : cur.position;

  always_comb begin
    if (sample_frame && sample_block) begin
      new_kind = KIND_BLOCK;
    end else if (sample_slip || cur.rx_row == ROW_NONE) begin
      new_kind = KIND_NONE;
    end else if (cur.rx_row == 3'd6) begin
      new_kind = KIND_BLOCK;
    end else begin
      new_kind = KIND_CONTINUE;
    end
  end

  always_comb begin
    nxt = cur;
    overflow = 1'b0;
    drop = 1'b0;
    backlog = 7'd0;
    backlog_check = 1'b0;
    pop = 1'b0;
    queue_update = 1'b0;
    case (ev)
      EV_SAMPLE: begin
        if (sample_keep) begin
          if (sample_start) begin
            // Retire the received frame; a slip drops it when it is the head
            if (sample_slip && cur.head_valid && cur.behind == 2'd0) begin
              drop = 1'b1;
            end else if (cur.aligned && cur.head_valid && cur.behind == 2'd1 && !sample_slip) begin
              nxt.start0 = cur.count - 7'd48;
              nxt.kind0 = rx_kind;
              nxt.mod0 = cur.rx_mod;
            end else if (cur.aligned && cur.head_valid && cur.behind == 2'd2 && !sample_slip) begin
              nxt.kind1 = rx_kind;
              nxt.mod1 = cur.rx_mod;
            end
            if (cur.head_valid && !(sample_slip && cur.behind != 2'd0)) begin
              nxt.behind = cur.behind + 2'd1;
            end

            // Start the new frame
            nxt.aligned = 1'b1;
            case (new_kind)
              KIND_BLOCK: begin
                nxt.rx_row = 3'd0;
                nxt.rx_mod = mod[ev_ch];
              end
              KIND_CONTINUE: begin
                nxt.rx_row = cur.rx_row + 3'd1;
              end
              default: begin
                nxt.rx_row = ROW_NONE;
              end
            endcase
            if (!cur.head_valid) begin
              nxt.head_valid = 1'b1;
              nxt.head_start = cur.count;
              nxt.head_row = nxt.rx_row;
              nxt.head_mod = nxt.rx_mod;
              nxt.head_m = 6'd0;
              nxt.head_skip = !cur.trained;
              nxt.head_update = UPDATE_NONE;
              nxt.head_running = 1'b0;
              nxt.head_overflow = 1'b0;
              if (nxt.rx_row == 3'd0) begin
                nxt.delivering = cur.trained;
              end
            end
          end

          // Write the sample
          nxt.position = sample_position + 7'd1;
          if (sample_position[0]) begin
            nxt.count = cur.count + 7'd1;
          end

          // Backlog after a complete symbol
          if (sample_position[0] && nxt.head_valid && !drop) begin
            if (!nxt.head_skip && !nxt.head_m[5]) begin
              backlog = nxt.count - nxt.head_start - {1'b0, nxt.head_m};
              backlog_check = 1'b1;
            end else if (nxt.behind != 2'd0 || nxt.position == 7'd96) begin
              backlog = nxt.count - nxt.head_start - 7'd48;
              backlog_check = 1'b1;
            end
          end
          // A head whose update is still pending is kept and marked, and the
          // channel then ignores its samples until that update is done.
          overflow = backlog_check && (backlog >= 7'd112);
          if (overflow) begin
            if (nxt.head_update == UPDATE_NONE) begin
              drop = 1'b1;
            end else begin
              nxt.head_overflow = 1'b1;
            end
            nxt.behind = 2'd0;
            nxt.aligned = 1'b0;
            nxt.rx_row = ROW_NONE;
          end
        end
      end
      EV_FILTER_DONE: begin
        if (cur.stale) begin
          nxt.stale = 1'b0;
        end else begin
          nxt.head_running = 1'b0;
          nxt.head_m = cur.head_m + 6'd1;
        end
      end
      EV_DISPATCH: begin
        nxt.head_running = 1'b1;
        if (cur.head_row == 3'd0 && cur.head_m == 6'd0 && cur.delivering) begin
          nxt.block_open = 1'b1;
        end else if (cur.head_row == 3'd6 && cur.head_m == 6'd31) begin
          nxt.block_open = 1'b0;
        end
      end
      EV_UPDATE_START: begin
        nxt.head_update = UPDATE_RUNNING;
        nxt.estimated = 1'b1;
      end
      EV_UPDATE_DONE: begin
        nxt.head_update = UPDATE_DONE;
        if (!(fail_seen || design_fail)) begin
          nxt.trained = 1'b1;
        end
      end
      default: begin
      end
    endcase

    // SEQUENCE
    // Drop a finished or dropped head and move the next frame up.
    pop = nxt.head_valid && (drop || nxt.head_update == UPDATE_DONE);
    if (pop) begin
      if (drop && nxt.head_running) begin
        nxt.stale = 1'b1;
      end
      if (nxt.behind == 2'd0) begin
        nxt.head_valid = 1'b0;
      end else begin
        if (nxt.behind == 2'd1) begin
          nxt.head_start = nxt.count - {1'b0, nxt.position[6:1]};
          nxt.head_row = nxt.rx_row;
          nxt.head_mod = nxt.rx_mod;
        end else begin
          nxt.head_start = nxt.start0;
          nxt.start0 = nxt.start0 + 7'd48;
          nxt.head_row = (nxt.kind0 == KIND_CONTINUE) ? nxt.head_row + 3'd1 : (nxt.kind0 == KIND_BLOCK) ? 3'd0 : ROW_NONE;
          nxt.head_mod = nxt.mod0;
          nxt.kind0 = nxt.kind1;
          nxt.mod0 = nxt.mod1;
        end
        nxt.behind = nxt.behind - 2'd1;
        nxt.head_m = 6'd0;
        nxt.head_skip = !nxt.trained;
        nxt.head_update = UPDATE_NONE;
        nxt.head_running = 1'b0;
        nxt.head_overflow = 1'b0;
        if (nxt.head_row == 3'd0) begin
          nxt.delivering = nxt.trained;
        end
      end
    end

    // Queue the update once the head's filter jobs are done and its probe is in
    queue_update = (ev_ch < 4'd12) && nxt.head_valid && nxt.head_update == UPDATE_NONE
                   && (nxt.head_skip || nxt.head_m[5]) && (nxt.behind != 2'd0 || nxt.position == 7'd96);
    if (queue_update) begin
      nxt.head_update = UPDATE_QUEUED;
    end
    nxt.ready = nxt.head_valid && !nxt.stale && !nxt.head_skip && !nxt.head_running
                && nxt.head_update == UPDATE_NONE && !nxt.head_m[5]
                && (nxt.behind != 2'd0 || nxt.position >= {nxt.head_m, 1'b0} + 7'd30);
  end

  // Each channel's record sits behind its own clock gate, opened by an event
  // of that channel. The gate is also open in reset, because a reset that is
  // low from power-up has no falling edge in simulation, and the record must
  // still take its reset value (rx_row and rx_mod are not zero).
  for (genvar c = 0; c < 12; c++) begin : g_channel
    logic     channel_clk;
    channel_t record;

    clock_gate u_channel_gate (
      .clk(clk),
      .enable((ev != EV_NONE && ev_ch == 4'(c)) || !rst_n),
      .test_enable(scan_en),
      .gclk(channel_clk)
    );

    always_ff @(posedge channel_clk or negedge rst_n) begin
      if (!rst_n) begin
        record <= '0;
        record.rx_row <= ROW_NONE;
        record.rx_mod <= 3'd1;
      end else begin
        record <= nxt;
      end
    end

    assign chan[c] = record;
  end

  // PENDING EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_pending <= 12'd0;
      update_done_pending <= 1'b0;
      fail_seen <= 1'b0;
      update_busy <= 1'b0;
      update_ch <= 4'd0;
    end else begin
      for (int c = 0; c < 12; c++) begin
        if (filt_done && filt_ch == 4'(c)) begin
          done_pending[c] <= 1'b1;
        end else if (ev == EV_FILTER_DONE && ev_ch == 4'(c)) begin
          done_pending[c] <= 1'b0;
        end
      end
      if (upd_done) begin
        update_done_pending <= 1'b1;
      end else if (ev == EV_UPDATE_DONE) begin
        update_done_pending <= 1'b0;
      end
      if (ev == EV_UPDATE_START) begin
        fail_seen <= 1'b0;
      end else if (design_fail) begin
        fail_seen <= 1'b1;
      end
      if (ev == EV_UPDATE_START) begin
        update_busy <= 1'b1;
        update_ch <= ev_ch;
      end else if (ev == EV_UPDATE_DONE) begin
        update_busy <= 1'b0;
      end
    end
  end

  // UPDATE QUEUE
  // Channel numbers, oldest first, in a ring of gated entries. A channel has
  // at most one update queued.
  assign queue_pop = (ev == EV_UPDATE_START);
  assign queue_push = queue_update && ev != EV_NONE;
  assign queue_head = queue[queue_read];

  // A push is registered before it reaches the queue, because the channel
  // record's update is too deep to also drive the entry gates in one cycle.
  // It lands in the idle cycle after its event, so it never meets a pop, and
  // an update start can come one event later than it would otherwise.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_valid <= 1'b0;
    end else begin
      push_valid <= queue_push;
    end
  end

  always_ff @(posedge clk) begin
    push_ch <= ev_ch;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 4'd0;
      queue_read <= 4'd0;
      queue_write <= 4'd0;
    end else begin
      queue_count <= queue_count + {3'd0, push_valid} - {3'd0, queue_pop};
      if (queue_pop) begin
        queue_read <= (queue_read == 4'd11) ? 4'd0 : queue_read + 4'd1;
      end
      if (push_valid) begin
        queue_write <= (queue_write == 4'd11) ? 4'd0 : queue_write + 4'd1;
      end
    end
  end

  push_in_idle_cycle: assert property (
    @(posedge clk) disable iff (!rst_n)
    push_valid |-> (ev == EV_NONE)
  );

  pop_from_filled_queue: assert property (
    @(posedge clk) disable iff (!rst_n)
    queue_pop |-> (queue_count != 4'd0)
  );

  for (genvar k = 0; k < 12; k++) begin : g_queue
    logic       entry_clk;
    logic [3:0] entry;

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(push_valid && queue_write == 4'(k)),
      .test_enable(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= push_ch;
    end

    assign queue[k] = entry;
  end

  // UPDATE START AND TIMER
  // The timer stops at upd_done, so it holds the update's cycles when
  // upd_cycles_valid is high, and until the next update starts.
  assign upd_cycles = timer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upd_start <= 1'b0;
      upd_ch <= 4'd0;
      upd_first <= 1'b0;
      upd_skip <= 1'b0;
      upd_probe_slot <= 7'd0;
      timer <= 16'd0;
      upd_cycles_valid <= 1'b0;
    end else begin
      upd_start <= (ev == EV_UPDATE_START);
      if (ev == EV_UPDATE_START) begin
        upd_ch <= ev_ch;
        upd_first <= !cur.estimated;
        upd_skip <= cur.head_skip;
        upd_probe_slot <= cur.head_start + 7'd32;
      end
      if (upd_start) begin
        timer <= 16'd1;
      end else if (update_busy && !upd_done && !update_done_pending && timer != 16'hFFFF) begin
        timer <= timer + 16'd1;
      end
      upd_cycles_valid <= upd_done;
    end
  end

  // FILTER JOB
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
      job_ch <= 4'd0;
      job_slot <= 7'd0;
      job_sym <= 5'd0;
      job_row <= 3'd0;
      job_mod <= 3'd0;
      job_deliver <= 1'b0;
      job_block_start <= 1'b0;
      job_abandon <= 1'b0;
      rr_last <= 4'd11;
    end else if (ev == EV_DISPATCH) begin
      job_valid <= 1'b1;
      job_ch <= ev_ch;
      job_slot <= cur.head_start + {2'd0, cur.head_m[4:0]};
      job_sym <= cur.head_m[4:0];
      job_row <= cur.head_row;
      job_mod <= cur.head_mod;
      job_deliver <= (cur.head_row != ROW_NONE) && cur.delivering;
      job_block_start <= (cur.head_row == 3'd0) && (cur.head_m == 6'd0);
      job_abandon <= (cur.head_row == 3'd0) && (cur.head_m == 6'd0) && cur.block_open;
      rr_last <= ev_ch;
    end else if (job_ready) begin
      job_valid <= 1'b0;
    end
  end

  // RING WRITE
  // A sample word is {I, Q}; the ring keeps the real part in the lower half.
  assign ringw_gnt = (ringw_ch[3:2] == 2'd0) ? ringw0_gnt : (ringw_ch[3:2] == 2'd1) ? ringw1_gnt : ringw2_gnt;
  assign rx_rd = (ev == EV_SAMPLE);

  clock_gate u_ringw_gate (
    .clk(clk),
    .enable(ev == EV_SAMPLE && sample_keep),
    .test_enable(scan_en),
    .gclk(ringw_clk)
  );

  always_ff @(posedge ringw_clk) begin
    ringw_value <= {rx_data[15:0], rx_data[31:16]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ringw_valid <= 1'b0;
      ringw_ch <= 4'd0;
      ringw_addr <= 9'd0;
      ringw_high <= 1'b0;
    end else if (ev == EV_SAMPLE && sample_keep) begin
      ringw_valid <= 1'b1;
      ringw_ch <= ev_ch;
      ringw_addr <= {ev_ch[1:0], cur.count};
      ringw_high <= sample_position[0];
    end else if (ringw_gnt) begin
      ringw_valid <= 1'b0;
    end
  end

  assign ringw0_req = ringw_valid && ringw_ch[3:2] == 2'd0;
  assign ringw1_req = ringw_valid && ringw_ch[3:2] == 2'd1;
  assign ringw2_req = ringw_valid && ringw_ch[3:2] == 2'd2;
  assign ringw0_we = 1'b1;
  assign ringw1_we = 1'b1;
  assign ringw2_we = 1'b1;
  assign ringw0_addr = ringw_addr;
  assign ringw1_addr = ringw_addr;
  assign ringw2_addr = ringw_addr;
  assign ringw0_wdata = {ringw_value, ringw_value};
  assign ringw1_wdata = ringw0_wdata;
  assign ringw2_wdata = ringw0_wdata;
  assign ringw0_wmask = {{32{ringw_high}}, {32{!ringw_high}}};
  assign ringw1_wmask = ringw0_wmask;
  assign ringw2_wmask = ringw0_wmask;

  // STATUS PULSES
  logic       overflow_pulse;
  logic       slip_pulse;
  logic [3:0] pulse_ch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_pulse <= 1'b0;
      slip_pulse <= 1'b0;
      pulse_ch <= 4'd0;
    end else begin
      overflow_pulse <= ev == EV_SAMPLE && sample_keep && overflow;
      slip_pulse <= ev == EV_SAMPLE && sample_keep && sample_slip;
      pulse_ch <= ev_ch;
    end
  end

  always_comb begin
    for (int c = 0; c < 12; c++) begin
      ring_ovf_set[c] = overflow_pulse && pulse_ch == 4'(c);
      frame_slip_set[c] = slip_pulse && pulse_ch == 4'(c);
    end
  end

endmodule
