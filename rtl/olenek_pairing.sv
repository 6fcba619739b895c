// Pairing of the u and v road lists of an event. The active-area cut becomes
// a u window for each v road, so a crossing needs two compares, and the v
// roads are taken in two halves in consecutive cycles to halve that logic.
// The next stage prunes the ghosts and sums up each row of kept crossings,
// and the last one counts them and picks the first two in (u, v) order.
module olenek_pairing #(
  parameter int ROAD_DEPTH = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    start,
  input  logic [ROAD_DEPTH*9-1:0] u_roads,
  input  logic [3:0]              u_count,
  input  logic [ROAD_DEPTH*9-1:0] v_roads,
  input  logic [3:0]              v_count,
  input  logic [9:0]              cut_sum_min,
  input  logic [9:0]              cut_sum_max,
  input  logic [9:0]              cut_diff_min,
  input  logic [9:0]              cut_diff_max,
  output logic [47:0]             fields,
  output logic                    done
);

  localparam int HALF = (ROAD_DEPTH + 1) / 2;

  // Stage sequence
  logic compare_first;
  logic compare_second;
  logic match_valid;
  logic row_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_first <= 1'b0;
      compare_second <= 1'b0;
      match_valid <= 1'b0;
      row_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      compare_first <= start;
      compare_second <= compare_first;
      match_valid <= compare_second;
      row_valid <= match_valid;
      done <= row_valid;
    end
  end

  // u window of each v road
  // The cut gives max(sum_min - v, diff_min + v) <= u <= min(sum_max - v,
  // diff_max + v). The sum term is the larger lower bound exactly when
  // 2v <= sum_min - diff_min, so each bound takes one compare and one adder.
  // A lower bound of 512 marks an empty window.
  logic signed [11:0] lower_split;
  logic signed [11:0] upper_split;
  logic               bound_enable;
  logic               bound_clock;
  logic [9:0]         lower_bound [HALF];
  logic [8:0]         upper_bound [HALF];

  // The cuts are held for the whole event, so their differences are
  // registered every cycle and are settled long before start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lower_split <= '0;
      upper_split <= '0;
    end else begin
      lower_split <= signed'({2'b00, cut_sum_min}) - signed'({{2{cut_diff_min[9]}}, cut_diff_min});
      upper_split <= signed'({2'b00, cut_sum_max}) - signed'({{2{cut_diff_max[9]}}, cut_diff_max});
    end
  end

  assign bound_enable = start || compare_first;

  olenek_clock_gate u_bound_gate (
    .clk     (clk),
    .enable  (bound_enable),
    .scan_en (scan_en),
    .gclk    (bound_clock)
  );

  for (genvar unit = 0; unit < HALF; unit++) begin : g_bound
    localparam int SECOND = HALF + unit < ROAD_DEPTH ? HALF + unit : unit;
    logic [3:0]         column;
    logic [8:0]         v_road;
    logic signed [11:0] v_double;
    logic               lower_by_sum;
    logic               upper_by_sum;
    logic signed [10:0] lower_base;
    logic signed [10:0] upper_base;
    logic signed [10:0] lower;
    logic signed [10:0] upper;
    logic               empty;

    assign column = compare_first ? 4'(HALF + unit) : 4'(unit);
    assign v_road = compare_first ? v_roads[9*SECOND +: 9] : v_roads[9*unit +: 9];
    assign v_double = {2'b00, v_road, 1'b0};
    assign lower_by_sum = v_double <= lower_split;
    assign upper_by_sum = v_double >= upper_split;
    assign lower_base = lower_by_sum ? signed'({1'b0, cut_sum_min}) : signed'({cut_diff_min[9], cut_diff_min});
    assign upper_base = upper_by_sum ? signed'({1'b0, cut_sum_max}) : signed'({cut_diff_max[9], cut_diff_max});
    assign lower = lower_base + ({2'b00, v_road} ^ {11{lower_by_sum}}) + 11'(lower_by_sum);
    assign upper = upper_base + ({2'b00, v_road} ^ {11{upper_by_sum}}) + 11'(upper_by_sum);
    assign empty = column >= v_count || upper < 11'sd0 || lower > 11'sd511;

    always_ff @(posedge bound_clock or negedge rst_n) begin
      if (!rst_n) begin
        lower_bound[unit] <= '0;
        upper_bound[unit] <= '0;
      end else begin
        lower_bound[unit] <= empty ? 10'd512 : lower < 11'sd0 ? 10'd0 : 10'(lower);
        upper_bound[unit] <= upper > 11'sd511 ? 9'd511 : 9'(upper);
      end
    end
  end

  // Crossing matrix
  logic                  first_clock;
  logic                  second_clock;
  logic [ROAD_DEPTH-1:0] match [ROAD_DEPTH];

  olenek_clock_gate u_first_gate (
    .clk     (clk),
    .enable  (compare_first),
    .scan_en (scan_en),
    .gclk    (first_clock)
  );

  olenek_clock_gate u_second_gate (
    .clk     (clk),
    .enable  (compare_second),
    .scan_en (scan_en),
    .gclk    (second_clock)
  );

  for (genvar row = 0; row < ROAD_DEPTH; row++) begin : g_match
    logic [8:0]      u_road;
    logic            row_used;
    logic [HALF-1:0] in_window;
    logic [HALF-1:0] early_match;
    logic [HALF-1:0] late_match;

    assign u_road = u_roads[9*row +: 9];
    assign row_used = 4'(row) < u_count;

    always_comb begin
      for (int unit = 0; unit < HALF; unit++) begin
        in_window[unit] = row_used && {1'b0, u_road} >= lower_bound[unit] && u_road <= upper_bound[unit];
      end
    end

    always_ff @(posedge first_clock or negedge rst_n) begin
      if (!rst_n) begin
        early_match <= '0;
      end else begin
        early_match <= in_window;
      end
    end

    always_ff @(posedge second_clock or negedge rst_n) begin
      if (!rst_n) begin
        late_match <= '0;
      end else begin
        late_match <= in_window;
      end
    end

    assign match[row] = ROAD_DEPTH'({late_match, early_match});
  end

  // Ghost pruning
  // A crossing is unique when it is alone in its row or its column, and it
  // is removed when it is not unique but both its roads have a unique
  // crossing. With one road in a view every crossing is unique, so no road
  // count is tested. The row term skips the test of its own row being
  // single, because for the one crossing of such a row the column term
  // then fails.
  logic [ROAD_DEPTH-1:0] row_single;
  logic [ROAD_DEPTH-1:0] column_single;
  logic [ROAD_DEPTH-1:0] row_ghost;
  logic [ROAD_DEPTH-1:0] column_ghost;

  // A vector holds exactly one crossing when clearing its lowest bit leaves
  // nothing, which maps onto a fast decrement instead of a chain.
  always_comb begin
    for (int row = 0; row < ROAD_DEPTH; row++) begin
      logic [ROAD_DEPTH-1:0] crossings;
      crossings = match[row];
      row_single[row] = crossings != '0 && (crossings & (crossings - 1'b1)) == '0;
    end
    for (int column = 0; column < ROAD_DEPTH; column++) begin
      logic [ROAD_DEPTH-1:0] crossings;
      for (int row = 0; row < ROAD_DEPTH; row++) begin
        crossings[row] = match[row][column];
      end
      column_single[column] = crossings != '0 && (crossings & (crossings - 1'b1)) == '0;
    end
  end

  always_comb begin
    for (int row = 0; row < ROAD_DEPTH; row++) begin
      logic unique_elsewhere;
      unique_elsewhere = 1'b0;
      for (int column = 0; column < ROAD_DEPTH; column++) begin
        unique_elsewhere = unique_elsewhere || (match[row][column] && column_single[column]);
      end
      row_ghost[row] = unique_elsewhere;
    end
    for (int column = 0; column < ROAD_DEPTH; column++) begin
      logic unique_elsewhere;
      unique_elsewhere = 1'b0;
      for (int row = 0; row < ROAD_DEPTH; row++) begin
        unique_elsewhere = unique_elsewhere || (match[row][column] && row_single[row]);
      end
      column_ghost[column] = !column_single[column] && unique_elsewhere;
    end
  end

  // Row summaries
  logic       row_clock;
  logic [3:0] row_total [ROAD_DEPTH];
  logic [3:0] row_first [ROAD_DEPTH];
  logic [3:0] row_second [ROAD_DEPTH];

  olenek_clock_gate u_row_gate (
    .clk     (clk),
    .enable  (match_valid),
    .scan_en (scan_en),
    .gclk    (row_clock)
  );

  for (genvar row = 0; row < ROAD_DEPTH; row++) begin : g_row
    logic [ROAD_DEPTH-1:0] kept;
    logic [ROAD_DEPTH-1:0] first_bit;
    logic [ROAD_DEPTH-1:0] second_bit;
    logic [3:0]            total;
    logic [3:0]            first;
    logic [3:0]            second;

    always_comb begin
      for (int column = 0; column < ROAD_DEPTH; column++) begin
        kept[column] = match[row][column] && !(row_ghost[row] && column_ghost[column]);
      end
    end

    // Lowest and second lowest kept crossing
    always_comb begin
      logic [ROAD_DEPTH-1:0] rest;
      first_bit = kept & (~kept + 1'b1);
      rest = kept & ~first_bit;
      second_bit = rest & (~rest + 1'b1);
      first = '0;
      second = '0;
      for (int column = 0; column < ROAD_DEPTH; column++) begin
        if (first_bit[column]) begin
          first = first | 4'(column);
        end
        if (second_bit[column]) begin
          second = second | 4'(column);
        end
      end
    end

    // Crossings of the row, summed as a tree
    always_comb begin
      logic [3:0] partial [2*ROAD_DEPTH];
      for (int column = 0; column < ROAD_DEPTH; column++) begin
        partial[ROAD_DEPTH + column] = 4'(kept[column]);
      end
      for (int node = ROAD_DEPTH - 1; node > 0; node--) begin
        partial[node] = partial[2*node] + partial[2*node + 1];
      end
      total = partial[1];
    end

    always_ff @(posedge row_clock or negedge rst_n) begin
      if (!rst_n) begin
        row_total[row] <= '0;
        row_first[row] <= '0;
        row_second[row] <= '0;
      end else begin
        row_total[row] <= total;
        row_first[row] <= first;
        row_second[row] <= second;
      end
    end
  end

  // Pair count and first two pairs
  logic       field_clock;
  logic [7:0] pair_sum;
  logic [3:0] pair_count;
  logic [8:0] pair0_u;
  logic [8:0] pair1_u;
  logic [3:0] pair0_column;
  logic [3:0] pair1_column;
  logic       pair0_found;
  logic       pair1_found;
  logic [8:0] pair0_v;
  logic [8:0] pair1_v;

  always_comb begin
    logic [7:0] partial [2*ROAD_DEPTH];
    for (int row = 0; row < ROAD_DEPTH; row++) begin
      partial[ROAD_DEPTH + row] = 8'(row_total[row]);
    end
    for (int node = ROAD_DEPTH - 1; node > 0; node--) begin
      partial[node] = partial[2*node] + partial[2*node + 1];
    end
    pair_sum = partial[1];
    pair_count = pair_sum > 8'd15 ? 4'd15 : pair_sum[3:0];
  end

  // First two pairs in row order
  // Pair 0 is the first crossing of the lowest row with any. Pair 1 is the
  // second crossing of that row, or else the first of the next row with any.
  always_comb begin
    logic [ROAD_DEPTH-1:0] has_one;
    logic [ROAD_DEPTH-1:0] has_two;
    logic [ROAD_DEPTH-1:0] lowest_row;
    logic [ROAD_DEPTH-1:0] rest;
    logic [ROAD_DEPTH-1:0] next_row;
    logic [ROAD_DEPTH-1:0] pair1_same;
    logic [ROAD_DEPTH-1:0] pair1_next;
    for (int row = 0; row < ROAD_DEPTH; row++) begin
      has_one[row] = row_total[row] != 4'd0;
      has_two[row] = row_total[row] > 4'd1;
    end
    lowest_row = has_one & (~has_one + 1'b1);
    rest = has_one & ~lowest_row;
    next_row = rest & (~rest + 1'b1);
    pair1_same = lowest_row & has_two;
    pair1_next = pair1_same == '0 ? next_row : '0;
    pair0_found = has_one != '0;
    pair1_found = pair1_same != '0 || next_row != '0;
    pair0_u = '0;
    pair1_u = '0;
    pair0_column = '0;
    pair1_column = '0;
    for (int row = 0; row < ROAD_DEPTH; row++) begin
      if (lowest_row[row]) begin
        pair0_u = pair0_u | u_roads[9*row +: 9];
        pair0_column = pair0_column | row_first[row];
      end
      if (pair1_same[row]) begin
        pair1_u = pair1_u | u_roads[9*row +: 9];
        pair1_column = pair1_column | row_second[row];
      end
      if (pair1_next[row]) begin
        pair1_u = pair1_u | u_roads[9*row +: 9];
        pair1_column = pair1_column | row_first[row];
      end
    end
  end

  always_comb begin
    pair0_v = '0;
    pair1_v = '0;
    for (int column = 0; column < ROAD_DEPTH; column++) begin
      if (pair0_found && pair0_column == 4'(column)) begin
        pair0_v = pair0_v | v_roads[9*column +: 9];
      end
      if (pair1_found && pair1_column == 4'(column)) begin
        pair1_v = pair1_v | v_roads[9*column +: 9];
      end
    end
  end

  olenek_clock_gate u_field_gate (
    .clk     (clk),
    .enable  (row_valid),
    .scan_en (scan_en),
    .gclk    (field_clock)
  );

  always_ff @(posedge field_clock or negedge rst_n) begin
    if (!rst_n) begin
      fields <= '0;
    end else begin
      fields <= {u_count, v_count, pair_count, pair0_u, pair0_v, pair1_u, pair1_v};
    end
  end

endmodule
