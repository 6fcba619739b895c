// Input register, cluster finder and cluster queue of one strip plane. Each
// strip pair holds at most one run end, so the clusters of a word are found
// per pair and packed in ascending order in the input register cycle, with a
// run at bit 15 kept as a tentative last cluster until bit 0 of the next word
// is seen. In the next cycle they are written straight into the queue at their
// rank in the event. The queue holds one group of eight entries per frame id,
// and an entry is visible to the pop one cycle after its write, as if it were
// pushed at the end of the third cycle of its word.
module olenek_cluster_finder (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  // lane pins
  input  logic [15:0] hit_data,
  input  logic        hit_valid,

  // event control, valid in the cycle the word is in the input register
  input  logic       word_take,
  input  logic       word_first,
  input  logic       word_last,
  input  logic       word_f,

  // flush from event control, one bit per frame id
  input  logic [1:0] flush_valid,

  // to the projection
  output logic       cl_valid,
  output logic [8:0] cl_pos,
  output logic       cl_f,

  // to event control, in the cycle after the word was in the input register
  output logic       trunc,
  output logic       trunc_f,
  output logic       qdrop,
  output logic       qdrop_f
);

  // Input register, holding zero for a word whose valid bit is low
  logic [15:0] hits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hits <= '0;
    end else begin
      hits <= hit_data & {16{hit_valid}};
    end
  end

  // Run starts and ends within the word. Bit 0 always starts a run here, and
  // a run that enters from the word before is handled below as a crossing run.
  logic [15:0] run_start;
  logic [15:0] run_end;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      run_start[i] = hits[i] & (i == 0 || !hits[(i + 15) % 16]);
      run_end[i] = hits[i] & (i == 15 || !hits[(i + 1) % 16]);
    end
  end

  // Strip pairs
  logic [7:0] pair_end;
  logic [7:0] pair_end_odd;
  logic [7:0] pair_start;
  logic [7:0] pair_start_odd;

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      pair_end[m] = run_end[2 * m] | run_end[2 * m + 1];
      pair_end_odd[m] = run_end[2 * m + 1];
      pair_start[m] = run_start[2 * m] | run_start[2 * m + 1];
      pair_start_odd[m] = run_start[2 * m + 1];
    end
  end

  // Latest run start at or below each pair, as a parallel prefix
  logic [7:0]      start_seen;
  logic [7:0][3:0] start_strip;
  logic [7:0]      seen_step;
  logic [7:0][3:0] strip_step;

  always_comb begin
    start_seen = pair_start;
    for (int m = 0; m < 8; m++) begin
      start_strip[m] = {3'(m), pair_start_odd[m]};
    end
    for (int level = 0; level < 3; level++) begin
      for (int m = 0; m < 8; m++) begin
        if (m >= (1 << level) && !start_seen[m]) begin
          seen_step[m] = start_seen[m - (1 << level)];
          strip_step[m] = start_strip[m - (1 << level)];
        end else begin
          seen_step[m] = start_seen[m];
          strip_step[m] = start_strip[m];
        end
      end
      start_seen = seen_step;
      start_strip = strip_step;
    end
  end

  // Position in the word, floor((first + last) / 2) with both strips in the word
  logic [7:0][3:0] pair_pos;

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      pair_pos[m] = {1'b0, start_strip[m][3:1]} + 4'(m) + {3'd0, start_strip[m][0] & pair_end_odd[m]};
    end
  end

  // Pack the pair ends in ascending order by merging packed lists of two,
  // four and eight pairs. Each merge selects on the end count of its lower
  // list, which is ready early. The last merge is done in the word stage.
  logic [3:0][1:0]      pair2_count;
  logic [3:0][1:0][3:0] pair2_pos;
  logic [2:0]           lower_count;
  logic [2:0]           upper_count;
  logic [3:0]           ends;
  logic [1:0][3:0][3:0] pair4_pos;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      pair2_count[g] = {1'b0, pair_end[2 * g]} + {1'b0, pair_end[2 * g + 1]};
      pair2_pos[g][0] = pair_end[2 * g] ? pair_pos[2 * g] : pair_pos[2 * g + 1];
      pair2_pos[g][1] = pair_pos[2 * g + 1];
    end
    lower_count = {1'b0, pair2_count[0]} + {1'b0, pair2_count[1]};
    upper_count = {1'b0, pair2_count[2]} + {1'b0, pair2_count[3]};
    ends = {1'b0, lower_count} + {1'b0, upper_count};
    for (int h = 0; h < 2; h++) begin
      for (int j = 0; j < 4; j++) begin
        pair4_pos[h][j] = pair2_pos[2 * h + 1][j % 2];
        for (int c = 0; c < 3; c++) begin
          if (pair2_count[2 * h] == 2'(c)) begin
            if (j < c) begin
              pair4_pos[h][j] = pair2_pos[2 * h][j];
            end else if (j - c < 2) begin
              pair4_pos[h][j] = pair2_pos[2 * h + 1][j - c];
            end
          end
        end
      end
    end
  end

  // Crossing run, open at bit 15 of the word before and ending just below
  // the first zero of this word
  logic [4:0]  word_index;
  logic [4:0]  input_index;
  logic        word_open;
  logic        crossing;
  logic [15:0] leading;
  logic [15:0] last_leading;
  logic [3:0]  crossing_end;

  assign input_index = word_index + 5'd1;
  assign crossing = word_open & hits[0] & ~word_first;

  always_comb begin
    // bits 0 to i all hit
    for (int i = 0; i < 16; i++) begin
      leading[i] = &(hits | ~16'((32'd2 << i) - 32'd1));
    end
    for (int i = 0; i < 16; i++) begin
      last_leading[i] = leading[i] & (i == 15 || !leading[(i + 1) % 16]);
    end
    crossing_end = '0;
    for (int i = 0; i < 16; i++) begin
      crossing_end = crossing_end | ({4{last_leading[i]}} & 4'(i));
    end
  end

  // Word stage
  logic [1:0][3:0][3:0] word_pos;
  logic [2:0]           word_lower;
  logic [3:0]           word_ends;
  logic                 word_crossing;
  logic [3:0]           word_crossing_end;
  logic                 word_top_new;
  logic [3:0]           word_top_start;
  logic                 word_is_last;
  logic                 word_id;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_pos <= '0;
      word_lower <= '0;
      word_ends <= '0;
      word_open <= 1'b0;
      word_crossing <= 1'b0;
      word_crossing_end <= '0;
      word_top_new <= 1'b0;
      word_top_start <= '0;
      word_is_last <= 1'b0;
      word_id <= 1'b0;
      word_index <= '0;
    end else begin
      word_pos <= pair4_pos;
      word_lower <= lower_count;
      word_ends <= word_take ? ends : 4'd0;
      word_open <= hits[15] & word_take;
      word_crossing <= crossing;
      word_crossing_end <= crossing_end;
      word_top_new <= hits[15] & ~(crossing & (&hits));
      word_top_start <= start_strip[7];
      word_is_last <= word_last;
      word_id <= word_f;
      word_index <= word_first ? 5'd0 : input_index;
    end
  end

  // First strip of the run at bit 15 of the word stage, unless it is the
  // crossing run going on. It is loaded a cycle late, so that it still holds
  // the crossing run of the word stage.
  logic       first_clock;
  logic [8:0] top_first;

  olenek_clock_gate u_first_gate (
    .clk     (clk),
    .enable  (word_top_new),
    .scan_en (scan_en),
    .gclk    (first_clock)
  );

  always_ff @(posedge first_clock or negedge rst_n) begin
    if (!rst_n) begin
      top_first <= '0;
    end else begin
      top_first <= {word_index, word_top_start};
    end
  end

  // Position of the crossing run, the first cluster of the word stage
  logic [8:0] crossing_pos;

  assign crossing_pos = 9'(({1'b0, top_first} + {1'b0, word_index, word_crossing_end}) >> 1);

  // The run at bit 15 goes on when bit 0 of the next word is hit, so the
  // tentative last cluster is dropped.
  logic       word_kill;
  logic       next_hit;
  logic [3:0] count;

  assign word_kill = flush_valid[word_id];
  assign next_hit = hits[0] & ~word_is_last;
  assign count = word_ends - {3'd0, word_open & next_hit};

  // Rank in the event and truncation
  logic [1:0][3:0] kept;
  logic [3:0]      base;
  logic [4:0]      rank_end;
  logic [3:0]      kept_next;
  logic            truncated;

  assign base = kept[word_id];
  assign rank_end = {1'b0, base} + {1'b0, count};
  assign truncated = rank_end > 5'd8;
  assign kept_next = truncated ? 4'd8 : rank_end[3:0];

  // Last merge of the packing
  logic [7:0][3:0] packed_pos;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      packed_pos[j] = word_pos[1][j % 4];
      for (int c = 0; c < 5; c++) begin
        if (word_lower == 3'(c)) begin
          if (j < c) begin
            packed_pos[j] = word_pos[0][j];
          end else if (j - c < 4) begin
            packed_pos[j] = word_pos[1][j - c];
          end
        end
      end
    end
  end

  // Move the clusters up to their rank, so the ones past rank 7 fall off
  logic [7:0]      rank_valid;
  logic [7:0][3:0] rank_pos;
  logic [7:0]      shift_valid;
  logic [7:0][3:0] shift_pos;

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      rank_valid[n] = 4'(n) < count;
    end
    rank_pos = packed_pos;
    if (word_crossing) begin
      rank_pos[0] = crossing_pos[3:0];
    end
    for (int s = 0; s < 3; s++) begin
      for (int n = 0; n < 8; n++) begin
        if (!base[s]) begin
          shift_valid[n] = rank_valid[n];
          shift_pos[n] = rank_pos[n];
        end else if (n >= (1 << s)) begin
          shift_valid[n] = rank_valid[n - (1 << s)];
          shift_pos[n] = rank_pos[n - (1 << s)];
        end else begin
          shift_valid[n] = 1'b0;
          shift_pos[n] = rank_pos[n];
        end
      end
      rank_valid = shift_valid;
      rank_pos = shift_pos;
    end
    if (base[3]) begin
      rank_valid = '0;
    end
  end

  // The crossing run is the first cluster of its word, so it lands at the base rank
  logic [7:0][8:0] write_pos;

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      write_pos[n][3:0] = rank_pos[n];
      write_pos[n][8:4] = word_crossing && base[2:0] == 3'(n) ? crossing_pos[8:4] : word_index;
    end
  end

  // Queue entries, one group per frame id, indexed by rank
  logic [1:0]           frame_start;
  logic [1:0]           group_write;
  logic [1:0][7:0]      entry_clock;
  logic [1:0][7:0][8:0] entry;

  assign frame_start[0] = word_first & word_take & ~word_f;
  assign frame_start[1] = word_first & word_take & word_f;
  assign group_write[0] = ~word_id & ~word_kill;
  assign group_write[1] = word_id & ~word_kill;

  for (genvar g = 0; g < 2; g++) begin : g_group
    for (genvar n = 0; n < 8; n++) begin : g_entry
      olenek_clock_gate u_entry_gate (
        .clk     (clk),
        .enable  (group_write[g] & rank_valid[n]),
        .scan_en (scan_en),
        .gclk    (entry_clock[g][n])
      );

      logic [8:0] stored;

      always_ff @(posedge entry_clock[g][n] or negedge rst_n) begin
        if (!rst_n) begin
          stored <= '0;
        end else begin
          stored <= write_pos[n];
        end
      end

      assign entry[g][n] = stored;
    end
  end

  // Queue counts. A group is cleared when its frame starts or is flushed, and
  // by then nothing of an older frame with the same id is left in it. The pop
  // stays with one group until it is empty, which keeps the older frame first.
  // Each pop is chosen a cycle ahead, so it sees a write one cycle late.
  logic [1:0][3:0] taken;
  logic            pop_group;
  logic            pop_ready;
  logic [2:0]      pop_rank;
  logic [1:0][3:0] kept_update;
  logic [1:0][3:0] visible_next;
  logic [1:0][3:0] taken_next;
  logic [1:0]      ready_next;
  logic            pop_group_next;

  assign cl_valid = pop_ready & ~flush_valid[pop_group];
  assign cl_pos = entry[pop_group][pop_rank];
  assign cl_f = pop_group;

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      kept_update[g] = group_write[g] ? kept_next : kept[g];
      visible_next[g] = kept[g];
      taken_next[g] = taken[g] + {3'd0, cl_valid && pop_group == 1'(g)};
      if (frame_start[g] || flush_valid[g]) begin
        kept_update[g] = '0;
        visible_next[g] = '0;
        taken_next[g] = '0;
      end
      ready_next[g] = taken_next[g] != visible_next[g];
    end
    pop_group_next = ready_next[pop_group] ? pop_group : ~pop_group;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kept <= '0;
      taken <= '0;
      pop_group <= 1'b0;
      pop_ready <= 1'b0;
      pop_rank <= '0;
    end else begin
      kept <= kept_update;
      taken <= taken_next;
      pop_group <= pop_group_next;
      pop_ready <= ready_next[pop_group_next];
      pop_rank <= taken_next[pop_group_next][2:0];
    end
  end

  // Truncation, removed with its word by a flush
  assign trunc = truncated & ~word_kill;
  assign trunc_f = word_id;

  // The queue never overflows, because an event keeps at most eight clusters
  // and at most two frames have entries in it at one time.
  assign qdrop = 1'b0;
  assign qdrop_f = 1'b0;

endmodule
