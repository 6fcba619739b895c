// APB register file of the block. An access is decoded at the end of its
// setup phase and answered from registers in the access phase, so the pins
// see no logic between the APB inputs and outputs. A configuration write
// waits while a configuration transfer is starting or in flight, and a SNAP
// write waits until the core has taken the snapshot. The snapshot handshake
// runs on through an APB reset, so a SNAP write or a COUNT read that finds a
// snapshot still being taken waits until it has been. Every input that the
// decode samples changes only on a pclk edge.
module olenek_apb_regs (
  input  logic         pclk,
  input  logic         presetn,
  input  logic         scan_en,

  // APB
  input  logic [11:0]  paddr,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  // configuration set
  output logic [141:0] apb_config,
  output logic         config_written,
  input  logic         config_busy,
  input  logic         config_wait,

  // snapshot and status
  output logic         snap_request,
  input  logic         snap_busy,
  input  logic         snap_done,
  input  logic         core_live,
  input  logic         status_core_up,
  input  logic         status_ready,
  input  logic         status_bist_done,
  input  logic         status_bist_fail,
  input  logic [15:0]  status_fail_bits,
  input  logic [127:0] counter_snapshot
);

  localparam logic [31:0] ID_VALUE = 32'h4F4C5246;

  typedef enum logic [2:0] {
    IDLE,
    RESPOND,
    CONFIG_WAIT,
    SNAP_WAIT,
    SNAPSHOT_HOLD
  } state_t;

  // Address decode
  logic [9:0] word_address;
  logic [3:0] lane;
  logic       select_id;
  logic       select_offset;
  logic       select_thresh;
  logic       select_cut_sum;
  logic       select_cut_diff;
  logic       select_status;
  logic       select_fail;
  logic       select_snap;
  logic       select_count;
  logic       select_config;
  logic       mapped;
  logic       read_only;
  logic       core_state;
  logic       snapshot_access;
  logic       access_error;

  assign word_address = paddr[11:2];
  assign lane = 4'(word_address - 10'h004);
  assign select_id = word_address == 10'h000;
  assign select_offset = word_address >= 10'h004 && word_address <= 10'h00D;
  assign select_thresh = word_address == 10'h010;
  assign select_cut_sum = word_address == 10'h011;
  assign select_cut_diff = word_address == 10'h012;
  assign select_status = word_address == 10'h014;
  assign select_fail = word_address == 10'h015;
  assign select_snap = word_address == 10'h018;
  assign select_count = word_address >= 10'h020 && word_address <= 10'h027;
  assign select_config = select_offset || select_thresh || select_cut_sum || select_cut_diff;
  assign mapped = select_id || select_config || select_status || select_fail || select_snap || select_count;
  assign read_only = select_id || select_status || select_fail || select_count;
  assign core_state = select_fail || select_count || (select_snap && pwrite);
  assign snapshot_access = (select_count && !pwrite) || (select_snap && pwrite);
  assign access_error = !mapped || (pwrite && read_only) || (core_state && !status_core_up);

  // Configuration registers
  logic [9:0] offset [10];
  logic [1:0] thresh;
  logic [9:0] sum_min;
  logic [9:0] sum_max;
  logic [9:0] diff_min;
  logic [9:0] diff_max;

  // Snapshot validity
  // Set when the core has taken a snapshot since its last reset, at the pclk
  // edge that sees the acknowledge return, in any transfer state: a snapshot
  // asked for by a SNAP write that an APB reset then cut counts as well. Cleared
  // while the core is in reset. It has no APB reset, since an APB reset keeps
  // the snapshot. snap_valid_now also holds at the edge that sets it, so an
  // access decided at that edge reads the new snapshot.
  logic snap_taken;
  logic snap_valid;
  logic snap_valid_now;

  assign snap_taken = status_core_up && core_live;
  assign snap_valid_now = snap_valid || (snap_done && snap_taken);

  // Read data
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    if (select_id) begin
      read_data = ID_VALUE;
    end
    for (int index = 0; index < 10; index++) begin
      if (select_offset && lane == 4'(index)) begin
        read_data[9:0] = offset[index];
      end
    end
    if (select_thresh) begin
      read_data[1:0] = thresh;
    end
    if (select_cut_sum) begin
      read_data[9:0] = sum_min;
      read_data[25:16] = sum_max;
    end
    if (select_cut_diff) begin
      read_data[9:0] = diff_min;
      read_data[25:16] = diff_max;
    end
    if (select_status) begin
      read_data[3:0] = {status_bist_fail, status_bist_done, config_busy, status_ready};
    end
    if (select_fail) begin
      read_data[15:0] = status_fail_bits;
    end
    // The snapshot registers belong to the core clock and have no reset. They
    // change only while a snapshot request is open, so a COUNT read that finds
    // one open waits in SNAPSHOT_HOLD, and a core reset makes them read 0
    // through snap_valid, which this side clears on a pclk edge.
    if (select_count && snap_valid_now && !snap_busy) begin
      read_data[15:0] = counter_snapshot[16*word_address[2:0] +: 16];
    end
  end

  // Transfer state
  state_t state;
  logic   setup;
  logic   complete;
  logic   hold_done;

  assign setup = state == IDLE && psel;
  assign complete = state == RESPOND && psel && penable;
  assign hold_done = state == SNAPSHOT_HOLD && !snap_busy;
  assign snap_request = pwrite && select_snap &&
                        ((setup && !access_error && !snap_busy) || (hold_done && snap_taken));
  assign config_written = complete && pwrite && select_config;
  assign pready = state == RESPOND;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      state <= IDLE;
      prdata <= '0;
      pslverr <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (psel) begin
            prdata <= '0;
            pslverr <= access_error;
            if (access_error) begin
              state <= RESPOND;
            end else if (snapshot_access && snap_busy) begin
              // a snapshot asked for before an APB reset is still being taken
              state <= SNAPSHOT_HOLD;
            end else if (pwrite && select_snap) begin
              state <= SNAP_WAIT;
            end else if (pwrite && config_wait) begin
              state <= CONFIG_WAIT;
            end else begin
              state <= RESPOND;
              if (!pwrite) begin
                prdata <= read_data;
              end
            end
          end
        end
        RESPOND: begin
          state <= IDLE;
        end
        CONFIG_WAIT: begin
          if (!config_wait) begin
            state <= RESPOND;
          end
        end
        SNAP_WAIT: begin
          // A core reset during the wait clears the handshake, so the write ends with an error.
          if (!snap_busy) begin
            state <= RESPOND;
            pslverr <= !snap_taken;
          end
        end
        SNAPSHOT_HOLD: begin
          // A SNAP write makes its request now. A core reset during the wait
          // ends either access with an error, as in SNAP_WAIT.
          if (hold_done) begin
            if (!snap_taken) begin
              state <= RESPOND;
              pslverr <= 1'b1;
            end else if (pwrite) begin
              state <= SNAP_WAIT;
            end else begin
              state <= RESPOND;
              prdata <= read_data;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge pclk) begin
    if (!core_live) begin
      snap_valid <= 1'b0;
    end else if (snap_done && snap_taken) begin
      snap_valid <= 1'b1;
    end
  end

  // Register writes
  logic [9:0] write_lane;

  assign write_lane = config_written && select_offset ? 10'(1 << lane) : '0;

  for (genvar index = 0; index < 10; index++) begin : g_offset
    logic       offset_clock;
    logic [9:0] value;

    olenek_clock_gate u_offset_gate (
      .clk     (pclk),
      .enable  (write_lane[index]),
      .scan_en (scan_en),
      .gclk    (offset_clock)
    );

    always_ff @(posedge offset_clock or negedge presetn) begin
      if (!presetn) begin
        value <= '0;
      end else begin
        value <= pwdata[9:0];
      end
    end

    assign offset[index] = value;
  end

  logic thresh_clock;
  logic cut_sum_clock;
  logic cut_diff_clock;

  olenek_clock_gate u_thresh_gate (
    .clk     (pclk),
    .enable  (config_written && select_thresh),
    .scan_en (scan_en),
    .gclk    (thresh_clock)
  );

  olenek_clock_gate u_cut_sum_gate (
    .clk     (pclk),
    .enable  (config_written && select_cut_sum),
    .scan_en (scan_en),
    .gclk    (cut_sum_clock)
  );

  olenek_clock_gate u_cut_diff_gate (
    .clk     (pclk),
    .enable  (config_written && select_cut_diff),
    .scan_en (scan_en),
    .gclk    (cut_diff_clock)
  );

  always_ff @(posedge thresh_clock or negedge presetn) begin
    if (!presetn) begin
      thresh <= '0;
    end else begin
      thresh <= pwdata[1:0];
    end
  end

  always_ff @(posedge cut_sum_clock or negedge presetn) begin
    if (!presetn) begin
      sum_min <= 10'h000;
      sum_max <= 10'h3FF;
    end else begin
      sum_min <= pwdata[9:0];
      sum_max <= pwdata[25:16];
    end
  end

  always_ff @(posedge cut_diff_clock or negedge presetn) begin
    if (!presetn) begin
      diff_min <= 10'h200;
      diff_max <= 10'h1FF;
    end else begin
      diff_min <= pwdata[9:0];
      diff_max <= pwdata[25:16];
    end
  end

  // Configuration set to the crossing
  always_comb begin
    for (int index = 0; index < 10; index++) begin
      apb_config[10*index +: 10] = offset[index];
    end
    apb_config[101:100] = thresh;
    apb_config[111:102] = sum_min;
    apb_config[121:112] = sum_max;
    apb_config[131:122] = diff_min;
    apb_config[141:132] = diff_max;
  end

endmodule
