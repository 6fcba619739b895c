// Event and error counters with their snapshot registers.
module olenek_counters (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // increments
  input  logic         count_trigger,
  input  logic         count_error,
  input  logic         count_truncated,
  input  logic         count_dropped,
  input  logic         count_overflow,
  input  logic [15:0]  parity_err,
  input  logic [9:0]   range_drop,
  input  logic         count_ignored,

  // snapshot, counter i in bits 16i+15 to 16i
  input  logic         snap_take,
  output logic [127:0] snapshot
);

  // Increment of each counter
  logic [3:0] range_total;
  logic [3:0] increment [8];

  always_comb begin
    range_total = '0;
    for (int plane = 0; plane < 10; plane++) begin
      range_total = range_total + 4'(range_drop[plane]);
    end
  end

  assign increment[0] = 4'(count_trigger);
  assign increment[1] = 4'(count_error);
  assign increment[2] = 4'(count_truncated);
  assign increment[3] = 4'(count_dropped);
  assign increment[4] = 4'(count_overflow);
  assign increment[5] = 4'(parity_err != '0);
  assign increment[6] = range_total;
  assign increment[7] = 4'(count_ignored);

  // Counters
  logic [15:0] count [8];

  for (genvar index = 0; index < 8; index++) begin : g_counter
    logic        count_clock;
    logic [15:0] value;
    logic [16:0] total;
    logic        refuse;

    // Counters 1 to 7 saturate: an increment that would carry past 65,535 is not added.
    // TRIGGERS wraps. An increment of one carries only from an all-ones count, which
    // keeps the late increment out of the carry chain. RANGE adds up to ten at once.
    assign total = 17'(value) + 17'(increment[index]);
    assign refuse = index != 0 && (index == 6 ? total[16] : value == '1);

    olenek_clock_gate u_count_gate (
      .clk     (clk),
      .enable  (increment[index] != '0 && !refuse),
      .scan_en (scan_en),
      .gclk    (count_clock)
    );

    always_ff @(posedge count_clock or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= value + 16'(increment[index]);
      end
    end

    assign count[index] = value;
  end

  // Snapshot registers
  // A snapshot takes the values before the increments of its own cycle. The
  // registers have no reset, because the APB side may be reading them when a
  // core reset starts. The APB side reads them as 0 until the first snapshot
  // after a core reset.
  logic snap_clock;

  olenek_clock_gate u_snap_gate (
    .clk     (clk),
    .enable  (snap_take),
    .scan_en (scan_en),
    .gclk    (snap_clock)
  );

  always_ff @(posedge snap_clock) begin
    for (int index = 0; index < 8; index++) begin
      snapshot[16*index +: 16] <= count[index];
    end
  end

endmodule
