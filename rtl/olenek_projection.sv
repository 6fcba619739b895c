// Alignment offset and range check of one strip plane.
module olenek_projection (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  // frame start from event control, valid in the input register cycle
  input  logic       word_take,
  input  logic       word_first,
  input  logic       word_f,

  // signed offset of this lane from the core configuration register
  input  logic [9:0] cfg_offset,

  // from the cluster finder
  input  logic       cl_valid,
  input  logic [8:0] cl_pos,
  input  logic       cl_f,

  // flush from event control, one bit per frame id
  input  logic [1:0] flush_valid,

  // to the crossbar
  output logic       pr_valid,
  output logic [8:0] pr_bin,
  output logic       pr_f,

  // to the counters, one cycle after the pop of the discarded cluster
  output logic       range_drop
);

  // Offset sets, bound to a frame id at its frame start
  logic [1:0]      set_clock;
  logic [1:0][9:0] offset;

  for (genvar s = 0; s < 2; s++) begin : g_set
    olenek_clock_gate u_set_gate (
      .clk     (clk),
      .enable  (word_first & word_take & (word_f == 1'(s))),
      .scan_en (scan_en),
      .gclk    (set_clock[s])
    );

    logic [9:0] stored;

    always_ff @(posedge set_clock[s] or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= cfg_offset;
      end
    end

    assign offset[s] = stored;
  end

  // Bin and range check
  logic [10:0] bin;
  logic        in_range;

  assign bin = {2'b00, cl_pos} + {offset[cl_f][9], offset[cl_f]};
  assign in_range = bin[10:9] == 2'b00;

  // Output register
  logic       bin_valid;
  logic [8:0] bin_value;
  logic       bin_id;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_valid <= 1'b0;
      bin_value <= '0;
      bin_id <= 1'b0;
      range_drop <= 1'b0;
    end else begin
      bin_valid <= cl_valid & in_range;
      bin_value <= bin[8:0];
      bin_id <= cl_f;
      range_drop <= cl_valid & ~in_range;
    end
  end

  assign pr_valid = bin_valid & ~flush_valid[bin_id];
  assign pr_bin = bin_value;
  assign pr_f = bin_id;

endmodule
