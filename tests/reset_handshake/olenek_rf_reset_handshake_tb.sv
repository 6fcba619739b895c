// The crossing's handshakes around a reset of one domain, on the top level: a
// core reset shorter than the APB side's view of it, and an APB reset that cuts a
// SNAP write after its request has toggled, with and without a snapshot taken
// since the last core reset.
module olenek_rf_reset_handshake_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int APB_TIMEOUT_PCLK = 1000;
  localparam int READY_TIMEOUT_READS = 300;
  localparam int INIT_WAIT_CLK = 400;
  localparam int PRESETN_WATCH_PCLK = 12;
  localparam int SETTLE_PCLK = 10;
  localparam int IGNORED_CYCLES = 5;
  localparam real WATCHDOG_NS = 5_000_000.0;

  // short_core_reset: rst_n low for 1 to SHORT_RESET_MAX clk cycles, falling 0 to
  // FALL_OFFSETS - 1 clk falling edges after a pclk rising edge
  localparam int SHORT_RESET_MAX = 8;
  localparam int FALL_OFFSETS = 5;

  // cut_snap: presetn falls 1 to 4 ns after the pclk edge at which the SNAP request
  // toggles, and rises 2 to 14 ns later, before the next pclk edge
  localparam int CUT_REPEATS = 2;
  real cut_falls [4] = '{1.0, 2.0, 3.0, 4.0};
  real cut_widths [5] = '{2.0, 5.0, 8.0, 11.0, 14.0};

  // cut_first_snap: a core reset alone of 3 to 10 clk cycles, FIRST_EVENTS events,
  // then a SNAP write cut as above, presetn falling 0.5 to 4.5 ns after the toggle
  // and rising 2 to 14 ns later (FIRST_ROUNDS rounds)
  localparam int FIRST_ROUNDS = 24;
  localparam int FIRST_EVENTS = 12;
  localparam int EVENT_SPACING_CLK = 32;
  localparam int WORD_LATENCY_CLK = 64;
  real first_falls [5] = '{0.5, 1.5, 2.5, 3.5, 4.5};

  localparam logic [11:0] ADDR_OFFSET_0 = 12'h010;
  localparam logic [11:0] ADDR_THRESH = 12'h040;
  localparam logic [11:0] ADDR_CUT_SUM = 12'h044;
  localparam logic [11:0] ADDR_CUT_DIFF = 12'h048;
  localparam logic [11:0] ADDR_STATUS = 12'h050;
  localparam logic [11:0] ADDR_SNAP = 12'h060;
  localparam logic [11:0] ADDR_COUNT_0 = 12'h080;
  localparam logic [11:0] ADDR_COUNT_7 = 12'h09C;

  // reset values of the configuration set, in the crossing's order
  localparam logic [141:0] CONFIG_RESET = {10'h1FF, 10'h200, 10'h3FF, 10'h000, 2'b00, 100'h0};

  // design ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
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

  // Clocks, free running; each case sets its periods while both resets are held
  real clk_period_ns = 6.25;
  real pclk_period_ns = 20.0;

  initial begin
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #0.9;
    forever begin
      pclk = 1'b1;
      #(pclk_period_ns / 2.0);
      pclk = 1'b0;
      #(pclk_period_ns / 2.0);
    end
  end

  // Results
  string case_name = "";
  string round_name = "";
  int case_errors = 0;
  string case_first = "";
  int case_rounds = 0;
  int case_failed_rounds = 0;
  int round_errors = 0;
  int cases_passed = 0;
  int cases_failed = 0;
  string failed_cases = "";

  function automatic void check(bit ok, string message);
    if (!ok) begin
      case_errors++;
      round_errors++;
      if (case_errors == 1) begin
        case_first = $sformatf("%s: %s", round_name, message);
      end
      $display("ERROR %s, %s, at %.3f ns: %s", case_name, round_name, $realtime, message);
    end
  endfunction

  function automatic void begin_case(string name);
    case_name = name;
    round_name = "setup";
    case_errors = 0;
    case_first = "";
    case_rounds = 0;
    case_failed_rounds = 0;
  endfunction

  function automatic void begin_round(string name);
    round_name = name;
    round_errors = 0;
  endfunction

  function automatic void end_round();
    case_rounds++;
    if (round_errors != 0) begin
      case_failed_rounds++;
    end
  endfunction

  function automatic void end_case();
    if (case_errors == 0) begin
      cases_passed++;
      $display("CASE %s PASS, %0d rounds", case_name, case_rounds);
    end else begin
      cases_failed++;
      failed_cases = {failed_cases, " ", case_name};
      $display("CASE %s FAIL, %0d of %0d rounds: %s%s", case_name, case_failed_rounds, case_rounds, case_first,
               case_errors > 1 ? $sformatf(" (%0d more)", case_errors - 1) : "");
    end
  endfunction

  task automatic finish_run();
    $display("cases: %0d passed, %0d failed%s", cases_passed, cases_failed, failed_cases);
    if (cases_failed == 0) begin
      $display("RESET HANDSHAKE PASS");
    end else begin
      $display("RESET HANDSHAKE FAIL");
      $error("%0d cases failed", cases_failed);
    end
    $finish;
  endtask

  // A wait that runs out ends the run, whatever case it is in.
  task automatic hang(string message);
    check(1'b0, message);
    end_round();
    end_case();
    finish_run();
  endtask

  // Handshake rule
  // A request toggle may change only once its acknowledge has returned to the pclk
  // side, or when the core reset clears it. Values are taken at pclk falling
  // edges, so each pair of samples spans one rising edge.
  logic last_config_request = 1'b0;
  logic last_config_ack = 1'b0;
  logic last_snap_toggle = 1'b0;
  logic last_snap_ack = 1'b0;
  logic last_core_live = 1'b0;
  int handshake_violations = 0;

  always @(negedge pclk) begin
    if (last_core_live === 1'b1 && last_config_request !== last_config_ack &&
        dut.u_cdc.config_request !== last_config_request) begin
      handshake_violations++;
      check(1'b0, "config_request toggled before its acknowledge had returned");
    end
    if (last_core_live === 1'b1 && last_snap_toggle !== last_snap_ack &&
        dut.u_cdc.snap_toggle !== last_snap_toggle) begin
      handshake_violations++;
      check(1'b0, "snap_toggle toggled before its acknowledge had returned");
    end
    last_config_request = dut.u_cdc.config_request;
    last_config_ack = dut.u_cdc.config_ack_apb;
    last_snap_toggle = dut.u_cdc.snap_toggle;
    last_snap_ack = dut.u_cdc.snap_ack_apb;
    last_core_live = dut.u_cdc.core_live;
  end

  // Late acknowledge
  // When armed, the first change of the snapshot acknowledge reaches the first
  // stage of its pclk synchronizer one pclk edge late, as if the acknowledge had
  // arrived just after the edge that would have taken it.
  bit late_ack_armed = 1'b0;
  int late_acks = 0;
  logic late_ack_value;

  always @(dut.u_cdc.u_snap_ack_sync.d) begin
    if (late_ack_armed) begin
      late_ack_armed = 1'b0;
      late_acks++;
      late_ack_value = dut.u_cdc.u_snap_ack_sync.meta;
      force dut.u_cdc.u_snap_ack_sync.meta = late_ack_value;
      @(posedge pclk);
      @(negedge pclk);
      release dut.u_cdc.u_snap_ack_sync.meta;
    end
  end

  // Snapshots the core takes
  int snap_takes = 0;

  always @(negedge clk) begin
    if (dut.u_cdc.snap_take === 1'b1) begin
      snap_takes++;
    end
  end

  // APB master
  // Every change is made on a pclk falling edge, and pready, prdata and pslverr
  // are taken at the rising edge that ends an access cycle.
  int access_cycles = 0;
  bit access_done = 1'b0;
  logic [31:0] access_data = '0;
  logic access_error = 1'b0;

  task automatic apb_setup(logic write, logic [11:0] address, logic [31:0] data);
    paddr = address;
    pwrite = write;
    pwdata = write ? data : '0;
    psel = 1'b1;
    penable = 1'b0;
    @(negedge pclk);
    penable = 1'b1;
    access_cycles = 0;
    access_done = 1'b0;
  endtask

  task automatic apb_complete();
    while (!access_done) begin
      @(posedge pclk);
      access_cycles++;
      if (pready === 1'b1) begin
        access_done = 1'b1;
        access_data = prdata;
        access_error = pslverr;
      end else if (access_cycles >= APB_TIMEOUT_PCLK) begin
        hang($sformatf("no pready within %0d pclk cycles at address %03h", APB_TIMEOUT_PCLK, paddr));
      end
    end
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_transfer(logic write, logic [11:0] address, logic [31:0] data);
    apb_setup(write, address, data);
    apb_complete();
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    apb_transfer(1'b1, address, data);
    check(access_error === 1'b0, $sformatf("write of %08h to %03h completed with pslverr", data, address));
  endtask

  task automatic read_status(output logic [31:0] status);
    apb_transfer(1'b0, ADDR_STATUS, '0);
    check(access_error === 1'b0, "STATUS read completed with pslverr");
    status = access_data;
  endtask

  // STATUS shows the core ready and no transfer pending
  task automatic wait_ready();
    logic [31:0] status;
    @(negedge pclk);
    for (int attempt = 0; attempt < READY_TIMEOUT_READS; attempt++) begin
      read_status(status);
      if (status[1:0] === 2'b01) begin
        return;
      end
    end
    hang($sformatf("the block is not ready after %0d STATUS reads, STATUS %08h", READY_TIMEOUT_READS, status));
  endtask

  // Both resets, with the case's clock periods set while they are held
  task automatic reset_both(real clk_ns, real pclk_ns);
    psel = 1'b0;
    penable = 1'b0;
    @(negedge clk);
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (4) @(negedge pclk);
    clk_period_ns = clk_ns;
    pclk_period_ns = pclk_ns;
    repeat (4) @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Case short_core_reset
  // A set that differs from the reset values is written and transferred, with an
  // odd number of transfers and of snapshots since the last core reset, so that
  // config_request and snap_toggle stand at 1. rst_n and presetn fall together,
  // rst_n rises 1 to 8 clk cycles later and presetn stays low through the
  // initialization. The core must then be ready on the reset values and have
  // taken no snapshot; once presetn rises, it must leave the ready state until the
  // transfer of the reset values has arrived, and then hold them.
  logic [141:0] programmed;

  task automatic program_set(int round);
    logic [31:0] status;
    logic [9:0] value;

    for (int lane = 0; lane < 10; lane++) begin
      value = 10'(10'h2A7 + 10'h0B5 * (round + lane + 1));
      apb_write(ADDR_OFFSET_0 + 12'(4 * lane), {22'h0, value});
      programmed[10 * lane +: 10] = value;
    end
    apb_write(ADDR_THRESH, 32'h3);
    apb_write(ADDR_CUT_SUM, {6'h0, 10'h300, 6'h0, 10'h010});
    apb_write(ADDR_CUT_DIFF, {6'h0, 10'h100, 6'h0, 10'h300});
    programmed[141:100] = {10'h100, 10'h300, 10'h300, 10'h010, 2'b11};
    wait_ready();
    if (dut.u_cdc.config_request !== 1'b1) begin
      apb_write(ADDR_THRESH, 32'h3);
      wait_ready();
    end
    check(dut.u_cdc.config_request === 1'b1, "config_request does not stand at 1 after an odd number of transfers");
    apb_write(ADDR_SNAP, '0);
    if (dut.u_cdc.snap_toggle !== 1'b1) begin
      apb_write(ADDR_SNAP, '0);
    end
    check(dut.u_cdc.snap_toggle === 1'b1, "snap_toggle does not stand at 1 after an odd number of snapshots");
    repeat (SETTLE_PCLK) @(negedge pclk);
    check(dut.u_cdc.core_config === programmed,
          $sformatf("the core holds %036h before the resets, APB wrote %036h", dut.u_cdc.core_config, programmed));
  endtask

  task automatic short_core_reset();
    int round;
    int takes;
    bit left_ready;
    string held;

    begin_case("short_core_reset");
    reset_both(6.25, 20.0);
    wait_ready();
    round = 0;
    for (int low_cycles = 1; low_cycles <= SHORT_RESET_MAX; low_cycles++) begin
      for (int offset = 0; offset < FALL_OFFSETS; offset++) begin
        begin_round($sformatf("rst_n low %0d clk cycles, falling %0d clk falling edges after a pclk rising edge",
                              low_cycles, offset));
        program_set(round);
        round++;

        // both resets fall together, and rst_n alone rises
        @(posedge pclk);
        repeat (offset + 1) @(negedge clk);
        psel = 1'b0;
        penable = 1'b0;
        rst_n = 1'b0;
        presetn = 1'b0;
        takes = snap_takes;
        repeat (low_cycles) @(negedge clk);
        rst_n = 1'b1;

        // the initialization, with presetn held
        repeat (INIT_WAIT_CLK) @(negedge clk);
        check(dut.u_cdc.core_ready === 1'b1, "the core is not ready after the initialization with presetn held");
        held = dut.u_cdc.core_config === programmed ? ", the set programmed before the resets" : "";
        check(dut.u_cdc.core_config === CONFIG_RESET,
              $sformatf("with presetn held the core runs on %036h%s, expected the reset values %036h",
                        dut.u_cdc.core_config, held, CONFIG_RESET));
        check(snap_takes == takes,
              $sformatf("the core took %0d snapshots after the core reset, none was asked for", snap_takes - takes));

        // presetn rises: the core must leave the ready state until the transfer arrives
        @(negedge pclk);
        presetn = 1'b1;
        left_ready = 1'b0;
        repeat (PRESETN_WATCH_PCLK) begin
          @(negedge pclk);
          if (dut.u_cdc.core_ready !== 1'b1) begin
            left_ready = 1'b1;
          end
        end
        check(left_ready, $sformatf("the block stayed ready for %0d pclk cycles after presetn rose, with no transfer of the reset values yet",
                                    PRESETN_WATCH_PCLK));
        wait_ready();
        check(dut.u_cdc.core_config === CONFIG_RESET,
              $sformatf("after the APB reset the core holds %036h, expected the reset values %036h",
                        dut.u_cdc.core_config, CONFIG_RESET));
        end_round();
      end
    end
    end_case();
  endtask

  // Case cut_snap
  // At the requirements' 140 MHz (clk 7.142 ns, pclk 20.03 ns), with hit input
  // during the initialization so that IGNORED (COUNT_7) holds 5 and then stands
  // still. Each round writes SNAP, and presetn falls 1 to 4 ns after the pclk edge
  // at which the request toggles and rises 2 to 14 ns later. In the first cycle
  // after the release the master starts a read of COUNT_7 or a SNAP write, each
  // with the acknowledge on time and one pclk edge late. The read must give 5
  // without pslverr, the write must complete without pslverr, and COUNT_7 must
  // read 5 again 10 pclk cycles later.
  logic [31:0] expected_count;

  task automatic read_count(string when);
    apb_transfer(1'b0, ADDR_COUNT_7, '0);
    check(access_error === 1'b0 && access_data === expected_count,
          $sformatf("COUNT_7 read %s: prdata %08h, pslverr %b, after %0d access cycles, expected %08h",
                    when, access_data, access_error, access_cycles, expected_count));
  endtask

  task automatic cut_snap();
    bit snap_first;
    bit late;
    int round;
    int first_cycles [int];

    begin_case("cut_snap");
    reset_both(7.142, 20.03);
    repeat (50) @(negedge clk);
    hit_valid = 10'h001;
    repeat (IGNORED_CYCLES) @(negedge clk);
    hit_valid = '0;
    wait_ready();
    apb_write(ADDR_SNAP, '0);
    expected_count = IGNORED_CYCLES;
    read_count("after the first snapshot");

    round = 0;
    for (int repeat_index = 0; repeat_index < CUT_REPEATS; repeat_index++) begin
      foreach (cut_falls[fall]) begin
        foreach (cut_widths[width]) begin
          for (int kind = 0; kind < 4; kind++) begin
            snap_first = kind[0];
            late = kind[1];
            begin_round($sformatf("round %0d, presetn falling %.0f ns after the toggle for %.0f ns, then %s, acknowledge %s",
                                  round, cut_falls[fall], cut_widths[width], snap_first ? "a SNAP write" : "a COUNT_7 read",
                                  late ? "one pclk edge late" : "on time"));
            round++;
            // a few clk cycles between rounds move the clocks' phase
            repeat (round % 7) @(negedge clk);
            @(negedge pclk);

            // SNAP decoded at edge k, request toggling at edge k + 1
            late_ack_armed = late;
            apb_setup(1'b1, ADDR_SNAP, '0);
            @(posedge pclk);
            #(cut_falls[fall]);
            presetn = 1'b0;
            psel = 1'b0;
            penable = 1'b0;
            #(cut_widths[width]);
            presetn = 1'b1;

            // the first cycle after the release
            @(negedge pclk);
            if (snap_first) begin
              apb_transfer(1'b1, ADDR_SNAP, '0);
              check(access_error === 1'b0,
                    $sformatf("SNAP write in the first cycle after the APB reset completed with pslverr, after %0d access cycles",
                              access_cycles));
            end else begin
              read_count("in the first cycle after the APB reset");
            end
            first_cycles[access_cycles]++;
            repeat (SETTLE_PCLK) @(negedge pclk);
            read_count("10 pclk cycles later");
            check(!late_ack_armed, "the acknowledge never changed, so it was not made late");
            late_ack_armed = 1'b0;
            end_round();
          end
        end
      end
    end
    foreach (first_cycles[cycles]) begin
      $display("NOTE cut_snap: %0d first accesses after the APB reset took %0d access cycles", first_cycles[cycles], cycles);
    end
    end_case();
  endtask

  // Trigger words at the port
  int trigger_words = 0;

  always @(negedge clk) begin
    if (trig_valid === 1'b1) begin
      trigger_words++;
    end
  end

  // Case cut_first_snap
  // At 140 MHz. Each round resets the core alone, rst_n low for 3 to 10 clk cycles
  // with presetn high, and waits until STATUS shows the block ready; COUNT_0 must
  // then read 0. FIRST_EVENTS events, each closed by hit_eoe, send as many trigger
  // words, so that TRIGGERS (COUNT_0) stands at FIRST_EVENTS. The first SNAP write
  // since the core reset is then cut as in cut_snap: presetn falls 0.5 to 4.5 ns
  // after the pclk edge at which its request toggles and rises 2 to 14 ns later,
  // before the next pclk edge, and in odd rounds the acknowledge is one pclk edge
  // late. The core has been asked for the snapshot, so a COUNT_0 read started in
  // the first cycle after the release must wait for it and give FIRST_EVENTS, and
  // so must a read 10 pclk cycles later. A SNAP write must then complete without
  // pslverr, and COUNT_0 still read FIRST_EVENTS.
  task automatic send_events();
    int words;

    words = trigger_words;
    @(negedge clk);
    for (int event_index = 0; event_index < FIRST_EVENTS; event_index++) begin
      hit_eoe = 1'b1;
      @(negedge clk);
      hit_eoe = 1'b0;
      repeat (EVENT_SPACING_CLK - 1) @(negedge clk);
    end
    repeat (WORD_LATENCY_CLK + 8) @(negedge clk);
    check(trigger_words - words == FIRST_EVENTS,
          $sformatf("%0d trigger words left for %0d events", trigger_words - words, FIRST_EVENTS));
  endtask

  task automatic cut_first_snap();
    int low_cycles;
    bit late;
    int first_cycles [int];

    begin_case("cut_first_snap");
    reset_both(7.142, 20.03);
    wait_ready();
    for (int round = 0; round < FIRST_ROUNDS; round++) begin
      low_cycles = 3 + round % 8;
      late = round[0];
      begin_round($sformatf("round %0d, rst_n low %0d clk cycles, presetn falling %.1f ns after the toggle for %.0f ns, acknowledge %s",
                            round, low_cycles, first_falls[round % 5], cut_widths[(round / 5) % 5],
                            late ? "one pclk edge late" : "on time"));

      // a core reset alone
      repeat (round % 7) @(negedge clk);
      rst_n = 1'b0;
      repeat (low_cycles) @(negedge clk);
      rst_n = 1'b1;
      // STATUS leaves the ready state two pclk edges after rst_n falls
      repeat (4) @(negedge pclk);
      wait_ready();
      expected_count = '0;
      apb_transfer(1'b0, ADDR_COUNT_0, '0);
      check(access_error === 1'b0 && access_data === expected_count,
            $sformatf("COUNT_0 read after the core reset, before any snapshot: prdata %08h, pslverr %b, expected %08h",
                      access_data, access_error, expected_count));

      send_events();
      expected_count = FIRST_EVENTS;

      // the first SNAP write since the core reset: decoded at edge k, request
      // toggling at edge k + 1, cut after it
      @(negedge pclk);
      late_ack_armed = late;
      apb_setup(1'b1, ADDR_SNAP, '0);
      @(posedge pclk);
      #(first_falls[round % 5]);
      presetn = 1'b0;
      psel = 1'b0;
      penable = 1'b0;
      #(cut_widths[(round / 5) % 5]);
      presetn = 1'b1;

      // the first cycle after the release
      @(negedge pclk);
      apb_transfer(1'b0, ADDR_COUNT_0, '0);
      check(access_error === 1'b0 && access_data === expected_count,
            $sformatf("COUNT_0 read in the first cycle after the APB reset: prdata %08h, pslverr %b, after %0d access cycles, expected %08h",
                      access_data, access_error, access_cycles, expected_count));
      first_cycles[access_cycles]++;
      repeat (SETTLE_PCLK) @(negedge pclk);
      apb_transfer(1'b0, ADDR_COUNT_0, '0);
      check(access_error === 1'b0 && access_data === expected_count,
            $sformatf("COUNT_0 read 10 pclk cycles later: prdata %08h, pslverr %b, expected %08h",
                      access_data, access_error, expected_count));
      check(!late_ack_armed, "the acknowledge never changed, so it was not made late");
      late_ack_armed = 1'b0;

      // a SNAP write afterwards
      apb_write(ADDR_SNAP, '0);
      apb_transfer(1'b0, ADDR_COUNT_0, '0);
      check(access_error === 1'b0 && access_data === expected_count,
            $sformatf("COUNT_0 read after a later SNAP write: prdata %08h, pslverr %b, expected %08h",
                      access_data, access_error, expected_count));
      end_round();
    end
    foreach (first_cycles[cycles]) begin
      $display("NOTE cut_first_snap: %0d first reads after the APB reset took %0d access cycles", first_cycles[cycles], cycles);
    end
    end_case();
  endtask

  // Sequence
  initial begin
    short_core_reset();
    cut_snap();
    cut_first_snap();
    finish_run();
  end

  initial begin
    #(WATCHDOG_NS);
    hang("watchdog, the sequence did not end");
  end

endmodule
