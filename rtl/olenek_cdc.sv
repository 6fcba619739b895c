// Crossings between the APB clock and the core clock. The configuration set
// and the counter snapshot each use a toggle handshake, in which a request
// toggle from the pclk domain is synchronized into the core, the core acts
// once and toggles its acknowledge back, and the data stays unchanged until
// that acknowledge has returned. Each side is reset only by its own domain's
// reset and sees the other domain's reset through a synchronizer, so no
// register is cleared asynchronously while the other clock samples it. Every
// reset of either domain leaves a full configuration transfer pending. After a
// core reset the core acts on no request until it has seen the APB side clear
// both requests for that reset, so a request level left from before a short
// core reset is never taken as a new request.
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
  output logic         config_wait,
  input  logic         snap_request,
  output logic         snap_busy,
  output logic         snap_done,
  output logic         core_live,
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

  // Core reset seen from the APB side
  // A core reset shorter than a pclk period must still clear the APB side of the
  // handshakes, so it is caught by a reset synchronizer on pclk. Its output can
  // fall at any time, so the APB registers take it only through a second
  // synchronizer and act on it at a pclk edge.
  logic core_reset_apb_n;

  olenek_reset_sync u_core_reset_capture (
    .clk            (pclk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .rst_n_out      (core_reset_apb_n),
    .rst_n_fall_out ()
  );

  olenek_sync u_core_live_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (core_reset_apb_n),
    .q     (core_live)
  );

  // Configuration request, APB side
  // The copy of the set is taken one pclk edge before the request toggles. An APB
  // reset that meets the copy clears config_start_taken first, so a copy that the
  // reset may have cut is never announced to the core. The request toggle itself
  // has no APB reset: the handshake runs on through an APB reset, and only the
  // core reset, seen through core_live, clears it.
  logic handshake_live;
  logic config_pending;
  logic config_start;
  logic config_start_taken;
  logic config_request;
  logic config_ack;
  logic config_ack_apb;
  logic config_in_flight;

  olenek_sync u_config_ack_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (config_ack),
    .q     (config_ack_apb)
  );

  assign config_in_flight = config_start_taken || config_request != config_ack_apb;
  assign config_start = handshake_live && config_pending && !config_in_flight;
  assign config_busy = config_pending || config_in_flight;

  // A write waits for a transfer that is pending or in flight, but never while
  // the core is in reset.
  assign config_wait = core_live && config_busy;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      handshake_live <= 1'b0;
      config_pending <= 1'b1;
      config_start_taken <= 1'b0;
    end else begin
      handshake_live <= core_live;
      if (config_written || !core_live) begin
        config_pending <= 1'b1;
      end else if (config_start) begin
        config_pending <= 1'b0;
      end
      config_start_taken <= config_start && core_live;
    end
  end

  always_ff @(posedge pclk) begin
    if (!core_live) begin
      config_request <= 1'b0;
    end else if (config_start_taken) begin
      config_request <= !config_request;
    end
  end

  // Requests cleared
  // Rises at the pclk edge at which the core reset clears config_request and
  // snap_toggle, and stays high while it holds them at 0. Neither request can
  // toggle before the pclk edge after it falls.
  logic handshake_cleared;

  always_ff @(posedge pclk) begin
    handshake_cleared <= !core_live;
  end

  // Handshakes open, core side
  // A core reset shorter than the APB side's view of it ends while the requests
  // still stand at their levels from before the reset. The core therefore holds
  // both acknowledges at their reset values, and acts on no request, until it has
  // seen handshake_cleared after its own reset. handshake_open follows the
  // synchronizer by one clk edge, so that the request synchronizers, which took
  // the cleared levels at the same pclk edge, have settled by then.
  logic handshake_cleared_core;
  logic handshake_open;

  olenek_sync u_handshake_cleared_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (handshake_cleared),
    .q     (handshake_cleared_core)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      handshake_open <= 1'b0;
    end else if (handshake_cleared_core) begin
      handshake_open <= 1'b1;
    end
  end

  // Configuration load, core side
  logic config_request_core;
  logic config_load;

  olenek_sync u_config_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (config_request),
    .q     (config_request_core)
  );

  assign config_load = handshake_open && config_request_core != config_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_ack <= 1'b0;
    end else if (handshake_open) begin
      config_ack <= config_request_core;
    end
  end

  // Transfer source
  // The copy has no reset, so an APB reset during a transfer cannot hand the core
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
  // As with the configuration, the toggle follows the decoded request by one
  // edge and has no APB reset.
  logic snap_request_taken;
  logic snap_toggle;
  logic snap_ack;
  logic snap_ack_apb;

  olenek_sync u_snap_ack_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (snap_ack),
    .q     (snap_ack_apb)
  );

  assign snap_busy = snap_request_taken || snap_toggle != snap_ack_apb;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      snap_request_taken <= 1'b0;
    end else begin
      snap_request_taken <= snap_request && core_live;
    end
  end

  always_ff @(posedge pclk) begin
    if (!core_live) begin
      snap_toggle <= 1'b0;
    end else if (snap_request_taken) begin
      snap_toggle <= !snap_toggle;
    end
  end

  // Snapshot taken, APB side
  // A request that has toggled stays open until its acknowledge has returned.
  // snap_done marks the pclk edge that first sees it closed, whatever the
  // transfer that asked for it has become, so a snapshot asked for before an APB
  // reset is recorded when it has been taken. A request that an APB reset cut
  // before it toggled never opens. snap_open_seen has no APB reset, and the core
  // reset clears it, so the clearing of both sides by a core reset ends no
  // request.
  logic snap_open;
  logic snap_open_seen;

  assign snap_open = snap_toggle != snap_ack_apb;
  assign snap_done = snap_open_seen && !snap_open;

  always_ff @(posedge pclk) begin
    snap_open_seen <= core_live && snap_open;
  end

  // Snapshot, core side
  // snap_take enables the snapshot's clock gate. It comes from one register, so
  // a core reset can only end it cleanly, never pulse it. As with the
  // configuration, nothing happens before handshake_open.
  logic snap_toggle_core;

  olenek_sync u_snap_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (snap_toggle),
    .q     (snap_toggle_core)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_ack <= 1'b0;
      snap_take <= 1'b0;
    end else begin
      if (handshake_open) begin
        snap_ack <= snap_toggle_core;
      end
      snap_take <= handshake_open && snap_toggle_core != snap_ack;
    end
  end

  // Core status into the APB domain
  // These synchronizers have no reset, so the APB side follows the core's state
  // through an APB reset as well.
  olenek_sync u_core_up_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (core_up),
    .q     (status_core_up)
  );

  olenek_sync u_ready_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (core_ready),
    .q     (status_ready)
  );

  for (genvar bank = 0; bank < 16; bank++) begin : g_fail_sync
    olenek_sync u_sync (
      .clk   (pclk),
      .rst_n (1'b1),
      .d     (bist_fail_bits[bank]),
      .q     (status_fail_bits[bank])
    );
  end

  // BIST result
  // bist_done and bist_fail change on the same clk edge, but their synchronizers
  // can resolve a pclk edge apart. STATUS bit 2 therefore rises two edges after
  // its synchronizer and falls with it, and bit 3 falls two edges after its own,
  // so every read with bit 2 set shows the settled bist_fail.
  logic       bist_done_apb;
  logic       bist_fail_apb;
  logic [1:0] bist_done_delay;
  logic [1:0] bist_fail_delay;

  olenek_sync u_bist_done_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (bist_done),
    .q     (bist_done_apb)
  );

  olenek_sync u_bist_fail_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (bist_fail),
    .q     (bist_fail_apb)
  );

  always_ff @(posedge pclk) begin
    bist_done_delay <= {bist_done_delay[0], bist_done_apb};
    bist_fail_delay <= {bist_fail_delay[0], bist_fail_apb};
  end

  assign status_bist_done = bist_done_apb && (&bist_done_delay);
  assign status_bist_fail = status_bist_done && (bist_fail_apb || (|bist_fail_delay));

endmodule
