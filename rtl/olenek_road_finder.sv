// Road finder of one view. Each registered scan word becomes 32 road bits
// through the one-bin window and the plane majority, one bin behind the scan
// because a bin needs the mask of the bin after it. Run starts and ends are
// ranked by a running count of starts and written into a start list and an
// end list, so a run may span any number of words. A flush step after the
// last word closes the runs at bin 511, and the centres are then formed
// from the two lists and held until the next event.
module olenek_road_finder #(
  parameter int ROAD_DEPTH = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [159:0]            masks,
  input  logic                    masks_valid,
  input  logic [3:0]              masks_word,
  input  logic                    threshold_four,
  output logic [ROAD_DEPTH*9-1:0] roads,
  output logic [3:0]              road_count,
  output logic                    overflow,
  output logic                    done
);

  // The start count saturates one above the depth, which is enough to flag overflow.
  localparam logic [3:0] COUNT_LIMIT = 4'(ROAD_DEPTH + 1);

  // Input register
  logic         input_clock;
  logic         input_valid;
  logic [3:0]   input_word;
  logic [159:0] input_masks;
  logic         flush;

  olenek_clock_gate u_input_gate (
    .clk     (clk),
    .enable  (masks_valid),
    .scan_en (scan_en),
    .gclk    (input_clock)
  );

  always_ff @(posedge input_clock or negedge rst_n) begin
    if (!rst_n) begin
      input_word <= '0;
      input_masks <= '0;
    end else begin
      input_word <= masks_word;
      input_masks <= masks;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      flush <= 1'b0;
    end else begin
      input_valid <= masks_valid;
      flush <= input_valid && input_word == 4'd15;
    end
  end

  // Window and majority
  // Step j covers bins 32j-1 to 32j+30. Step 16 is the flush step, which
  // holds bin 511 and sees zero masks above it.
  logic         window_valid;
  logic [4:0]   window_step;
  logic         window_first;
  logic         window_clock;
  logic [9:0]   tail_masks;
  logic [4:0]   bin_masks [34];
  logic [31:0]  window_roads;

  assign window_valid = input_valid || flush;
  assign window_step = flush ? 5'd16 : {1'b0, input_word};
  assign window_first = !flush && input_word == 4'd0;

  // In the flush step only bit 0 is in range, and it reads bins 510 to 512.
  always_comb begin
    bin_masks[0] = window_first ? 5'd0 : tail_masks[4:0];
    bin_masks[1] = window_first ? 5'd0 : tail_masks[9:5];
    bin_masks[2] = flush ? 5'd0 : input_masks[4:0];
    for (int offset = 1; offset < 32; offset++) begin
      bin_masks[offset + 2] = input_masks[5*offset +: 5];
    end
  end

  always_comb begin
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      logic [4:0] planes;
      logic [2:0] plane_count;
      logic       in_range;
      planes = bin_masks[bit_index] | bin_masks[bit_index + 1] | bin_masks[bit_index + 2];
      plane_count = 3'(planes[0]) + 3'(planes[1]) + 3'(planes[2]) + 3'(planes[3]) + 3'(planes[4]);
      in_range = bit_index == 0 ? window_step != 5'd0 : window_step != 5'd16;
      window_roads[bit_index] = in_range && plane_count >= (threshold_four ? 3'd4 : 3'd3);
    end
  end

  olenek_clock_gate u_window_gate (
    .clk     (clk),
    .enable  (window_valid),
    .scan_en (scan_en),
    .gclk    (window_clock)
  );

  // Road bit register
  logic         road_valid;
  logic         road_first;
  logic [4:0]   road_step;
  logic [31:0]  road_bits;

  always_ff @(posedge window_clock or negedge rst_n) begin
    if (!rst_n) begin
      tail_masks <= '0;
      road_first <= 1'b0;
      road_step <= '0;
      road_bits <= '0;
    end else begin
      tail_masks <= input_masks[159:150];
      road_first <= window_first;
      road_step <= window_step;
      road_bits <= window_roads;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      road_valid <= 1'b0;
    end else begin
      road_valid <= window_valid;
    end
  end

  // Run starts and ends
  // Index k of the run bits is bin 32j-3+k. The last two bits of a step are
  // kept for the next one, so a step handles bins 32j-2 to 32j+29 in 16
  // pairs of bins. Starts are never adjacent and neither are ends, so a pair
  // holds at most one of each.
  logic         count_clock;
  logic [1:0]   previous_bits;
  logic [3:0]   start_count;
  logic [3:0]   base_count;
  logic [33:0]  run_bits;
  logic [15:0]  pair_start;
  logic [15:0]  pair_start_upper;
  logic [15:0]  pair_end_upper;
  logic [15:0]  pair_open;

  assign base_count = road_first ? 4'd0 : start_count;
  assign run_bits = {road_bits, road_first ? 2'b00 : previous_bits};

  always_comb begin
    for (int pair = 0; pair < 16; pair++) begin
      logic start_lower;
      logic start_upper;
      start_lower = run_bits[2*pair + 1] && !run_bits[2*pair];
      start_upper = run_bits[2*pair + 2] && !run_bits[2*pair + 1];
      pair_start[pair] = start_lower || start_upper;
      pair_start_upper[pair] = start_upper;
      pair_end_upper[pair] = run_bits[2*pair + 2] && !run_bits[2*pair + 3];
      pair_open[pair] = run_bits[2*pair + 2] && run_bits[2*pair + 3];
    end
  end

  // Running start count
  // pair_total[t] counts the starts of the event up to the end of pair t.
  // The prefix tree counts the starts of this step alone, and the count
  // before the step is added to each sum behind it, so the count passes one
  // adder instead of the depth of the tree.
  logic [4:0]   prefix_level [5][16];
  logic [4:0]   pair_total [16];

  always_comb begin
    for (int pair = 0; pair < 16; pair++) begin
      prefix_level[0][pair] = {4'd0, pair_start[pair]};
    end
    for (int level = 0; level < 4; level++) begin
      for (int pair = 0; pair < 16; pair++) begin
        logic [3:0] partner;
        partner = 4'(((pair >> (level + 1)) << (level + 1)) + (1 << level) - 1);
        if ((pair & (1 << level)) != 0) begin
          prefix_level[level + 1][pair] = prefix_level[level][pair] + prefix_level[level][partner];
        end else begin
          prefix_level[level + 1][pair] = prefix_level[level][pair];
        end
      end
    end
    for (int pair = 0; pair < 16; pair++) begin
      pair_total[pair] = 5'(base_count) + prefix_level[4][pair];
    end
  end

  olenek_clock_gate u_count_gate (
    .clk     (clk),
    .enable  (road_valid),
    .scan_en (scan_en),
    .gclk    (count_clock)
  );

  always_ff @(posedge count_clock or negedge rst_n) begin
    if (!rst_n) begin
      previous_bits <= '0;
      start_count <= '0;
    end else begin
      previous_bits <= road_bits[31:30];
      start_count <= pair_total[15] > 5'(COUNT_LIMIT) ? COUNT_LIMIT : pair_total[15][3:0];
    end
  end

  // Rank register
  logic         rank_valid;
  logic [4:0]   rank_step;
  logic [4:0]   rank_total [17];
  logic [16:0]  rank_open;
  logic [15:0]  rank_start_upper;
  logic [15:0]  rank_end_upper;

  always_ff @(posedge count_clock or negedge rst_n) begin
    if (!rst_n) begin
      rank_step <= '0;
      rank_open <= '0;
      rank_start_upper <= '0;
      rank_end_upper <= '0;
      for (int index = 0; index < 17; index++) begin
        rank_total[index] <= '0;
      end
    end else begin
      rank_step <= road_step;
      rank_open <= {pair_open, run_bits[1] && run_bits[0]};
      rank_start_upper <= pair_start_upper;
      rank_end_upper <= pair_end_upper;
      rank_total[0] <= 5'(base_count);
      for (int pair = 0; pair < 16; pair++) begin
        rank_total[pair + 1] <= pair_total[pair];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rank_valid <= 1'b0;
    end else begin
      rank_valid <= road_valid;
    end
  end

  // Start and end lists
  // Index 0 of the rank register is the count before the step and index t+1
  // the count up to pair t. started[k] is 1 where at least k runs have
  // started, and ended[k] where at least k have ended, which is one less
  // where a run goes on past the pair. Both are monotone along the pairs,
  // so the pair of run k is found by a binary search for the first 1.
  // An entry holds 32j + 2 * pair + upper, which is the bin plus two.
  logic [16:0]  started [1:ROAD_DEPTH + 1];
  logic [16:0]  ended [1:ROAD_DEPTH];
  logic [9:0]   start_list [ROAD_DEPTH];
  logic [9:0]   end_list [ROAD_DEPTH];

  always_comb begin
    for (int rank = 1; rank <= ROAD_DEPTH + 1; rank++) begin
      for (int index = 0; index < 17; index++) begin
        started[rank][index] = rank_total[index] >= 5'(rank);
      end
    end
    for (int rank = 1; rank <= ROAD_DEPTH; rank++) begin
      for (int index = 0; index < 17; index++) begin
        ended[rank][index] = rank_open[index] ? started[rank + 1][index] : started[rank][index];
      end
    end
  end

  for (genvar slot = 0; slot < ROAD_DEPTH; slot++) begin : g_slot
    logic [15:0] start_seen;
    logic [15:0] end_seen;
    logic [3:0]  start_pair;
    logic [3:0]  end_pair;
    logic        start_write;
    logic        end_write;
    logic        start_clock;
    logic        end_clock;
    logic [9:0]  start_entry;
    logic [9:0]  end_entry;

    assign start_seen = started[slot + 1][16:1];
    assign end_seen = ended[slot + 1][16:1];

    always_comb begin
      start_pair[3] = !start_seen[7];
      start_pair[2] = !start_seen[{start_pair[3], 3'b011}];
      start_pair[1] = !start_seen[{start_pair[3:2], 2'b01}];
      start_pair[0] = !start_seen[{start_pair[3:1], 1'b0}];
      end_pair[3] = !end_seen[7];
      end_pair[2] = !end_seen[{end_pair[3], 3'b011}];
      end_pair[1] = !end_seen[{end_pair[3:2], 2'b01}];
      end_pair[0] = !end_seen[{end_pair[3:1], 1'b0}];
    end

    assign start_write = rank_valid && start_seen[15] && !started[slot + 1][0];
    assign end_write = rank_valid && end_seen[15] && !ended[slot + 1][0];

    olenek_clock_gate u_start_gate (
      .clk     (clk),
      .enable  (start_write),
      .scan_en (scan_en),
      .gclk    (start_clock)
    );

    olenek_clock_gate u_end_gate (
      .clk     (clk),
      .enable  (end_write),
      .scan_en (scan_en),
      .gclk    (end_clock)
    );

    always_ff @(posedge start_clock or negedge rst_n) begin
      if (!rst_n) begin
        start_entry <= '0;
      end else begin
        start_entry <= {rank_step, start_pair, rank_start_upper[start_pair]};
      end
    end

    always_ff @(posedge end_clock or negedge rst_n) begin
      if (!rst_n) begin
        end_entry <= '0;
      end else begin
        end_entry <= {rank_step, end_pair, rank_end_upper[end_pair]};
      end
    end

    assign start_list[slot] = start_entry;
    assign end_list[slot] = end_entry;
  end

  // Road centres
  // Slots at and above the count are not cleared and keep older values.
  logic         finish;
  logic         output_clock;
  logic [3:0]   kept_count;
  logic [ROAD_DEPTH*9-1:0] centres;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish <= 1'b0;
      done <= 1'b0;
    end else begin
      finish <= rank_valid && rank_step == 5'd16;
      done <= finish;
    end
  end

  assign kept_count = start_count > 4'(ROAD_DEPTH) ? 4'(ROAD_DEPTH) : start_count;

  always_comb begin
    for (int slot = 0; slot < ROAD_DEPTH; slot++) begin
      logic [9:0] middle;
      middle = 10'(({1'b0, start_list[slot]} + {1'b0, end_list[slot]}) >> 1);
      centres[9*slot +: 9] = 9'(middle - 10'd2);
    end
  end

  olenek_clock_gate u_output_gate (
    .clk     (clk),
    .enable  (finish),
    .scan_en (scan_en),
    .gclk    (output_clock)
  );

  always_ff @(posedge output_clock or negedge rst_n) begin
    if (!rst_n) begin
      roads <= '0;
      road_count <= '0;
      overflow <= 1'b0;
    end else begin
      roads <= centres;
      road_count <= kept_count;
      overflow <= start_count > 4'(ROAD_DEPTH);
    end
  end

endmodule
