// Saturating error counters driven past their limits and compared with the model after every cycle.
module olenek_rf_saturation_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD_NS = 6.25;
  localparam real PCLK_PERIOD_NS = 20.0;
  localparam real PCLK_OFFSET_NS = 4.91;
  localparam int APB_TIMEOUT_PCLK = 2000;
  localparam int CORE_UP_TIMEOUT_READS = 200;
  localparam int STEPS_MAX = 1024;
  localparam int CHECKS_MAX = 64;
  localparam int REPORT_LIMIT = 500;

  localparam logic [11:0] ADDR_STATUS = 12'h050;
  localparam logic [11:0] ADDR_SNAP = 12'h060;
  localparam logic [11:0] ADDR_COUNT_0 = 12'h080;

  // step codes, as tests/saturation/saturation_cases.py writes them
  localparam logic [3:0] OP_CYCLE = 4'd0;
  localparam logic [3:0] OP_PRELOAD = 4'd1;
  localparam logic [3:0] OP_CORE_RESET = 4'd2;
  localparam logic [3:0] OP_APB_READ = 4'd3;
  localparam logic [3:0] OP_APB_SNAP = 4'd4;
  localparam logic [3:0] OP_END = 4'd15;

  // flags of an expected row, above the counters and the snapshot
  localparam int SNAPSHOT_KNOWN = 256;
  localparam int SNAP_VALID = 257;
  localparam int SNAP_WRITTEN = 258;

  // design ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic pclk = 1'b0;
  logic presetn = 1'b1;
  logic [159:0] hit_data = '0;
  logic [9:0] hit_valid = '0;
  logic [11:0] hit_bx = '0;
  logic hit_eoe = 1'b0;
  wire [63:0] trig_word;
  wire trig_valid;
  logic [11:0] paddr = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;
  logic bist_en = 1'b0;
  logic bist_start = 1'b0;
  wire bist_done;
  wire bist_fail;

  olenek_rf dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .hit_data(hit_data),
    .hit_valid(hit_valid),
    .hit_bx(hit_bx),
    .hit_eoe(hit_eoe),
    .trig_word(trig_word),
    .trig_valid(trig_valid),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bist_en(bist_en),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // Clocks
  initial begin
    forever begin
      #(CLK_PERIOD_NS / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(PCLK_OFFSET_NS);
    forever begin
      #(PCLK_PERIOD_NS / 2.0);
      pclk = ~pclk;
    end
  end

  // Increments of the current step
  // The forces below follow these variables, so they are set at a falling edge and
  // taken by the next rising edge.
  logic [1:0] drive_kind = '0;
  logic drive_truncated = 1'b0;
  logic drive_dropped = 1'b0;
  logic drive_overflow = 1'b0;
  logic drive_ignored = 1'b0;
  logic [15:0] drive_parity = '0;
  logic [9:0] drive_range = '0;
  logic drive_snap = 1'b0;
  logic [7:0] preload_mask = '0;
  logic [15:0] preload_word = '0;

`ifdef GATE
  // Names of the netlist's counter, snapshot, source and handshake registers, found by the runner
  `include "netlist_access.svh"
