// Bin steering of one view from its five planes to its eight banks.
module olenek_crossbar (
  input  logic                 clk,
  input  logic                 rst_n,

  // from the five projections of the view (plane p is pr_bin[p])
  input  logic [4:0]           pr_valid,
  input  logic [4:0][8:0]      pr_bin,
  input  logic [4:0]           pr_f,

  // flush from event control, one bit per frame id
  input  logic [1:0]           flush_valid,

  // to the eight banks of the view, bank k and plane p at [k][p] of each bus,
  // so up_word bit 20k+4p+i is bit i of that update's word
  output logic [7:0][4:0]      up_valid,
  output logic [7:0][4:0][3:0] up_word,
  output logic [7:0][4:0][1:0] up_pos,
  output logic [7:0][4:0]      up_f
);

  // Crossbar register
  logic [4:0]      update_valid;
  logic [4:0][8:0] update_bin;
  logic [4:0]      update_id;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= '0;
      update_bin <= '0;
      update_id <= '0;
    end else begin
      update_valid <= pr_valid;
      update_bin <= pr_bin;
      update_id <= pr_f;
    end
  end

  // Flushed updates never reach a bank queue
  logic [4:0] update_live;

  always_comb begin
    for (int p = 0; p < 5; p++) begin
      update_live[p] = update_valid[p] & ~flush_valid[update_id[p]];
    end
  end

  // Bank select is bin[4:2], and every bank sees the same word, position and id
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      for (int p = 0; p < 5; p++) begin
        up_valid[k][p] = update_live[p] & (update_bin[p][4:2] == 3'(k));
        up_word[k][p] = update_bin[p][8:5];
        up_pos[k][p] = update_bin[p][1:0];
        up_f[k][p] = update_id[p];
      end
    end
  end

endmodule
