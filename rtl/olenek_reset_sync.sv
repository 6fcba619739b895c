// Reset synchronizer, asynchronous assertion, bypassed in test mode. With FALLING
// set it also releases a copy of the reset on the falling edge after its own
// release, for registers clocked on that edge.
module olenek_reset_sync #(
  parameter bit FALLING = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_out,
  output logic rst_n_fall_out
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

  // Falling-edge copy
  // Released from the rising edge, a falling-edge register across the die has
  // half a cycle of recovery behind the reset tree. The copy is released at the
  // falling edge beside the synchronizer and gives those registers a whole cycle.
  if (FALLING) begin : g_fall
    logic held_fall;

    always_ff @(negedge clk or negedge rst_n) begin
      if (!rst_n) begin
        held_fall <= 1'b1;
      end else begin
        held_fall <= held;
      end
    end

    assign rst_n_fall_out = test_mode ? rst_n : ~held_fall;
  end else begin : g_rise
    assign rst_n_fall_out = rst_n_out;
  end

endmodule
