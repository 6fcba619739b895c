// Self-checking top-level testbench. It plays the case named by +test=NAME from tests/cases and
// compares every trigger word, in order, with the case's expected words. It also measures the
// latency of each word from its hit_eoe, drives APB on its own clock and checks both reset domains.
module olenek_rf_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int STIM_DEPTH = 65536;
  localparam int EXP_DEPTH = 16384;
  localparam int LATENCY = 64;
  localparam int MISSING_AFTER = 200;
  localparam int END_QUIET_CYCLES = 200;
  localparam int APB_TIMEOUT_PCLK = 2000;
  localparam int BLOCKING_TIMEOUT_CLK = 20000;
  localparam int BIST_TIMEOUT_CLK = 100000;
  localparam int SUSTAINED_GAP = 64;
  localparam int DETAILED_MISMATCHES = 5;
  localparam int ERROR_LIMIT = 50;
  localparam real PCLK_PERIOD_NS = 20.0;
  localparam real PCLK_OFFSET_NS = 3.317;

  // register map
  localparam logic [11:0] ADDR_OFFSET_0 = 12'h010;
  localparam logic [11:0] ADDR_CUT_DIFF = 12'h048;
  localparam logic [11:0] ADDR_STATUS = 12'h050;
  localparam logic [11:0] ADDR_BIST_FAIL = 12'h054;
  localparam logic [11:0] ADDR_SNAP = 12'h060;

  localparam logic [191:0] STIM_SENTINEL = {192{1'b1}};
  localparam logic [127:0] EXP_SENTINEL = {32{4'h5}};
  localparam logic [127:0] EXP_END = {128{1'b1}};

  typedef enum logic [1:0] {
    APB_WRITE,
    APB_READ,
    APB_RESET
  } apb_kind_t;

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

  // run options
  string test_name = "";
  string case_dir = "tests/cases";
  real period_ns = 7.142;
  logic [15:0] stuck_banks = '0;

  // case data
  logic [191:0] stim [STIM_DEPTH];
  logic [127:0] expected [EXP_DEPTH];
  int expected_count = 0;
  int stim_count = 0;
  int budget_cycles = 40000;

  // checking state
  int error_count = 0;
  int mismatch_count = 0;
  bit core_checks = 1'b0;
  bit apb_checks = 1'b0;
  bit resets_released = 1'b0;
  bit finished = 1'b0;
  bit stream_ready = 1'b0;
  int edge_count = 0;
  int eoe_edges [$];
  realtime eoe_times [$];
  bit eoe_accepted [$];
  int accepted_word_edges [$];
  realtime accepted_word_times [$];
  realtime accepted_eoe_times [$];
  int word_index = 0;
  int received_count = 0;
  int latency_count = 0;
  int latency_min = 0;
  int latency_max = 0;
  bit frame_open = 1'b0;
  int frame_word = 0;
  bit mbist_measured = 1'b0;
  int mbist_passed = 0;

  // APB request queue between the stream and the pclk driver
  apb_kind_t apb_kinds [$];
  logic [11:0] apb_addrs [$];
  logic [31:0] apb_datas [$];
  int apb_issued = 0;
  int apb_completed = 0;
  logic [31:0] apb_last_data = '0;
  logic apb_last_error = 1'b0;

  // reporting
  function automatic void report_error(string message);
    error_count = error_count + 1;
    if (error_count <= ERROR_LIMIT) begin
      $display("ERROR at %0t ps (clk edge %0d): %s", $realtime, edge_count, message);
    end
  endfunction

  function automatic void assertion_failed(string message);
    report_error(message);
    $error("%s", message);
  endfunction

  task automatic finish_run();
    if (finished) begin
      wait (1'b0);
    end
    finished = 1'b1;
    if (latency_count > 0) begin
      $display("FIGURE latency_min_cycles %0d", latency_min);
      $display("FIGURE latency_max_cycles %0d", latency_max);
    end else begin
      $display("NOTE no trigger word received, latency not measured");
    end
    if (test_name == "workload") begin
      report_cycles_per_event();
    end
    if (test_name == "mbist") begin
      if (mbist_measured) begin
        $display("FIGURE mbist_macros_passed %0d", mbist_passed);
      end else begin
        report_error("the case ran no memory BIST");
      end
    end
    $display("SUMMARY %s: %0d trigger words, %0d mismatches, %0d errors", test_name, received_count, mismatch_count, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
    wait (1'b0);
  endtask

  task automatic abort_run(string message);
    report_error(message);
    finish_run();
  endtask

  // mean spacing over the longest run of accepted events without an idle gap
  task automatic report_cycles_per_event();
    int best_first;
    int best_count;
    int first;
    int spacing;
    int span;
    best_first = 0;
    best_count = 0;
    first = 0;
    for (int i = 1; i <= accepted_word_edges.size(); i++) begin
      if (i == accepted_word_edges.size() || accepted_word_edges[i] - accepted_word_edges[i - 1] >= SUSTAINED_GAP) begin
        if (i - first > best_count) begin
          best_first = first;
          best_count = i - first;
        end
        first = i;
      end
    end
    if (best_count < 2) begin
      report_error("fewer than two accepted events in a row, cycles per event not measured");
    end else begin
      span = accepted_word_edges[best_first + best_count - 1] - accepted_word_edges[best_first];
      spacing = (span + best_count - 2) / (best_count - 1);
      $display("NOTE sustained run of %0d accepted events over %0d cycles", best_count, span);
      $display("FIGURE cycles_per_event %0d", spacing);

      // These two ends give the power window. From the first trigger word out to
      // the last hit word in, every stage of the pipeline is busy.
      $display("FIGURE burst_start_ns %0d", $rtoi(accepted_word_times[best_first]));
      $display("FIGURE burst_end_ns %0d", $rtoi(accepted_eoe_times[best_first + best_count - 1]));
    end
  endtask

  function automatic string describe(logic [63:0] word);
    return $sformatf("bx=%03h flags(err,ovf,drop,trunc)=%b counts(u,v,pairs)=%0d,%0d,%0d pairs=(%0d,%0d) (%0d,%0d)",
                     word[63:52], word[51:48], word[47:44], word[43:40], word[39:36],
                     word[35:27], word[26:18], word[17:9], word[8:0]);
  endfunction

  function automatic string differing_fields(logic [63:0] word, logic [63:0] reference);
    string fields;
    fields = "";
    if (word[63:52] !== reference[63:52]) begin
      fields = {fields, " bx"};
    end
    if (word[51:48] !== reference[51:48]) begin
      fields = {fields, " flags"};
    end
    if (word[47:36] !== reference[47:36]) begin
      fields = {fields, " counts"};
    end
    if (word[35:0] !== reference[35:0]) begin
      fields = {fields, " pairs"};
    end
    return fields;
  endfunction

  // trigger word check
  function automatic void declare_missing();
    if (word_index < expected_count) begin
      report_error($sformatf("trigger word %0d missing for the hit_eoe at clk edge %0d, expected %s",
                             word_index, eoe_edges[0], describe(expected[word_index][63:0])));
    end else begin
      report_error($sformatf("no trigger word for the hit_eoe at clk edge %0d", eoe_edges[0]));
    end
    void'(eoe_edges.pop_front());
    void'(eoe_times.pop_front());
    void'(eoe_accepted.pop_front());
    word_index = word_index + 1;
  endfunction

  function automatic void check_word(logic [63:0] word);
    logic [63:0] alternative_a;
    logic [63:0] alternative_b;
    int latency;
    int due;

    received_count = received_count + 1;
    if (eoe_edges.size() == 0) begin
      report_error($sformatf("trigger word with no pending hit_eoe: %s", describe(word)));
      return;
    end

    // a word that is due for a later hit_eoe means that the earlier ones got none
    due = -1;
    foreach (eoe_edges[i]) begin
      if (due < 0 && edge_count - eoe_edges[i] - 1 == LATENCY) begin
        due = i;
      end
    end
    repeat (due > 0 ? due : 0) begin
      declare_missing();
    end

    latency = edge_count - eoe_edges[0] - 1;
    if (latency_count == 0 || latency < latency_min) begin
      latency_min = latency;
    end
    if (latency_count == 0 || latency > latency_max) begin
      latency_max = latency;
    end
    latency_count = latency_count + 1;
    if (latency != LATENCY) begin
      report_error($sformatf("trigger word %0d has latency %0d, not %0d", word_index, latency, LATENCY));
    end
    if (eoe_accepted[0] && word[51] === 1'b0) begin
      accepted_word_edges.push_back(edge_count);
      accepted_word_times.push_back($realtime);
      accepted_eoe_times.push_back(eoe_times[0]);
    end
    void'(eoe_edges.pop_front());
    void'(eoe_times.pop_front());
    void'(eoe_accepted.pop_front());

    if (word_index >= expected_count) begin
      report_error($sformatf("extra trigger word %0d beyond the %0d expected: %s", word_index, expected_count, describe(word)));
    end else begin
      alternative_b = expected[word_index][127:64];
      alternative_a = expected[word_index][63:0];
      if (word !== alternative_a && word !== alternative_b) begin
        mismatch_count = mismatch_count + 1;
        report_error($sformatf("trigger word %0d differs in%s", word_index, differing_fields(word, alternative_a)));
        if (mismatch_count <= DETAILED_MISMATCHES) begin
          $display("  received  %s", describe(word));
          $display("  expected  %s", describe(alternative_a));
          if (alternative_b !== alternative_a) begin
            $display("  or        %s", describe(alternative_b));
          end
        end
      end
    end
    word_index = word_index + 1;
  endfunction

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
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

  // resets at the start of every case
  // Both resets are pulsed twice. The first pulse comes before the first clock edge, and the
  // synchronized resets rise after it, so the second pulse gives them a falling edge. A reset net
  // that starts low makes no edge in two-state simulation, and flops on a stopped gated clock
  // would keep their start values.
  initial begin
    #1.3;
    rst_n = 1'b0;
    presetn = 1'b0;
    fork
      repeat (2) @(posedge clk);
      repeat (2) @(posedge pclk);
    join
    rst_n = 1'b1;
    presetn = 1'b1;
    fork
      repeat (3) @(posedge clk);
      repeat (3) @(posedge pclk);
    join
    #1.3;
    rst_n = 1'b0;
    presetn = 1'b0;
    fork
      begin
        repeat (2) @(posedge clk);
        core_checks = 1'b1;
        repeat (6) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (2) @(posedge pclk);
        apb_checks = 1'b1;
        repeat (2) @(negedge pclk);
        presetn = 1'b1;
      end
    join
    resets_released = 1'b1;
  end

  // edge count, frame tracking, latency queue and trigger words
  always @(posedge clk) begin
    edge_count = edge_count + 1;

    if (!stream_ready) begin
      frame_open = 1'b0;
    end else begin
      if (frame_open) begin
        frame_word = frame_word + 1;
      end else if (hit_valid != '0) begin
        frame_open = 1'b1;
        frame_word = 0;
      end
      if (hit_eoe) begin
        eoe_edges.push_back(edge_count);
        eoe_times.push_back($realtime);
        eoe_accepted.push_back(frame_open && frame_word == 31);
        frame_open = 1'b0;
      end
    end

    if (core_checks && trig_valid === 1'b1) begin
      check_word(trig_word);
    end else if (eoe_edges.size() > 0 && edge_count - eoe_edges[0] > LATENCY + 1 + MISSING_AFTER) begin
      declare_missing();
    end

    if (error_count >= ERROR_LIMIT) begin
      $display("ERROR too many errors, run stopped");
      finish_run();
    end
  end

  // case files
  initial begin
    string stim_file;
    string exp_file;
    int op;

    for (int i = 0; i < STIM_DEPTH; i++) begin
      stim[i] = STIM_SENTINEL;
    end
    for (int i = 0; i < EXP_DEPTH; i++) begin
      expected[i] = EXP_SENTINEL;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case_dir=%s", case_dir));
    void'($value$plusargs("stuck_banks=%h", stuck_banks));
    stim_file = {case_dir, "/", test_name, ".stim"};
    exp_file = {case_dir, "/", test_name, ".exp"};
    $display("RUN %s", test_name);
    $readmemh(stim_file, stim);
    $readmemh(exp_file, expected);

    // the watchdog allows for every op's longest wait
    stim_count = -1;
    for (int i = 0; i < STIM_DEPTH; i++) begin
      op = int'(stim[i][191:184]);
      if (op > 9) begin
        break;
      end
      case (op)
        0: budget_cycles = budget_cycles + 4;
        3, 4, 5: budget_cycles = budget_cycles + 2000 + int'(stim[i][15:0]) * 3;
        8: budget_cycles = budget_cycles + BIST_TIMEOUT_CLK;
        default: budget_cycles = budget_cycles + 200;
      endcase
      if (op == 2) begin
        stim_count = i + 1;
        break;
      end
    end
    expected_count = -1;
    for (int i = 0; i < EXP_DEPTH; i++) begin
      if (expected[i] === EXP_END) begin
        expected_count = i;
        break;
      end
      if (expected[i] === EXP_SENTINEL) begin
        break;
      end
    end
    if (test_name == "" || stim_count < 0 || expected_count < 0) begin
      $display("ERROR cannot read a complete case from %s and %s", stim_file, exp_file);
      $display("BENCH FAIL");
      $finish;
      wait (1'b0);
    end
    $display("NOTE %0d stimulus lines, %0d expected trigger words", stim_count, expected_count);
  end

  // watchdog
  initial begin
    real limit_ns;
    #1;
    wait (stim_count > 0);
    limit_ns = real'(budget_cycles) * period_ns;
    #(limit_ns);
    $display("ERROR watchdog expired at %0t ps", $realtime);
    $display("BENCH FAIL");
    $finish;
    wait (1'b0);
  end

  // APB master
  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data);
    int cycles;
    paddr = address;
    pwrite = write;
    pwdata = write ? data : '0;
    psel = 1'b1;
    penable = 1'b0;
    @(negedge pclk);
    penable = 1'b1;
    cycles = 0;
    do begin
      @(posedge pclk);
      cycles = cycles + 1;
      if (cycles > APB_TIMEOUT_PCLK) begin
        abort_run($sformatf("no pready within %0d pclk cycles at address %03h", APB_TIMEOUT_PCLK, address));
      end
    end while (pready !== 1'b1);
    apb_last_data = prdata;
    apb_last_error = pslverr;
    if (write && address >= ADDR_OFFSET_0 && address <= ADDR_CUT_DIFF && pslverr !== 1'b0) begin
      report_error($sformatf("write to configuration register %03h completed with pslverr", address));
    end
    @(negedge pclk);
  endtask

  initial begin
    apb_kind_t kind;
    logic [11:0] address;
    logic [31:0] data;

    wait (resets_released);
    @(negedge pclk);
    forever begin
      if (apb_kinds.size() == 0) begin
        psel = 1'b0;
        penable = 1'b0;
        @(negedge pclk);
      end else begin
        kind = apb_kinds.pop_front();
        address = apb_addrs.pop_front();
        data = apb_datas.pop_front();
        if (kind == APB_RESET) begin
          // the reset goes in order with the transfers, so it never cuts one short
          psel = 1'b0;
          penable = 1'b0;
          presetn = 1'b0;
          repeat (int'(data[15:0])) @(negedge pclk);
          presetn = 1'b1;
        end else begin
          apb_transfer(kind == APB_WRITE, address, data);
        end
        apb_completed = apb_completed + 1;
      end
    end
  end

  function automatic void apb_request(apb_kind_t kind, logic [11:0] address, logic [31:0] data);
    apb_kinds.push_back(kind);
    apb_addrs.push_back(address);
    apb_datas.push_back(data);
    apb_issued = apb_issued + 1;
  endfunction

  task automatic wait_apb_idle();
    int cycles;
    cycles = 0;
    while (apb_completed != apb_issued) begin
      @(negedge clk);
      cycles = cycles + 1;
      if (cycles > BLOCKING_TIMEOUT_CLK) begin
        abort_run("APB requests still open after the blocking time-out");
      end
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    apb_request(APB_READ, address, '0);
    wait_apb_idle();
    data = apb_last_data;
    error = apb_last_error;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output logic error);
    apb_request(APB_WRITE, address, data);
    wait_apb_idle();
    error = apb_last_error;
  endtask

  // stream ops
  task automatic drive_idle();
    hit_data = '0;
    hit_valid = '0;
    hit_bx = '0;
    hit_eoe = 1'b0;
  endtask

  task automatic wait_ready(int extra_cycles);
    logic [31:0] status;
    logic error;
    int start;
    drive_idle();
    start = edge_count;
    do begin
      apb_read(ADDR_STATUS, status, error);
      if (error !== 1'b0) begin
        report_error("STATUS read completed with pslverr");
      end
      if (edge_count - start > BLOCKING_TIMEOUT_CLK) begin
        abort_run($sformatf("core not ready, STATUS %08h", status));
      end
    end while (status[0] !== 1'b1 || status[1] !== 1'b0);
    if (status[31:4] !== '0 || status[3:2] !== {bist_fail, bist_done}) begin
      report_error($sformatf("STATUS %08h disagrees with bist_fail %b and bist_done %b", status, bist_fail, bist_done));
    end
    @(negedge clk);
    repeat (extra_cycles) @(negedge clk);
    stream_ready = 1'b1;
  endtask

  task automatic core_reset(int cycles);
    drive_idle();
    stream_ready = 1'b0;

    // events in flight are lost with the reset
    eoe_edges.delete();
    eoe_times.delete();
    eoe_accepted.delete();
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic check_read(logic [191:0] word);
    logic [31:0] data;
    logic error;
    drive_idle();
    apb_read(word[43:32], data, error);
    if (error !== word[64]) begin
      report_error($sformatf("read of %03h: pslverr %b, expected %b", word[43:32], error, word[64]));
    end else if (error === 1'b0 && data !== word[31:0]) begin
      report_error($sformatf("read of %03h: prdata %08h, expected %08h", word[43:32], data, word[31:0]));
    end
    @(negedge clk);
  endtask

  task automatic snapshot();
    logic error;
    drive_idle();
    apb_write(ADDR_SNAP, '0, error);
    if (stream_ready && error !== 1'b0) begin
      report_error("SNAP write completed with pslverr while the core is ready");
    end
    @(negedge clk);
  endtask

  task automatic run_bist(logic expected_fail);
    logic [31:0] fail_bits;
    logic [31:0] status;
    logic error;
    int cycles;

    drive_idle();
    cycles = 0;
    while (eoe_edges.size() != 0) begin
      @(negedge clk);
      cycles = cycles + 1;
      if (cycles > BLOCKING_TIMEOUT_CLK) begin
        abort_run("trigger words still pending before the BIST");
      end
    end
    stream_ready = 1'b0;
    bist_en = 1'b1;
    repeat (4) @(negedge clk);
    bist_start = 1'b1;
    repeat (4) @(negedge clk);
    bist_start = 1'b0;

    cycles = 0;
    while (bist_done !== 1'b1) begin
      @(negedge clk);
      cycles = cycles + 1;
      if (cycles > BIST_TIMEOUT_CLK) begin
        abort_run($sformatf("bist_done not set within %0d cycles", BIST_TIMEOUT_CLK));
      end
    end
    $display("NOTE BIST done after %0d cycles", cycles + 4);
    if (expected_fail !== (stuck_banks != '0)) begin
      report_error($sformatf("the case expects bist_fail %b, but +stuck_banks names %04h", expected_fail, stuck_banks));
    end
    if (bist_fail !== expected_fail) begin
      report_error($sformatf("bist_fail is %b, expected %b", bist_fail, expected_fail));
    end

    // The fail bits are read before bist_en falls, because the bank initialization that follows
    // answers a BIST_FAIL read with pslverr.
    apb_read(ADDR_BIST_FAIL, fail_bits, error);
    if (error !== 1'b0) begin
      report_error("BIST_FAIL read completed with pslverr");
    end else begin
      mbist_measured = 1'b1;
      mbist_passed = 16 - $countones(fail_bits[15:0]);
      if (fail_bits[31:16] !== '0) begin
        report_error($sformatf("BIST_FAIL unused bits are set: %08h", fail_bits));
      end
      if ((fail_bits[15:0] != '0) !== bist_fail) begin
        report_error($sformatf("BIST_FAIL %04h disagrees with bist_fail %b", fail_bits[15:0], bist_fail));
      end
      if (fail_bits[15:0] != '0) begin
        $display("NOTE BIST fail bits %04h", fail_bits[15:0]);
      end

      // each bank on its own, so that a clean bank reading 1 or a faulty one reading 0 shows
      for (int bank = 0; bank < 16; bank++) begin
        if (fail_bits[bank] !== stuck_banks[bank]) begin
          report_error($sformatf("BIST_FAIL bit %0d is %b, but bank %0d %s", bank, fail_bits[bank], bank,
                                 stuck_banks[bank] ? "has a stuck cell" : "is clean"));
        end
      end
    end
    apb_read(ADDR_STATUS, status, error);
    if (error !== 1'b0 || status[2] !== 1'b1 || status[3] !== bist_fail) begin
      report_error($sformatf("STATUS %08h after the BIST does not show bist_done and bist_fail %b", status, bist_fail));
    end

    @(negedge clk);
    bist_en = 1'b0;
  endtask

  task automatic end_of_case();
    drive_idle();
    wait_apb_idle();
    repeat (END_QUIET_CYCLES) @(negedge clk);
    while (eoe_edges.size() > 0) begin
      declare_missing();
    end
    if (word_index < expected_count) begin
      report_error($sformatf("the stimulus gave %0d trigger words, the case expects %0d", word_index, expected_count));
    end
  endtask

  // stream
  initial begin
    logic [191:0] word;
    logic [7:0] op;
    logic [7:0] first_op;

    wait (resets_released && stim_count > 0);
    @(negedge clk);

    // the implicit wait after the first reset, unless the case starts with its own
    first_op = stim[0][191:184];
    if (first_op != 8'h03 && first_op != 8'h05 && first_op != 8'h08 && first_op != 8'h09) begin
      wait_ready(0);
    end

    for (int line = 0; line < stim_count; line++) begin
      word = stim[line];
      op = word[191:184];
      case (op)
        8'h00: begin
          {hit_eoe, hit_bx, hit_valid, hit_data} = word[182:0];
          @(negedge clk);
        end
        8'h01: begin
          apb_request(APB_WRITE, word[43:32], word[31:0]);
        end
        8'h02: begin
          end_of_case();
        end
        8'h03: begin
          core_reset(int'(word[15:0]));
        end
        8'h04: begin
          apb_request(APB_RESET, '0, {16'h0000, word[15:0]});
        end
        8'h05: begin
          wait_ready(int'(word[15:0]));
        end
        8'h06: begin
          check_read(word);
        end
        8'h07: begin
          snapshot();
        end
        8'h08: begin
          run_bist(word[0]);
        end
        8'h09: begin
          stream_ready = 1'b0;
          bist_en = word[0];
        end
        default: begin
          abort_run($sformatf("unknown op %02h on stimulus line %0d", op, line));
        end
      endcase
    end
    finish_run();
  end

  // protocol and reset assertions
  assert property (@(posedge clk) disable iff (!core_checks) !$isunknown(trig_valid))
    else assertion_failed("trig_valid is unknown");

  assert property (@(posedge clk) disable iff (!core_checks) !$isunknown(bist_done))
    else assertion_failed("bist_done is unknown");

  assert property (@(posedge clk) disable iff (!core_checks) !rst_n |-> !trig_valid)
    else assertion_failed("trig_valid asserted during core reset");

  assert property (@(posedge pclk) disable iff (!apb_checks) !$isunknown(pready) && !$isunknown(pslverr))
    else assertion_failed("pready or pslverr is unknown");

  assert property (@(posedge pclk) disable iff (!apb_checks) !presetn |-> !pready)
    else assertion_failed("pready asserted during APB reset");

  assert property (@(posedge pclk) disable iff (!apb_checks) !presetn |-> !psel)
    else assertion_failed("APB transfer started during APB reset");

endmodule
