// Olenek-RF road finder, top level.
module olenek_rf #(
  parameter int ROAD_DEPTH = 6,
  parameter int QDEPTH = 6
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          pclk,
  input  logic          presetn,

  // hit lanes
  input  logic [159:0]  hit_data,
  input  logic [9:0]    hit_valid,
  input  logic [11:0]   hit_bx,
  input  logic          hit_eoe,

  // trigger word
  output logic [63:0]   trig_word,
  output logic          trig_valid,

  // APB
  input  logic [11:0]   paddr,
  input  logic          psel,
  input  logic          penable,
  input  logic          pwrite,
  input  logic [31:0]   pwdata,
  output logic [31:0]   prdata,
  output logic          pready,
  output logic          pslverr,

  // test
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [8:0]    scan_in,
  output logic [8:0]    scan_out,
  input  logic          bist_en,
  input  logic          bist_start,
  output logic          bist_done,
  output logic          bist_fail
);

  // Scan chains are stitched in the layout.
  assign scan_out = '0;

  // Resets
  logic core_rst_n;
  logic core_rst_n_fall;
  logic apb_rst_n;

  olenek_reset_sync #(
    .FALLING(1'b1)
  ) u_core_reset_sync (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .rst_n_out      (core_rst_n),
    .rst_n_fall_out (core_rst_n_fall)
  );

  olenek_reset_sync u_apb_reset_sync (
    .clk            (pclk),
    .rst_n          (presetn),
    .test_mode      (test_mode),
    .rst_n_out      (apb_rst_n),
    .rst_n_fall_out ()
  );

  // Configuration
  logic [141:0] apb_config;
  logic [141:0] core_config;
  logic         config_written;
  logic         config_busy;
  logic         config_wait;
  logic         config_valid;

  // Counter snapshot and status
  logic         snap_request;
  logic         snap_busy;
  logic         snap_done;
  logic         snap_take;
  logic         core_live;
  logic [127:0] counter_snapshot;
  logic         status_core_up;
  logic         status_ready;
  logic         status_bist_done;
  logic         status_bist_fail;
  logic [15:0]  status_fail_bits;
  logic         core_up;
  logic         core_ready;

  // Event control
  logic         word_take;
  logic         word_first;
  logic         word_last;
  logic         word_f;
  logic [1:0]   flush_valid;
  logic [14:0]  number_f0;
  logic [14:0]  number_f1;
  logic [14:0]  cur_number;
  logic [3:0]   scan_slot;
  logic [10:0]  scan_tag;
  logic         refresh_credit;
  logic         init_valid;
  logic [7:0]   init_addr;
  logic [1:0]   flush_valid_next;
  logic [1:0]   flush_drop_next;
  logic         prio_f_next;
  logic         scan_valid_next;
  logic [3:0]   scan_word_next;
  logic         bank_hold_next;
  logic [1:0]   scan_thresh;
  logic [9:0]   cut_sum_min;
  logic [9:0]   cut_sum_max;
  logic [9:0]   cut_diff_min;
  logic [9:0]   cut_diff_max;
  logic         count_trigger;
  logic         count_error;
  logic         count_truncated;
  logic         count_dropped;
  logic         count_overflow;
  logic         count_ignored;

  // Lanes, lane p is index p
  logic [9:0]        cl_valid;
  logic [9:0][8:0]   cl_pos;
  logic [9:0]        cl_f;
  logic [9:0]        trunc;
  logic [9:0]        trunc_f;
  logic [9:0]        qdrop;
  logic [9:0]        qdrop_f;
  logic [9:0]        pr_valid;
  logic [9:0][8:0]   pr_bin;
  logic [9:0]        pr_f;
  logic [9:0]        range_drop;

  // Banks, bank k of view v is index 8v + k
  logic [15:0][4:0]      up_valid;
  logic [15:0][4:0][3:0] up_word;
  logic [15:0][4:0][1:0] up_pos;
  logic [15:0][4:0]      up_f;
  logic [15:0][19:0]     bank_masks;
  logic [15:0]           bank_masks_valid;
  logic [15:0][3:0]      bank_masks_word;
  logic [15:0][1:0]      bank_drop;
  logic [15:0]           bank_parity_err;
  logic [15:0]           bank_fail;

  logic [15:0][1:0]      bank_flush_valid;
  logic [15:0][1:0]      bank_flush_drop;
  logic [15:0]           bank_prio_f;
  logic [15:0]           bank_scan_valid;
  logic [15:0][3:0]      bank_scan_word;
  logic [15:0]           bank_hold;

  // Road lists, view v is index v
  logic [1:0][ROAD_DEPTH*9-1:0] roads;
  logic [1:0][3:0]              road_count;
  logic [1:0]                   road_overflow;
  logic [1:0]                   road_done;
  logic [47:0]                  pair_fields;
  logic                         pair_done;

  // Memory BIST broadcast
  logic         mbist_run;
  logic         mbist_clear;
  logic         mbist_port;
  logic         mbist_read;
  logic         mbist_write;
  logic [7:0]   mbist_addr;
  logic         mbist_checker;
  logic         mbist_invert;
  logic         mbist_mask;
  logic [15:0]  bist_fail_bits;

  olenek_event_ctrl u_event_ctrl (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .hit_valid        (hit_valid),
    .hit_bx           (hit_bx),
    .hit_eoe          (hit_eoe),
    .bist_en          (bist_en),
    .config_valid     (config_valid),
    .event_config     (core_config[141:100]),
    .core_up          (core_up),
    .core_ready       (core_ready),
    .count_ignored    (count_ignored),
    .word_take        (word_take),
    .word_first       (word_first),
    .word_last        (word_last),
    .word_f           (word_f),
    .flush_valid      (flush_valid),
    .number_f0        (number_f0),
    .number_f1        (number_f1),
    .cur_number       (cur_number),
    .scan_slot        (scan_slot),
    .scan_tag         (scan_tag),
    .refresh_credit   (refresh_credit),
    .init_valid       (init_valid),
    .init_addr        (init_addr),
    .flush_valid_next (flush_valid_next),
    .flush_drop_next  (flush_drop_next),
    .prio_f_next      (prio_f_next),
    .scan_valid_next  (scan_valid_next),
    .scan_word_next   (scan_word_next),
    .bank_hold_next   (bank_hold_next),
    .trunc            (trunc),
    .trunc_f          (trunc_f),
    .qdrop            (qdrop),
    .qdrop_f          (qdrop_f),
    .bank_drop        (bank_drop),
    .scan_thresh      (scan_thresh),
    .cut_sum_min      (cut_sum_min),
    .cut_sum_max      (cut_sum_max),
    .cut_diff_min     (cut_diff_min),
    .cut_diff_max     (cut_diff_max),
    .road_done        (road_done),
    .road_overflow    (road_overflow),
    .pair_done        (pair_done),
    .pair_fields      (pair_fields),
    .trig_word        (trig_word),
    .trig_valid       (trig_valid),
    .count_trigger    (count_trigger),
    .count_error      (count_error),
    .count_truncated  (count_truncated),
    .count_dropped    (count_dropped),
    .count_overflow   (count_overflow)
  );

  olenek_cluster_finder u_cluster [9:0] (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .hit_data    (hit_data),
    .hit_valid   (hit_valid),
    .word_take   (word_take),
    .word_first  (word_first),
    .word_last   (word_last),
    .word_f      (word_f),
    .flush_valid (flush_valid),
    .cl_valid    (cl_valid),
    .cl_pos      (cl_pos),
    .cl_f        (cl_f),
    .trunc       (trunc),
    .trunc_f     (trunc_f),
    .qdrop       (qdrop),
    .qdrop_f     (qdrop_f)
  );

  olenek_projection u_projection [9:0] (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .word_take   (word_take),
    .word_first  (word_first),
    .word_f      (word_f),
    .cfg_offset  (core_config[99:0]),
    .cl_valid    (cl_valid),
    .cl_pos      (cl_pos),
    .cl_f        (cl_f),
    .flush_valid (flush_valid),
    .pr_valid    (pr_valid),
    .pr_bin      (pr_bin),
    .pr_f        (pr_f),
    .range_drop  (range_drop)
  );

  olenek_crossbar u_crossbar [1:0] (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .pr_valid    (pr_valid),
    .pr_bin      (pr_bin),
    .pr_f        (pr_f),
    .flush_valid (flush_valid),
    .up_valid    (up_valid),
    .up_word     (up_word),
    .up_pos      (up_pos),
    .up_f        (up_f)
  );

  // Each bank takes the issue schedule from a copy of its own, registered from
  // event control's next-state values. The wire across the die then ends at
  // a register beside the bank instead of running into its issue logic, and
  // every copy holds in each cycle what one register in event control would.
  for (genvar bank = 0; bank < 16; bank++) begin : g_schedule
    logic [1:0] flush_valid_copy;
    logic [1:0] flush_drop_copy;
    logic       prio_f_copy;
    logic       scan_valid_copy;
    logic [3:0] scan_word_copy;
    logic       bank_hold_copy;

    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        flush_valid_copy <= '0;
        flush_drop_copy <= '0;
        prio_f_copy <= 1'b0;
        scan_valid_copy <= 1'b0;
        scan_word_copy <= '0;
        bank_hold_copy <= 1'b1;
      end else begin
        flush_valid_copy <= flush_valid_next;
        flush_drop_copy <= flush_drop_next;
        prio_f_copy <= prio_f_next;
        scan_valid_copy <= scan_valid_next;
        scan_word_copy <= scan_word_next;
        bank_hold_copy <= bank_hold_next;
      end
    end

    assign bank_flush_valid[bank] = flush_valid_copy;
    assign bank_flush_drop[bank] = flush_drop_copy;
    assign bank_prio_f[bank] = prio_f_copy;
    assign bank_scan_valid[bank] = scan_valid_copy;
    assign bank_scan_word[bank] = scan_word_copy;
    assign bank_hold[bank] = bank_hold_copy;
  end

  olenek_bank #(
    .QDEPTH (QDEPTH)
  ) u_bank [15:0] (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .up_valid         (up_valid),
    .up_word          (up_word),
    .up_pos           (up_pos),
    .up_f             (up_f),
    .flush_valid      (bank_flush_valid),
    .flush_drop       (bank_flush_drop),
    .prio_f           (bank_prio_f),
    .number_f0        (number_f0),
    .number_f1        (number_f1),
    .cur_number       (cur_number),
    .scan_valid       (bank_scan_valid),
    .scan_word        (bank_scan_word),
    .scan_slot        (scan_slot),
    .scan_tag         (scan_tag),
    .refresh_credit   (refresh_credit),
    .bank_hold        (bank_hold),
    .init_valid       (init_valid),
    .init_addr        (init_addr),
    .scan_masks       (bank_masks),
    .scan_masks_valid (bank_masks_valid),
    .scan_masks_word  (bank_masks_word),
    .drop             (bank_drop),
    .parity_err       (bank_parity_err),
    .mbist_run        (mbist_run),
    .mbist_clear      (mbist_clear),
    .mbist_port       (mbist_port),
    .mbist_read       (mbist_read),
    .mbist_write      (mbist_write),
    .mbist_addr       (mbist_addr),
    .mbist_checker    (mbist_checker),
    .mbist_invert     (mbist_invert),
    .mbist_mask       (mbist_mask),
    .mbist_fail       (bank_fail)
  );

  // The eight banks of a view run in lockstep, so the road finder takes the
  // valid and word index of its view's bank 0.
  olenek_road_finder #(
    .ROAD_DEPTH (ROAD_DEPTH)
  ) u_road_finder [1:0] (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .masks          (bank_masks),
    .masks_valid    ({bank_masks_valid[8], bank_masks_valid[0]}),
    .masks_word     ({bank_masks_word[8], bank_masks_word[0]}),
    .threshold_four (scan_thresh),
    .roads          (roads),
    .road_count     (road_count),
    .overflow       (road_overflow),
    .done           (road_done)
  );

  olenek_pairing #(
    .ROAD_DEPTH (ROAD_DEPTH)
  ) u_pairing (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .start        (road_done[0]),
    .u_roads      (roads[0]),
    .u_count      (road_count[0]),
    .v_roads      (roads[1]),
    .v_count      (road_count[1]),
    .cut_sum_min  (cut_sum_min),
    .cut_sum_max  (cut_sum_max),
    .cut_diff_min (cut_diff_min),
    .cut_diff_max (cut_diff_max),
    .fields       (pair_fields),
    .done         (pair_done)
  );

  olenek_mbist_ctrl u_mbist (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .rst_n_fall    (core_rst_n_fall),
    .bist_en       (bist_en),
    .bist_start    (bist_start),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .bank_fail     (bank_fail),
    .fail          (bist_fail_bits),
    .mbist_run     (mbist_run),
    .mbist_clear   (mbist_clear),
    .mbist_port    (mbist_port),
    .mbist_read    (mbist_read),
    .mbist_write   (mbist_write),
    .mbist_addr    (mbist_addr),
    .mbist_checker (mbist_checker),
    .mbist_invert  (mbist_invert),
    .mbist_mask    (mbist_mask)
  );

  olenek_counters u_counters (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .count_trigger   (count_trigger),
    .count_error     (count_error),
    .count_truncated (count_truncated),
    .count_dropped   (count_dropped),
    .count_overflow  (count_overflow),
    .parity_err      (bank_parity_err),
    .range_drop      (range_drop),
    .count_ignored   (count_ignored),
    .snap_take       (snap_take),
    .snapshot        (counter_snapshot)
  );

  olenek_apb_regs u_apb_regs (
    .pclk             (pclk),
    .presetn          (apb_rst_n),
    .scan_en          (scan_en),
    .paddr            (paddr),
    .psel             (psel),
    .penable          (penable),
    .pwrite           (pwrite),
    .pwdata           (pwdata),
    .prdata           (prdata),
    .pready           (pready),
    .pslverr          (pslverr),
    .apb_config       (apb_config),
    .config_written   (config_written),
    .config_busy      (config_busy),
    .config_wait      (config_wait),
    .snap_request     (snap_request),
    .snap_busy        (snap_busy),
    .snap_done        (snap_done),
    .core_live        (core_live),
    .status_core_up   (status_core_up),
    .status_ready     (status_ready),
    .status_bist_done (status_bist_done),
    .status_bist_fail (status_bist_fail),
    .status_fail_bits (status_fail_bits),
    .counter_snapshot (counter_snapshot)
  );

  olenek_cdc u_cdc (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .pclk             (pclk),
    .presetn          (apb_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .apb_config       (apb_config),
    .config_written   (config_written),
    .config_busy      (config_busy),
    .config_wait      (config_wait),
    .snap_request     (snap_request),
    .snap_busy        (snap_busy),
    .snap_done        (snap_done),
    .core_live        (core_live),
    .status_core_up   (status_core_up),
    .status_ready     (status_ready),
    .status_bist_done (status_bist_done),
    .status_bist_fail (status_bist_fail),
    .status_fail_bits (status_fail_bits),
    .core_config      (core_config),
    .config_valid     (config_valid),
    .snap_take        (snap_take),
    .core_up          (core_up),
    .core_ready       (core_ready),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .bist_fail_bits   (bist_fail_bits)
  );

endmodule
