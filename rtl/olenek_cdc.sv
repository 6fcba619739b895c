// Crossings between the APB clock and the core clock. The configuration set
// and the counter snapshot each use a toggle handshake, in which a request
// toggle from the pclk domain is synchronized into the core, the core acts
// once and toggles its acknowledge back, and the data stays unchanged until
// that acknowledge has returned. Either domain's reset clears the handshake
// state, and every reset leaves a full configuration transfer pending.
module olenek_cdc #(
  // must equal the reset values of the APB configuration registers
  parameter logic [141:0] CONFIG_RESET = {10'h1FF, 10'h200, 10'h3FF, 10'h000, 2'b00, 100'h0}
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         test_mode,
  input  logic         scan_en,

  // APB side
  input  logic [141:0] apb_config,
  input  logic         config_written,
  output logic         config_busy,
  input  logic         snap_request,
  output logic         snap_busy,
  output logic         status_core_up,
  output logic         status_ready,
  output logic         status_bist_done,
  output logic         status_bist_fail,
  output logic [15:0]  status_fail_bits,

  // core side
  output logic [141:0] core_config,
  output logic         config_valid,
  output logic         snap_take,
  input  logic         core_up,
  input  logic         core_ready,
  input  logic         bist_done,
  input  logic         bist_fail,
  input  logic [15:0]  bist_fail_bits
);

  // Handshake resets
  // Both resets clear the handshake state on both sides, so each side gets
  // the combination of the two, released through its own synchronizer.
  logic either_reset_n;
  logic handshake_core_rst_n;
  logic handshake_apb_rst_n;

  assign either_reset_n = rst_n & presetn;

  olenek_reset_sync u_core_handshake_reset (
    .clk       (clk),
    .rst_n          (either_reset_n),
    .test_mode      (test_mode),
    .rst_n_out      (handshake_core_rst_n),
    .rst_n_fall_out ()
  );

  olenek_reset_sync u_apb_handshake_reset (
    .clk       (pclk),
    .rst_n          (either_reset_n),
    .test_mode      (test_mode),
    .rst_n_out      (handshake_apb_rst_n),
    .rst_n_fall_out ()
  );

  // Configuration request, APB side
  logic config_pending;
  logic config_request;
  logic config_ack;
  logic config_ack_apb;
  logic config_in_flight;
  logic config_start;
  logic handshake_live;

  olenek_sync u_config_ack_sync (
    .clk   (pclk),
    .rst_n (handshake_apb_rst_n),
    .d     (config_ack),
    .q     (config_ack_apb)
  );

  assign config_in_flight = config_request != config_ack_apb;
  assign config_start = handshake_live && config_pending && !config_in_flight;
  assign config_busy = config_pending || config_in_flight;

  // A reset leaves a transfer pending, which starts once both domains are out of reset.
  always_ff @(posedge pclk or negedge handshake_apb_rst_n) begin
    if (!handshake_apb_rst_n) begin
      handshake_live <= 1'b0;
      config_pending <= 1'b1;
      config_request <= 1'b0;
    end else begin
      handshake_live <= 1'b1;
      if (config_written) begin
        config_pending <= 1'b1;
      end else if (config_start) begin
        config_pending <= 1'b0;
      end
      if (config_start) begin
        config_request <= !config_request;
      end
    end
  end

  // Configuration load, core side
  logic config_request_core;
  logic config_load;

  olenek_sync u_config_request_sync (
    .clk   (clk),
    .rst_n (handshake_core_rst_n),
    .d     (config_request),
    .q     (config_request_core)
  );

  assign config_load = config_request_core != config_ack;

  always_ff @(posedge clk or negedge handshake_core_rst_n) begin
    if (!handshake_core_rst_n) begin
      config_ack <= 1'b0;
    end else begin
      config_ack <= config_request_core;
    end
  end

  // Transfer source
  // The set is copied when a transfer starts and the core loads the copy. The
  // copy has no reset, so an APB reset during a transfer cannot hand the core
  // a mix of programmed and reset values.
  logic         source_clock;
  logic [141:0] config_source;

  olenek_clock_gate u_source_gate (
    .clk     (pclk),
    .enable  (config_start),
    .scan_en (scan_en),
    .gclk    (source_clock)
  );

  always_ff @(posedge source_clock) begin
    config_source <= apb_config;
  end

  // Core configuration register
  logic config_clock;
  logic config_arrived;
  logic apb_up;

  olenek_clock_gate u_config_gate (
    .clk     (clk),
    .enable  (config_load),
    .scan_en (scan_en),
    .gclk    (config_clock)
  );

  always_ff @(posedge config_clock or negedge rst_n) begin
    if (!rst_n) begin
      core_config <= CONFIG_RESET;
    end else begin
      core_config <= config_source;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_arrived <= 1'b0;
    end else if (config_load) begin
      config_arrived <= 1'b1;
    end
  end

  // APB domain out of reset, seen from the core
  logic apb_active;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      apb_active <= 1'b0;
    end else begin
      apb_active <= 1'b1;
    end
  end

  olenek_sync u_apb_up_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (apb_active),
    .q     (apb_up)
  );

  // While the APB domain is in reset the core runs on its own reset values,
  // which equal the APB reset values.
  assign config_valid = config_arrived || !apb_up;

  // Snapshot request, APB side
  logic snap_toggle;
  logic snap_ack;
  logic snap_ack_apb;

  olenek_sync u_snap_ack_sync (
    .clk   (pclk),
    .rst_n (handshake_apb_rst_n),
    .d     (snap_ack),
    .q     (snap_ack_apb)
  );

  assign snap_busy = snap_toggle != snap_ack_apb;

  always_ff @(posedge pclk or negedge handshake_apb_rst_n) begin
    if (!handshake_apb_rst_n) begin
      snap_toggle <= 1'b0;
    end else if (snap_request) begin
      snap_toggle <= !snap_toggle;
    end
  end

  // Snapshot, core side
  logic snap_toggle_core;

  olenek_sync u_snap_request_sync (
    .clk   (clk),
    .rst_n (handshake_core_rst_n),
    .d     (snap_toggle),
    .q     (snap_toggle_core)
  );

  assign snap_take = snap_toggle_core != snap_ack;

  always_ff @(posedge clk or negedge handshake_core_rst_n) begin
    if (!handshake_core_rst_n) begin
      snap_ack <= 1'b0;
    end else begin
      snap_ack <= snap_toggle_core;
    end
  end

  // Core status into the APB domain
  // The fail bits are sticky and independent of each other, so each has its own synchronizer.
  olenek_sync u_core_up_sync (
    .clk   (pclk),
    .rst_n (handshake_apb_rst_n),
    .d     (core_up),
    .q     (status_core_up)
  );

  olenek_sync u_ready_sync (
    .clk   (pclk),
    .rst_n (handshake_apb_rst_n),
    .d     (core_ready),
    .q     (status_ready)
  );

  olenek_sync u_bist_done_sync (
    .clk   (pclk),
    .rst_n (handshake_apb_rst_n),
    .d     (bist_done),
    .q     (status_bist_done)
  );

  olenek_sync u_bist_fail_sync (
    .clk   (pclk),
    .rst_n (handshake_apb_rst_n),
    .d     (bist_fail),
    .q     (status_bist_fail)
  );

  for (genvar bank = 0; bank < 16; bank++) begin : g_fail_sync
    olenek_sync u_sync (
      .clk   (pclk),
      .rst_n (handshake_apb_rst_n),
      .d     (bist_fail_bits[bank]),
      .q     (status_fail_bits[bank])
    );
  end

endmodule