`else
  // The counters' inputs, with the kinds of the event line decoded as the event control does
  task automatic force_sources();
    force dut.u_counters.count_trigger = drive_kind != 2'd0;
    force dut.u_counters.count_error = drive_kind == 2'd2;
    force dut.u_counters.count_truncated = drive_kind == 2'd3 && drive_truncated;
    force dut.u_counters.count_dropped = drive_kind == 2'd3 && drive_dropped;
    force dut.u_counters.count_overflow = drive_kind == 2'd3 && drive_overflow;
    force dut.u_counters.count_ignored = drive_ignored;
    force dut.u_counters.parity_err = drive_parity;
    force dut.u_counters.range_drop = drive_range;
    force dut.u_counters.snap_take = drive_snap;
  endtask

  task automatic release_sources();
    release dut.u_counters.count_trigger;
    release dut.u_counters.count_error;
    release dut.u_counters.count_truncated;
    release dut.u_counters.count_dropped;
    release dut.u_counters.count_overflow;
    release dut.u_counters.count_ignored;
    release dut.u_counters.parity_err;
    release dut.u_counters.range_drop;
    release dut.u_counters.snap_take;
  endtask

  // A SNAP write lets the handshake's own snap_take through.
  task automatic release_snap_take();
    release dut.u_counters.snap_take;
  endtask

  task automatic force_snap_take();
    force dut.u_counters.snap_take = drive_snap;
  endtask

  function automatic logic core_live();
    return dut.u_cdc.core_live;
  endfunction

  task automatic deposit_snap_valid();
    force dut.u_apb_regs.snap_valid = 1'b1;
    release dut.u_apb_regs.snap_valid;
  endtask

  function automatic logic [15:0] counter_value(int index);
    case (index)
      0: return dut.u_counters.g_counter[0].value;
      1: return dut.u_counters.g_counter[1].value;
      2: return dut.u_counters.g_counter[2].value;
      3: return dut.u_counters.g_counter[3].value;
      4: return dut.u_counters.g_counter[4].value;
      5: return dut.u_counters.g_counter[5].value;
      6: return dut.u_counters.g_counter[6].value;
      7: return dut.u_counters.g_counter[7].value;
      default: return 'x;
    endcase
  endfunction

  function automatic logic [127:0] snapshot_value();
    return dut.u_counters.snapshot;
  endfunction

  // Deposit into the value registers
  // A force released at once leaves the value in the register until its next clock,
  // without a second procedural writer beside the counter's always_ff.
  `define SATURATION_DEPOSIT(index) \
    if (preload_mask[index]) begin \
      force dut.u_counters.g_counter[index].value = preload_word; \
      release dut.u_counters.g_counter[index].value; \
    end

  task automatic preload_start();
    `SATURATION_DEPOSIT(0)
    `SATURATION_DEPOSIT(1)
    `SATURATION_DEPOSIT(2)
    `SATURATION_DEPOSIT(3)
    `SATURATION_DEPOSIT(4)
    `SATURATION_DEPOSIT(5)
    `SATURATION_DEPOSIT(6)
    `SATURATION_DEPOSIT(7)
  endtask
  `undef SATURATION_DEPOSIT

  task automatic preload_end();
  endtask

  task automatic drive_start();
  endtask

  task automatic drive_end();
  endtask
`endif

  // APB
  task automatic apb_access(input logic write, input logic [11:0] address, inout logic [31:0] data,
                            output logic error);
    int waited;
    @(negedge pclk);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address;
    pwdata <= write ? data : '0;
    @(negedge pclk);
    penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (pready !== 1'b1 && waited < APB_TIMEOUT_PCLK);
    if (pready !== 1'b1) begin
      $display("SATURATION NO VERDICT: no pready within %0d pclk cycles at address %03h", APB_TIMEOUT_PCLK,
               address);
      $finish;
    end
    if (!write) begin
      data = prdata;
    end
    error = pslverr;
    @(negedge pclk);
    psel <= 1'b0;
    penable <= 1'b0;
    pwrite <= 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    data = '0;
    apb_access(1'b0, address, data, error);
  endtask

  // The COUNT registers answer with an error until the core is up after a reset.
  task automatic read_count(input int index, output logic [31:0] data);
    logic error;
    for (int attempt = 0; attempt < CORE_UP_TIMEOUT_READS; attempt++) begin
      apb_read(ADDR_COUNT_0 + 12'(4 * index), data, error);
      if (error === 1'b0) begin
        return;
      end
    end
    $display("SATURATION NO VERDICT: COUNT_%0d still answers with an error after %0d reads", index,
             CORE_UP_TIMEOUT_READS);
    $finish;
  endtask

  // A SNAP write also ends with an error while the APB side still sees the core in reset.
  task automatic write_snap();
    logic [31:0] data;
    logic error;
    for (int attempt = 0; attempt < CORE_UP_TIMEOUT_READS; attempt++) begin
      data = '0;
      apb_access(1'b1, ADDR_SNAP, data, error);
      if (error === 1'b0) begin
        return;
      end
    end
    $display("SATURATION NO VERDICT: SNAP still answers with an error after %0d writes", CORE_UP_TIMEOUT_READS);
    $finish;
  endtask

  // snap_valid is cleared while core_live is low, which lasts a few pclk edges past a
  // core reset, so a deposit must come after it.
  task automatic wait_core_live();
    for (int waited = 0; waited < APB_TIMEOUT_PCLK && core_live() !== 1'b1; waited++) begin
      @(posedge pclk);
    end
    if (core_live() !== 1'b1) begin
      $display("SATURATION NO VERDICT: core_live still low after %0d pclk cycles", APB_TIMEOUT_PCLK);
      $finish;
    end
  endtask

  task automatic wait_ready();
    logic [31:0] status;
    logic error;
    for (int attempt = 0; attempt < CORE_UP_TIMEOUT_READS; attempt++) begin
      apb_read(ADDR_STATUS, status, error);
      if (status[1:0] === 2'b01 && error === 1'b0) begin
        return;
      end
    end
    $display("SATURATION NO VERDICT: the core is not ready after %0d STATUS reads", CORE_UP_TIMEOUT_READS);
    $finish;
  endtask

  // Plan and results
  logic [71:0] stimulus [STEPS_MAX];
  logic [259:0] expected [STEPS_MAX];
  string check_names [CHECKS_MAX];
  int check_count = 0;
  int check_steps [CHECKS_MAX];
  int check_wrong [CHECKS_MAX];
  int reports = 0;
  bit read_wrong = 0;
  string counter_names [8] = '{"TRIGGERS", "FRAME_ERRORS", "TRUNCATED", "DROPPED", "OVERFLOW", "PARITY",
                               "RANGE", "IGNORED"};

  task automatic read_plan();
    string stimulus_file;
    string expected_file;
    string checks_file;
    string line;
    int file;
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("expected=%s", expected_file)
        || !$value$plusargs("checks=%s", checks_file)) begin
      $display("SATURATION NO VERDICT: +stimulus, +expected and +checks are required");
      $finish;
    end
    $readmemh(stimulus_file, stimulus);
    $readmemh(expected_file, expected);
    file = $fopen(checks_file, "r");
    if (file == 0) begin
      $display("SATURATION NO VERDICT: cannot open %s", checks_file);
      $finish;
    end
    while ($fgets(line, file) > 0 && check_count < CHECKS_MAX) begin
      if (line.len() > 0 && line[line.len() - 1] == "\n") begin
        line = line.substr(0, line.len() - 2);
      end
      check_names[check_count] = line;
      check_steps[check_count] = 0;
      check_wrong[check_count] = 0;
      check_count++;
    end
    $fclose(file);
    if (check_count == 0 || $isunknown(stimulus[0]) || $isunknown(expected[0])) begin
      $display("SATURATION NO VERDICT: empty plan in %s, %s or %s", stimulus_file, expected_file, checks_file);
      $finish;
    end
  endtask

  function automatic void report(int step, int check, string text);
    reports++;
    if (reports <= REPORT_LIMIT) begin
      $display("MISMATCH step %0d, %s: %s", step, check_names[check], text);
    end
  endfunction

  // Counters and snapshot after a step, against the model
  // The snapshot has no reset and is compared once the model has seen it taken.
  task automatic compare(int step, int check);
    logic [259:0] want;
    logic [15:0] seen;
    logic [127:0] snapshot;
    bit wrong;
    want = expected[step];
    wrong = read_wrong;
    read_wrong = 0;
    if ($isunknown(want)) begin
      $display("SATURATION NO VERDICT: no expected values for step %0d", step);
      $finish;
    end
    for (int index = 0; index < 8; index++) begin
      seen = counter_value(index);
      if (seen !== want[128 + 16 * index +: 16]) begin
        report(step, check, $sformatf("%s is %0d, model %0d", counter_names[index], seen,
                                      want[128 + 16 * index +: 16]));
        wrong = 1;
      end
    end
    snapshot = snapshot_value();
    for (int index = 0; index < 8 && want[SNAPSHOT_KNOWN]; index++) begin
      if (snapshot[16 * index +: 16] !== want[16 * index +: 16]) begin
        report(step, check, $sformatf("snapshot of %s is %0d, model %0d", counter_names[index],
                                      snapshot[16 * index +: 16], want[16 * index +: 16]));
        wrong = 1;
      end
    end
    check_steps[check]++;
    if (wrong) begin
      check_wrong[check]++;
    end
  endtask

  // Sequence
  initial begin
    logic [71:0] word;
    logic [3:0] op;
    int check;
    logic [31:0] data;
    logic [15:0] count;
    logic error;
    int failed;

    read_plan();
    force_sources();

    // Both resets, then a quiet core with the reset configuration
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    read_count(0, data);
    wait_ready();

    @(negedge clk);
    for (int step = 0; step < STEPS_MAX; step++) begin
      word = stimulus[step];
      if ($isunknown(word)) begin
        $display("SATURATION NO VERDICT: the plan ends at step %0d without its end mark", step);
        $finish;
      end
      op = word[71:68];
      check = int'(word[67:60]);
      if (op == OP_END) begin
        break;
      end
      if (check >= check_count) begin
        $display("SATURATION NO VERDICT: step %0d names check %0d of %0d", step, check, check_count);
        $finish;
      end

      case (op)
        OP_CYCLE: begin
          drive_kind = word[35:34];
          drive_truncated = word[33];
          drive_dropped = word[32];
          drive_overflow = word[31];
          drive_ignored = word[30];
          drive_parity = word[29:14];
          drive_range = word[13:4];
          drive_snap = word[3];
          drive_start();
          @(negedge clk);
          drive_end();
          drive_kind = '0;
          drive_truncated = 1'b0;
          drive_dropped = 1'b0;
          drive_overflow = 1'b0;
          drive_ignored = 1'b0;
          drive_parity = '0;
          drive_range = '0;
          drive_snap = 1'b0;
        end
        OP_PRELOAD: begin
          preload_mask = word[59:52];
          preload_word = word[51:36];
          preload_start();
          @(negedge clk);
          preload_end();
          preload_mask = '0;
        end
        OP_CORE_RESET: begin
          rst_n = 1'b0;
          repeat (4) @(negedge clk);
          rst_n = 1'b1;
          repeat (4) @(negedge clk);
        end
        OP_APB_READ: begin
          // A forced snapshot leaves snap_valid as it was, so it is set here for the
          // reads. After a SNAP write since the last core reset the design's own is read.
          wait_core_live();
          if (expected[step][SNAP_VALID] && !expected[step][SNAP_WRITTEN]) begin
            deposit_snap_valid();
          end
          for (int index = 0; index < 8; index++) begin
            count = expected[step][SNAP_VALID] ? expected[step][16 * index +: 16] : 16'h0;
            read_count(index, data);
            if (data !== {16'h0, count}) begin
              report(step, check, $sformatf("COUNT_%0d (%s) reads %0d, model %0d", index, counter_names[index],
                                            data, count));
              read_wrong = 1;
            end
          end
          @(negedge clk);
        end
        OP_APB_SNAP: begin
          // no increments during the write, so the cycle of the snapshot does not matter
          wait_core_live();
          release_snap_take();
          write_snap();
          force_snap_take();
          @(negedge clk);
        end
        default: begin
          $display("SATURATION NO VERDICT: step %0d has the unknown code %0d", step, op);
          $finish;
        end
      endcase
      compare(step, check);
    end
    release_sources();

    if (reports > REPORT_LIMIT) begin
      $display("(%0d more mismatches not shown)", reports - REPORT_LIMIT);
    end
    failed = 0;
    for (int index = 0; index < check_count; index++) begin
      if (check_steps[index] == 0) begin
        $display("SATURATION NO VERDICT: check %0d (%s) has no steps", index, check_names[index]);
        $finish;
      end
      $display("CHECK %2d %s  %s (%0d steps, %0d wrong)", index, check_wrong[index] == 0 ? "PASS" : "FAIL",
               check_names[index], check_steps[index], check_wrong[index]);
      if (check_wrong[index] != 0) begin
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SATURATION PASS");
    end else begin
      $error("%0d of %0d checks failed", failed, check_count);
      $display("SATURATION FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(1_000_000);
    $display("SATURATION NO VERDICT: watchdog, the sequence did not end");
    $finish;
  end

endmodule
