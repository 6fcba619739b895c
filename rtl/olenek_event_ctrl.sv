// Event control. It registers the hit control pins, follows the frames of the
// hit stream, numbers the accepted events and runs the fixed schedule of each
// one (deadline flush, scan, refresh credit and trigger word), all from a
// cycle count that starts when the event's hit_eoe is in the input register.
// Every hit_eoe taken while the block is ready enters a 63-stage delay line,
// so each one gets exactly one trigger word 64 cycles later.
module olenek_event_ctrl (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // hit control pins
  input  logic [9:0]      hit_valid,
  input  logic [11:0]     hit_bx,
  input  logic            hit_eoe,
  input  logic            bist_en,

  // configuration
  input  logic            config_valid,
  input  logic [41:0]     event_config,

  // state for the APB side and the counters
  output logic            core_up,
  output logic            core_ready,
  output logic            count_ignored,

  // word control, combinational from the input register
  output logic            word_take,
  output logic            word_first,
  output logic            word_last,
  output logic            word_f,

  // schedule, one bit of flush_valid per frame id
  output logic [1:0]      flush_valid,
  output logic [14:0]     number_f0,
  output logic [14:0]     number_f1,
  output logic [14:0]     cur_number,
  output logic [3:0]      scan_slot,
  output logic [10:0]     scan_tag,
  output logic            refresh_credit,
  output logic            init_valid,
  output logic [7:0]      init_addr,

  // Schedule of the next cycle, which every bank registers into a copy of
  // its own. flush_valid_next and flush_drop_next have one bit per frame id.
  output logic [1:0]      flush_valid_next,
  output logic [1:0]      flush_drop_next,
  output logic            prio_f_next,
  output logic            scan_valid_next,
  output logic [3:0]      scan_word_next,
  output logic            bank_hold_next,

  // flag reports with their frame ids
  input  logic [9:0]      trunc,
  input  logic [9:0]      trunc_f,
  input  logic [9:0]      qdrop,
  input  logic [9:0]      qdrop_f,
  input  logic [15:0][1:0] bank_drop,

  // configuration of the scanning event
  output logic [1:0]      scan_thresh,
  output logic [9:0]      cut_sum_min,
  output logic [9:0]      cut_sum_max,
  output logic [9:0]      cut_diff_min,
  output logic [9:0]      cut_diff_max,

  // results of the scanning event
  input  logic [1:0]      road_done,
  input  logic [1:0]      road_overflow,
  input  logic            pair_done,
  input  logic [47:0]     pair_fields,

  // trigger word
  output logic [63:0]     trig_word,
  output logic            trig_valid,

  // counter increments
  output logic            count_trigger,
  output logic            count_error,
  output logic            count_truncated,
  output logic            count_dropped,
  output logic            count_overflow
);

  localparam int LINE_STAGES = 63;

  // Schedule cycles of an accepted event, counted from its hit_eoe
  localparam logic [5:0] CYCLE_DEADLINE = 6'd28;
  localparam logic [5:0] CYCLE_SCAN = 6'd30;
  localparam logic [5:0] CYCLE_SCAN_LAST = 6'd45;
  localparam logic [5:0] CYCLE_FLAGS = 6'd32;
  localparam logic [5:0] CYCLE_TRIGGER = 6'd63;

  // The banks wait this long after their initialization before they refresh,
  // so that no refresh read meets the last initialization writes.
  localparam logic [2:0] HOLD_AFTER_INIT = 3'd3;

  typedef enum logic [1:0] {
    KIND_NONE,
    KIND_EMPTY,
    KIND_ERROR,
    KIND_ACCEPTED
  } kind_t;

  // Input register
  logic [9:0]  in_valid;
  logic [11:0] in_bx;
  logic        in_eoe;
  logic        in_bist;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= '0;
      in_bx <= '0;
      in_eoe <= 1'b0;
      in_bist <= 1'b0;
    end else begin
      in_valid <= hit_valid;
      in_bx <= hit_bx;
      in_eoe <= hit_eoe;
      in_bist <= bist_en;
    end
  end

  // Accepted events, one record per frame id
  logic [1:0]      record_valid;
  logic [1:0][5:0] record_cycle;
  logic [1:0]      record_trunc;
  logic [1:0]      record_drop;

  // Bank initialization, after reset and again when bist_en falls
  logic       init_pending;
  logic [2:0] hold_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_valid <= 1'b1;
      init_addr <= '0;
      init_pending <= 1'b0;
      hold_count <= '0;
      core_up <= 1'b0;
    end else begin
      if (in_bist) begin
        init_valid <= 1'b0;
        init_addr <= '0;
        init_pending <= 1'b1;
      end else if (init_pending) begin
        init_valid <= 1'b1;
        init_pending <= 1'b0;
      end else if (init_valid) begin
        init_addr <= init_addr + 8'd1;
        if (init_addr == 8'hFF) begin
          init_valid <= 1'b0;
        end
      end

      if (init_valid) begin
        hold_count <= HOLD_AFTER_INIT;
      end else if (hold_count != '0) begin
        hold_count <= hold_count - 3'd1;
      end

      core_up <= !init_valid && (in_bist || !init_pending);
    end
  end

  // The hold takes bist_en from the pin, so that it rises together with in_bist.
  assign bank_hold_next = bist_en || in_bist || init_pending || init_valid || hold_count != '0;

  // Readiness
  logic ready;
  logic any_valid;

  assign ready = !init_valid && !init_pending && !in_bist && config_valid;
  assign any_valid = in_valid != '0;
  assign count_ignored = !ready && (any_valid || in_eoe);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= ready;
    end
  end

  // Frame state
  logic        frame_open;
  logic        frame_dead;
  logic [5:0]  frame_k;
  logic        frame_f;
  logic        f_next;
  logic [14:0] number;

  // Frame decisions of this cycle
  logic       live;
  logic       start;
  logic       frame_on;
  logic [5:0] k;
  logic       accept;
  logic       reject_short;
  logic       reject_long;
  logic       abandon;
  logic       reject;
  logic       reject_flush;
  logic       burn;
  logic       new_frame;
  logic       current_f;

  assign live = frame_open && !frame_dead;
  assign start = ready && !frame_open && any_valid;
  assign frame_on = start || (ready && live);
  assign k = live ? frame_k : 6'd0;
  assign accept = frame_on && in_eoe && k == 6'd31;
  assign reject_short = frame_on && in_eoe && k < 6'd31;
  assign reject_long = frame_on && k == 6'd32;
  assign reject = reject_short || reject_long;
  assign new_frame = start && !in_eoe;
  assign current_f = start ? f_next : frame_f;

  // An open frame that loses readiness is dropped without a trigger word.
  // Under bist_en the banks are initialized again before the next frame, so
  // only a frame dropped for another reason burns its number.
  assign abandon = !ready && live;
  assign reject_flush = (reject && k != 6'd0) || (abandon && !in_bist);
  assign burn = accept || (reject && k >= 6'd3) || (abandon && !in_bist && frame_k >= 6'd3);

  // Word control
  assign word_take = frame_on && k <= 6'd31 && (!in_eoe || k == 6'd31);
  assign word_first = new_frame;
  assign word_last = accept;
  assign word_f = current_f;

  // Frame state after this cycle
  logic       open_next;
  logic       dead_next;
  logic [5:0] k_next;
  logic       live_next;

  always_comb begin
    open_next = frame_open;
    dead_next = frame_dead;
    k_next = frame_k;
    if (!ready) begin
      open_next = 1'b0;
      dead_next = 1'b0;
    end else if (frame_open && frame_dead) begin
      if (in_eoe) begin
        open_next = 1'b0;
        dead_next = 1'b0;
      end
    end else if (frame_on) begin
      if (in_eoe) begin
        open_next = 1'b0;
        dead_next = 1'b0;
      end else if (k == 6'd32) begin
        dead_next = 1'b1;
      end else begin
        open_next = 1'b1;
        dead_next = 1'b0;
        k_next = k + 6'd1;
      end
    end
  end

  assign live_next = open_next && !dead_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      frame_dead <= 1'b0;
      frame_k <= '0;
      frame_f <= 1'b0;
      f_next <= 1'b0;
    end else begin
      frame_open <= open_next;
      frame_dead <= dead_next;
      frame_k <= k_next;

      // A rejected frame gives its id back, so the two frames that can have
      // entries in flight always differ in id.
      if (new_frame) begin
        frame_f <= f_next;
        f_next <= !f_next;
      end else if (reject_flush) begin
        f_next <= frame_f;
      end
    end
  end

  // Event numbers
  logic [1:0] number_load;

  assign number_load[0] = new_frame && !f_next;
  assign number_load[1] = new_frame && f_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      number <= '0;
      cur_number <= 15'h7FFF;
      number_f0 <= '0;
      number_f1 <= '0;
    end else begin
      if (burn) begin
        number <= number + 15'd1;
      end
      if (start) begin
        cur_number <= number;
      end
      if (number_load[0]) begin
        number_f0 <= number;
      end
      if (number_load[1]) begin
        number_f1 <= number;
      end
    end
  end

  // Configuration bound at frame start
  logic [1:0][41:0] bound_config;

  for (genvar id = 0; id < 2; id++) begin : g_bound
    logic        bound_clock;
    logic [41:0] bound;

    olenek_clock_gate u_bound_gate (
      .clk     (clk),
      .enable  (number_load[id]),
      .scan_en (scan_en),
      .gclk    (bound_clock)
    );

    always_ff @(posedge bound_clock or negedge rst_n) begin
      if (!rst_n) begin
        bound <= '0;
      end else begin
        bound <= event_config;
      end
    end

    assign bound_config[id] = bound;
  end

  // Flags of the frames in flight
  // A frame's flags are cleared at its start and copied to its record after
  // the deadline flush reports are in. A frame rejected in cycle r gives its
  // id back, and the banks report its last drops in r+1, the first cycle in
  // which a new frame can take that id, so the clear at the start must win.
  logic [1:0] trunc_report;
  logic [1:0] drop_report;
  logic [1:0] frame_trunc;
  logic [1:0] frame_drop;

  // The cluster finders' truncation reports cross the die and are registered on
  // arrival, so they reach the flags a cycle late. That is safe at both ends of a
  // frame. A frame's first report needs nine clusters, and its last one comes long
  // before the flags are copied to the record. A report of a rejected frame that
  // arrives in the cycle in which a new frame takes its id loses to the clear.
  logic [9:0] trunc_arrived;
  logic [9:0] trunc_arrived_f;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trunc_arrived <= '0;
      trunc_arrived_f <= '0;
    end else begin
      trunc_arrived <= trunc;
      trunc_arrived_f <= trunc_f;
    end
  end

  always_comb begin
    trunc_report = '0;
    drop_report = '0;
    for (int plane = 0; plane < 10; plane++) begin
      trunc_report[trunc_arrived_f[plane]] = trunc_report[trunc_arrived_f[plane]] || trunc_arrived[plane];
      drop_report[qdrop_f[plane]] = drop_report[qdrop_f[plane]] || qdrop[plane];
    end
    for (int bank = 0; bank < 16; bank++) begin
      drop_report = drop_report | bank_drop[bank];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_trunc <= '0;
      frame_drop <= '0;
    end else begin
      for (int id = 0; id < 2; id++) begin
        if (number_load[id]) begin
          frame_trunc[id] <= 1'b0;
          frame_drop[id] <= 1'b0;
        end else begin
          frame_trunc[id] <= frame_trunc[id] || trunc_report[id];
          frame_drop[id] <= frame_drop[id] || drop_report[id];
        end
      end
    end
  end

  // Record cycle counts, cancelled when bist_en rises
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= '0;
      record_cycle <= '0;
      record_trunc <= '0;
      record_drop <= '0;
    end else begin
      for (int id = 0; id < 2; id++) begin
        if (in_bist) begin
          record_valid[id] <= 1'b0;
        end else if (accept && frame_f == 1'(id)) begin
          record_valid[id] <= 1'b1;
          record_cycle[id] <= 6'd1;
        end else if (record_valid[id]) begin
          record_cycle[id] <= record_cycle[id] + 6'd1;
          if (record_cycle[id] == CYCLE_TRIGGER) begin
            record_valid[id] <= 1'b0;
          end
        end
        if (record_valid[id] && record_cycle[id] == CYCLE_FLAGS) begin
          record_trunc[id] <= frame_trunc[id] || trunc_report[id];
          record_drop[id] <= frame_drop[id] || drop_report[id];
        end
      end
    end
  end

  // Schedule steps of the next cycle
  logic [1:0] at_deadline;
  logic [1:0] at_scan_load;
  logic [1:0] in_scan;
  logic [1:0] at_credit;
  logic [1:0] at_trigger;
  logic [1:0] before_deadline;

  always_comb begin
    scan_word_next = '0;
    for (int id = 0; id < 2; id++) begin
      at_deadline[id] = record_valid[id] && record_cycle[id] == CYCLE_DEADLINE - 6'd1;
      at_scan_load[id] = record_valid[id] && record_cycle[id] == CYCLE_SCAN - 6'd1;
      in_scan[id] = record_valid[id] && record_cycle[id] >= CYCLE_SCAN - 6'd1 && record_cycle[id] <= CYCLE_SCAN_LAST - 6'd1;
      at_credit[id] = record_valid[id] && record_cycle[id] == CYCLE_SCAN_LAST - 6'd1;
      at_trigger[id] = record_valid[id] && record_cycle[id] == CYCLE_TRIGGER;
      before_deadline[id] = record_valid[id] && record_cycle[id] < CYCLE_DEADLINE - 6'd1;
      if (in_scan[id]) begin
        scan_word_next = scan_word_next | 4'(record_cycle[id] - (CYCLE_SCAN - 6'd1));
      end
    end
  end

  // Flush
  // A deadline flush of one id and a rejection flush of the other can fall
  // in the same cycle. Only the deadline flush counts what it removes. While
  // bist_en is high both ids are flushed in every cycle, which also catches
  // the entries that were still in a cluster finder pipeline when it rose.
  logic [1:0] reject_hit;

  assign reject_hit[0] = reject_flush && !frame_f;
  assign reject_hit[1] = reject_flush && frame_f;

  assign flush_valid_next = in_bist ? 2'b11 : at_deadline | reject_hit;
  assign flush_drop_next = in_bist ? 2'b00 : at_deadline;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_valid <= '0;
    end else begin
      flush_valid <= flush_valid_next;
    end
  end

  // Issue priority
  logic frame_f_next;
  logic f_next_next;

  assign frame_f_next = new_frame ? f_next : frame_f;
  assign f_next_next = new_frame ? !f_next : (reject_flush ? frame_f : f_next);

  always_comb begin
    if (accept) begin
      prio_f_next = frame_f;
    end else if (before_deadline != '0) begin
      prio_f_next = before_deadline[1];
    end else if (live_next) begin
      prio_f_next = frame_f_next;
    end else begin
      prio_f_next = f_next_next;
    end
  end

  // Scan
  logic scan_id;

  assign scan_valid_next = in_scan != '0 && !in_bist;
  assign scan_id = at_scan_load[1];

  // Slot, tag and configuration of the scanning event, held until the next scan
  logic scan_clock;

  olenek_clock_gate u_scan_gate (
    .clk     (clk),
    .enable  (at_scan_load != '0),
    .scan_en (scan_en),
    .gclk    (scan_clock)
  );

  always_ff @(posedge scan_clock or negedge rst_n) begin
    if (!rst_n) begin
      scan_slot <= '0;
      scan_tag <= '0;
      scan_thresh <= '0;
      cut_sum_min <= '0;
      cut_sum_max <= '0;
      cut_diff_min <= '0;
      cut_diff_max <= '0;
    end else begin
      scan_slot <= scan_id ? number_f1[3:0] : number_f0[3:0];
      scan_tag <= scan_id ? number_f1[14:4] : number_f0[14:4];
      {cut_diff_max, cut_diff_min, cut_sum_max, cut_sum_min, scan_thresh} <= bound_config[scan_id];
    end
  end

  // Refresh credit
  // A frame that burns its number at a rejection earns one credit in the
  // rejection cycle. That rejection is predicted a cycle ahead from the hit
  // pins and registered, and only readiness gates it in the rejection cycle.
  // It can meet the credit of cycle 45 of the accepted event, and then one of
  // the two goes out a cycle later, when no other credit can be due.
  logic burn_ahead;
  logic burn_due;
  logic credit_due;
  logic credit_carry;
  logic abandon_credit;
  logic reject_credit;
  logic credit_both;

  assign burn_ahead = live_next && ((hit_eoe && k_next >= 6'd3 && k_next < 6'd31) || k_next == 6'd32);
  assign reject_credit = (burn_due && ready) || abandon_credit;
  assign credit_both = credit_due && reject_credit;
  assign refresh_credit = credit_due || reject_credit || credit_carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burn_due <= 1'b0;
      credit_due <= 1'b0;
      credit_carry <= 1'b0;
      abandon_credit <= 1'b0;
    end else begin
      burn_due <= burn_ahead;
      credit_due <= at_credit != '0 && !in_bist;
      credit_carry <= credit_both;
      abandon_credit <= abandon && !in_bist && frame_k >= 6'd3;
    end
  end

  // Trigger delay line
  // Stage s holds the hit_eoe taken s cycles ago. The line only shifts
  // while it holds an entry, so it stops when the stream is idle.
  kind_t       line_kind_in;
  logic [6:0]  line_age;
  logic        line_shift;
  logic        line_clock;
  kind_t       line_kind [LINE_STAGES];
  logic [11:0] line_bx [LINE_STAGES];

  always_comb begin
    line_kind_in = KIND_NONE;
    if (ready && in_eoe) begin
      if (accept) begin
        line_kind_in = KIND_ACCEPTED;
      end else if (frame_open || start) begin
        line_kind_in = KIND_ERROR;
      end else begin
        line_kind_in = KIND_EMPTY;
      end
    end
  end

  assign line_shift = line_kind_in != KIND_NONE || line_age <= 7'(LINE_STAGES);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_age <= 7'(LINE_STAGES + 1);
    end else if (line_kind_in != KIND_NONE) begin
      line_age <= 7'd1;
    end else if (line_shift) begin
      line_age <= line_age + 7'd1;
    end
  end

  olenek_clock_gate u_line_gate (
    .clk     (clk),
    .enable  (line_shift),
    .scan_en (scan_en),
    .gclk    (line_clock)
  );

  always_ff @(posedge line_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < LINE_STAGES; stage++) begin
        line_kind[stage] <= KIND_NONE;
      end
    end else begin
      line_kind[0] <= line_kind_in;
      for (int stage = 1; stage < LINE_STAGES; stage++) begin
        line_kind[stage] <= line_kind[stage - 1];
      end
    end
  end

  // A stage's bunch crossing loads only when an entry moves into it, since the
  // trigger word reads it only beside a valid kind. Between events the stages
  // keep the last crossing instead of zero.
  for (genvar stage = 0; stage < LINE_STAGES; stage++) begin : g_line_bx
    logic        bx_clock;
    logic        bx_load;
    logic [11:0] bx_next;

    if (stage == 0) begin : g_first
      assign bx_load = line_kind_in != KIND_NONE;
      assign bx_next = in_bx;
    end else begin : g_later
      assign bx_load = line_kind[stage - 1] != KIND_NONE;
      assign bx_next = line_bx[stage - 1];
    end

    olenek_clock_gate u_bx_gate (
      .clk     (clk),
      .enable  (bx_load),
      .scan_en (scan_en),
      .gclk    (bx_clock)
    );

    always_ff @(posedge bx_clock or negedge rst_n) begin
      if (!rst_n) begin
        line_bx[stage] <= '0;
      end else begin
        line_bx[stage] <= bx_next;
      end
    end
  end

  // BIST abort
  // Every word that leaves within 62 cycles of a cycle with bist_en high was
  // taken before it, so all of them carry the error flag.
  logic [5:0] abort_count;
  logic       abort;

  assign abort = in_bist || abort_count != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_count <= '0;
    end else if (in_bist) begin
      abort_count <= 6'(LINE_STAGES - 1);
    end else if (abort_count != '0) begin
      abort_count <= abort_count - 6'd1;
    end
  end

  // Results of the scanning event
  // They are cleared when its trigger word is loaded, and while bist_en is
  // high, because the road finders and pairing of a cancelled event may
  // still finish then.
  logic        result_overflow;
  logic        result_ready;
  logic [47:0] result_fields;
  logic        result_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_overflow <= 1'b0;
      result_ready <= 1'b0;
    end else if (at_trigger != '0 || in_bist) begin
      result_overflow <= 1'b0;
      result_ready <= 1'b0;
    end else begin
      if ((road_done & road_overflow) != '0) begin
        result_overflow <= 1'b1;
      end
      if (pair_done) begin
        result_ready <= 1'b1;
      end
    end
  end

  olenek_clock_gate u_result_gate (
    .clk     (clk),
    .enable  (pair_done),
    .scan_en (scan_en),
    .gclk    (result_clock)
  );

  always_ff @(posedge result_clock or negedge rst_n) begin
    if (!rst_n) begin
      result_fields <= '0;
    end else begin
      result_fields <= pair_fields;
    end
  end

  // Trigger word
  kind_t       out_kind;
  logic [11:0] out_bx;
  logic        out_valid;
  logic        out_error;
  logic        out_accepted;
  logic        out_trunc;
  logic        out_drop;
  logic        out_overflow;
  logic [63:0] out_word;

  assign out_kind = line_kind[LINE_STAGES - 1];
  assign out_bx = line_bx[LINE_STAGES - 1];
  assign out_valid = out_kind != KIND_NONE;
  assign out_error = out_valid && (abort || out_kind == KIND_ERROR);
  assign out_accepted = out_kind == KIND_ACCEPTED && !abort;
  assign out_trunc = out_accepted && (record_trunc & at_trigger) != '0;
  assign out_drop = out_accepted && (record_drop & at_trigger) != '0;
  assign out_overflow = out_accepted && result_overflow;

  always_comb begin
    out_word = '0;
    if (out_valid) begin
      out_word[63:52] = out_bx;
      out_word[51] = out_error;
      out_word[50] = out_overflow;
      out_word[49] = out_drop;
      out_word[48] = out_trunc;
      if (out_accepted && result_ready) begin
        out_word[47:0] = result_fields;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trig_valid <= 1'b0;
      trig_word <= '0;
    end else begin
      trig_valid <= out_valid;
      trig_word <= out_word;
    end
  end

  // Counters count in the cycle the trigger word is loaded
  assign count_trigger = out_valid;
  assign count_error = out_error;
  assign count_truncated = out_trunc;
  assign count_dropped = out_drop;
  assign count_overflow = out_overflow;

endmodule
