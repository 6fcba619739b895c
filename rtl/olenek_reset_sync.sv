// Reset synchronizer, asynchronous assertion, bypassed in test mode.
module olenek_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  // The two flops hold the reset inverted, so they are set by the raw reset
  // and the output is their complement. A simulation that starts every flop
  // at zero then sees the output fall at the first clock of a reset, which
  // the asynchronous resets behind clock gates need.
  logic meta;
  logic held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b1;
      held <= 1'b1;
    end else begin
      meta <= 1'b0;
      held <= meta;
    end
  end

  // the pin drives the reset tree directly while scan patterns are applied
  assign rst_n_out = test_mode ? rst_n : ~held;

endmodule
