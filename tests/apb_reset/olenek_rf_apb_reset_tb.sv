// APB transfers that meet a core reset or the initialization after it, on the top level.
module olenek_rf_apb_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD_NS = 6.25;
  localparam real PCLK_PERIOD_NS = 20.0;
  localparam int ROUNDS = 3;
  localparam int APB_TIMEOUT_PCLK = 1000;
  localparam int READY_TIMEOUT_READS = 300;
  localparam int RELEASE_TIMEOUT_CLK = 1000;
  localparam int WRITE_CYCLE = 20;
  localparam int LONG_RESET_CYCLES = 400;
  localparam int SHORT_RESET_CYCLES = 100;
  localparam int RESET_CYCLES = 200;
  localparam int WAITING_LIMIT_PCLK = 10;
  localparam int SETTLE_PCLK = 10;
  localparam real WATCHDOG_NS = 2_000_000.0;

  localparam logic [11:0] ADDR_OFFSET_0 = 12'h010;
  localparam logic [11:0] ADDR_STATUS = 12'h050;
  localparam logic [11:0] ADDR_SNAP = 12'h060;
  localparam logic [11:0] ADDR_COUNT_0 = 12'h080;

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
  // pclk stops low while both resets are held and starts again at the next
  // round's phase, which is the time from a clk rising edge to a pclk rising edge.
  real phases [ROUNDS] = '{3.317, 0.71, 5.43};
  real phase = 0.0;
  bit pclk_stop = 1'b1;
  bit pclk_stopped = 1'b0;

  initial begin
    forever begin
      #(CLK_PERIOD_NS / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    forever begin
      if (pclk_stop) begin
        pclk_stopped = 1'b1;
        wait (!pclk_stop);
        pclk_stopped = 1'b0;
      end
      pclk = 1'b1;
      #(PCLK_PERIOD_NS / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD_NS / 2.0);
    end
  end

  // Core reset release time and clk edges
  int reset_clk_edges = 0;
  realtime reset_rise_time = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_clk_edges++;
    end
  end

  task automatic core_reset_fall();
    reset_clk_edges = 0;
    rst_n = 1'b0;
  endtask

  task automatic core_reset_rise();
    reset_rise_time = $realtime;
    rst_n = 1'b1;
  endtask

  // released from a thread of its own, so that a waiting transfer cannot hold the reset
  task automatic hold_core_reset(int cycles);
    fork
      begin
        repeat (cycles) @(negedge clk);
        core_reset_rise();
      end
    join_none
  endtask

  task automatic wait_core_release();
    int cycles;
    cycles = 0;
    while (rst_n !== 1'b1) begin
      @(negedge clk);
      cycles++;
      if (cycles > RELEASE_TIMEOUT_CLK) begin
        hang("rst_n was never released");
      end
    end
  endtask

  function automatic string after_release(realtime time_ns);
    return $sformatf("%0d clk cycles after rst_n rose", $rtoi((time_ns - reset_rise_time) / CLK_PERIOD_NS));
  endfunction

  // Results
  string case_name = "";
  int case_errors = 0;
  string case_first = "";
  int cases_passed = 0;
  int cases_failed = 0;
  string failed_cases = "";

  function automatic void check(bit ok, string message);
    if (!ok) begin
      case_errors++;
      if (case_errors == 1) begin
        case_first = message;
      end
      $display("ERROR %s, pclk phase %.3f ns, at %.3f ns: %s", case_name, phase, $realtime, message);
    end
  endfunction

  function automatic void begin_case(string name);
    case_name = name;
    case_errors = 0;
    case_first = "";
  endfunction

  function automatic void end_case();
    if (case_errors == 0) begin
      cases_passed++;
      $display("CASE %s PASS, pclk phase %.3f ns", case_name, phase);
    end else begin
      cases_failed++;
      failed_cases = {failed_cases, " ", case_name};
      $display("CASE %s FAIL, pclk phase %.3f ns: %s%s", case_name, phase, case_first,
               case_errors > 1 ? $sformatf(" (%0d more)", case_errors - 1) : "");
    end
  endfunction

  task automatic finish_run();
    $display("cases: %0d passed, %0d failed%s", cases_passed, cases_failed, failed_cases);
    if (cases_failed == 0) begin
      $display("APB RESET PASS");
    end else begin
      $display("APB RESET FAIL");
      $error("%0d cases failed", cases_failed);
    end
    $finish;
  endtask

  // A wait that runs out ends the run, whatever case it is in.
  task automatic hang(string message);
    check(1'b0, message);
    end_case();
    finish_run();
  endtask

  // APB master
  // Every change is made on a pclk falling edge, and pready, prdata and pslverr
  // are taken at the rising edge that ends an access cycle.
  int access_cycles = 0;
  bit access_done = 1'b0;
  logic [31:0] access_data = '0;
  logic access_error = 1'b0;
  logic access_rst_n = 1'b0;
  realtime access_time = 0;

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

  task automatic apb_access_cycle();
    @(posedge pclk);
    access_cycles++;
    if (pready === 1'b1) begin
      access_done = 1'b1;
      access_data = prdata;
      access_error = pslverr;
      access_rst_n = rst_n;
      access_time = $realtime;
    end else if (access_cycles >= APB_TIMEOUT_PCLK) begin
      hang($sformatf("no pready within %0d pclk cycles at address %03h", APB_TIMEOUT_PCLK, paddr));
    end
  endtask

  task automatic apb_complete();
    while (!access_done) begin
      apb_access_cycle();
    end
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_transfer(logic write, logic [11:0] address, logic [31:0] data);
    apb_setup(write, address, data);
    apb_complete();
  endtask

  // Configuration that APB should read back and the core should hold
  logic [9:0] offsets [10];
  logic [9:0] next_offset = 10'h2A7;

  function automatic logic [9:0] new_offset();
    next_offset = next_offset + 10'h0B5;
    return next_offset;
  endfunction

  function automatic logic [141:0] expected_config();
    logic [141:0] set;
    for (int lane = 0; lane < 10; lane++) begin
      set[10 * lane +: 10] = offsets[lane];
    end
    set[141:100] = {10'h1FF, 10'h200, 10'h3FF, 10'h000, 2'b00};
    return set;
  endfunction

  function automatic void check_core_config();
    logic [141:0] core;
    logic [141:0] expected;
    core = dut.u_cdc.core_config;
    expected = expected_config();
    for (int lane = 0; lane < 10; lane++) begin
      check(core[10 * lane +: 10] === expected[10 * lane +: 10],
            $sformatf("the core holds OFFSET_%0d = %03h, APB wrote %03h", lane, core[10 * lane +: 10], expected[10 * lane +: 10]));
    end
    check(core[141:100] === expected[141:100],
          $sformatf("the core holds THRESH and the cuts as %011h, expected %011h", core[141:100], expected[141:100]));
  endfunction

  task automatic write_offset(int lane, logic [9:0] value, bit first_cycle);
    apb_transfer(1'b1, ADDR_OFFSET_0 + 12'(4 * lane), {22'h0, value});
    check(!first_cycle || access_cycles == 1,
          $sformatf("write of OFFSET_%0d waited %0d access cycles", lane, access_cycles - 1));
    check(access_error === 1'b0, $sformatf("write of OFFSET_%0d completed with pslverr", lane));
    offsets[lane] = value;
  endtask

  task automatic read_back(int lane);
    apb_transfer(1'b0, ADDR_OFFSET_0 + 12'(4 * lane), '0);
    check(access_error === 1'b0 && access_data === {22'h0, offsets[lane]},
          $sformatf("OFFSET_%0d reads %08h with pslverr %b, expected %03h", lane, access_data, access_error, offsets[lane]));
  endtask

  task automatic read_status(output logic [31:0] status);
    apb_transfer(1'b0, ADDR_STATUS, '0);
    check(access_cycles == 1 && access_error === 1'b0,
          $sformatf("STATUS read took %0d access cycles, pslverr %b", access_cycles, access_error));
    status = access_data;
  endtask

  task automatic wait_ready();
    logic [31:0] status;
    @(negedge pclk);
    for (int attempt = 0; attempt < READY_TIMEOUT_READS; attempt++) begin
      read_status(status);
      if (status[1:0] === 2'b01) begin
        return;
      end
    end
    hang($sformatf("the core is not ready after %0d STATUS reads, STATUS %08h", READY_TIMEOUT_READS, status));
  endtask

  // Both resets, pclk restarted at the round's phase
  task automatic reset_both();
    psel = 1'b0;
    penable = 1'b0;
    presetn = 1'b0;
    core_reset_fall();
    pclk_stop = 1'b1;
    wait (pclk_stopped);
    @(posedge clk);
    #(phase);
    pclk_stop = 1'b0;
    repeat (3) @(negedge pclk);
    presetn = 1'b1;
    repeat (2) @(negedge clk);
    core_reset_rise();

    // the APB logic is out of reset two pclk edges after presetn
    repeat (3) @(negedge pclk);
    for (int lane = 0; lane < 10; lane++) begin
      offsets[lane] = '0;
    end
    begin_case("start");
    wait_ready();
    check_core_config();
    if (case_errors != 0) begin
      end_case();
    end
  endtask

  // Cases
  // A configuration write started in clk cycle 20 of a long core reset
  task automatic write_in_reset();
    logic [9:0] value;
    logic [31:0] status;
    realtime start_time;

    begin_case("write_in_reset");
    value = new_offset();
    repeat (4) @(negedge pclk);

    // The write starts on the pclk falling edge eight periods ahead, and rst_n
    // falls on the clk falling edge that puts that edge in clk cycle 20 of the reset.
    start_time = $realtime + 8 * PCLK_PERIOD_NS;
    do begin
      @(negedge clk);
    end while (start_time - $realtime >= (WRITE_CYCLE + 0.5) * CLK_PERIOD_NS);
    core_reset_fall();
    hold_core_reset(LONG_RESET_CYCLES);
    while ($realtime < start_time - 0.001) begin
      @(negedge pclk);
    end
    if (reset_clk_edges != WRITE_CYCLE) begin
      hang($sformatf("the write starts in clk cycle %0d of the reset, not %0d", reset_clk_edges, WRITE_CYCLE));
    end

    apb_setup(1'b1, ADDR_OFFSET_0, {22'h0, value});
    apb_complete();
    check(access_cycles == 1, $sformatf("write of OFFSET_0 not ready in its first access cycle, it took %0d access cycles", access_cycles));
    check(access_error === 1'b0, "write of OFFSET_0 completed with pslverr");
    check(access_rst_n === 1'b0, $sformatf("write of OFFSET_0 completed only after the reset, %s", after_release(access_time)));
    offsets[0] = value;
    $display("NOTE %s: the write started in clk cycle %0d of the reset and took %0d access cycles",
             case_name, WRITE_CYCLE, access_cycles);

    // the rest of the reset, with reads that must not wait
    while (rst_n === 1'b0) begin
      apb_transfer(1'b0, ADDR_OFFSET_0, '0);
      check(access_cycles == 1 && access_error === 1'b0 && access_data === {22'h0, value},
            $sformatf("OFFSET_0 read in the reset: %0d access cycles, pslverr %b, %08h, expected %03h",
                      access_cycles, access_error, access_data, value));
      read_status(status);
      check(rst_n === 1'b1 || status[0] === 1'b0, $sformatf("STATUS %08h in the reset shows the core ready", status));
      repeat (SETTLE_PCLK) @(negedge pclk);
    end

    wait_core_release();
    wait_ready();
    check_core_config();
    read_back(0);
    end_case();
  endtask

  // A configuration write in the first pclk cycles after the release, while the
  // handshake is still in reset, so that no transfer can be in flight yet
  task automatic write_in_init();
    logic [9:0] value;
    logic [31:0] status;
    realtime setup_time;

    begin_case("write_in_init");
    value = new_offset();
    repeat (4) @(negedge pclk);
    @(negedge clk);
    core_reset_fall();
    repeat (SHORT_RESET_CYCLES) @(negedge clk);
    core_reset_rise();

    @(negedge pclk);
    setup_time = $realtime;
    apb_setup(1'b1, ADDR_OFFSET_0, {22'h0, value});
    apb_complete();
    $display("NOTE %s: the setup phase started %.3f ns after rst_n rose, the write took %0d access cycles",
             case_name, setup_time - reset_rise_time, access_cycles);
    check(access_cycles == 1, $sformatf("write of OFFSET_0 not ready in its first access cycle, it took %0d access cycles, completing %s",
                                        access_cycles, after_release(access_time)));
    check(access_error === 1'b0, "write of OFFSET_0 completed with pslverr");
    offsets[0] = value;
    read_status(status);
    check(status[0] === 1'b0, $sformatf("STATUS %08h after the write shows the core ready, so the write missed the initialization", status));

    wait_ready();
    check_core_config();
    read_back(0);
    end_case();
  endtask

  // Two configuration writes in a row, the core reset falling while the second waits
  task automatic write_waiting_at_reset();
    logic [9:0] first_value;
    logic [9:0] second_value;

    begin_case("write_waiting_at_reset");
    first_value = new_offset();
    second_value = new_offset();
    repeat (4) @(negedge pclk);
    write_offset(1, first_value, 1'b1);

    apb_setup(1'b1, ADDR_OFFSET_0 + 12'h008, {22'h0, second_value});
    apb_access_cycle();
    if (access_done) begin
      check(1'b0, "the second write did not wait for the first transfer, so no reset met a waiting write");
      apb_complete();
      offsets[2] = second_value;
      end_case();
      return;
    end

    // rst_n falls before the next pclk rising edge, so every further access cycle counts from the fall
    @(negedge clk);
    core_reset_fall();
    hold_core_reset(RESET_CYCLES);
    apb_complete();
    $display("NOTE %s: the second write waited in its first access cycle, rst_n fell before its second, and it took %0d access cycles",
             case_name, access_cycles);
    check(access_cycles - 1 <= WAITING_LIMIT_PCLK,
          $sformatf("write of OFFSET_2 still waiting %0d pclk cycles after rst_n fell, it completed %0d pclk cycles after the fall, %s",
                    WAITING_LIMIT_PCLK, access_cycles - 1, access_rst_n === 1'b1 ? after_release(access_time) : "in the reset"));
    check(access_rst_n === 1'b0, "write of OFFSET_2 completed only after the reset");
    check(access_error === 1'b0, "write of OFFSET_2 completed with pslverr");
    offsets[2] = second_value;

    wait_core_release();
    wait_ready();
    check_core_config();
    read_back(1);
    read_back(2);
    end_case();
  endtask

  // SNAP reads in the reset and in the initialization, which must return 0 without an error
  task automatic snap_read();
    logic [31:0] status;

    begin_case("snap_read");
    repeat (4) @(negedge pclk);
    @(negedge clk);
    core_reset_fall();
    hold_core_reset(RESET_CYCLES);
    repeat (SETTLE_PCLK) @(negedge pclk);
    apb_transfer(1'b0, ADDR_SNAP, '0);
    check(access_cycles == 1 && access_error === 1'b0 && access_data === '0,
          $sformatf("SNAP read during the core reset: pslverr %b, prdata %08h, access cycles %0d, expected pslverr 0, prdata 0",
                    access_error, access_data, access_cycles));
    check(access_rst_n === 1'b0, "the SNAP read came after the reset");

    wait_core_release();
    repeat (SETTLE_PCLK) @(negedge pclk);
    apb_transfer(1'b0, ADDR_SNAP, '0);
    check(access_cycles == 1 && access_error === 1'b0 && access_data === '0,
          $sformatf("SNAP read during the initialization: pslverr %b, prdata %08h, access cycles %0d, expected pslverr 0, prdata 0",
                    access_error, access_data, access_cycles));
    read_status(status);
    check(status[0] === 1'b0, $sformatf("STATUS %08h after the SNAP read shows the core ready, so the read missed the initialization", status));

    wait_ready();
    end_case();
  endtask

  // Core-state accesses in the reset, refused, and a SNAP read once the core is ready
  task automatic core_state_refused();
    begin_case("core_state_refused");
    repeat (4) @(negedge pclk);
    @(negedge clk);
    core_reset_fall();
    hold_core_reset(RESET_CYCLES);
    repeat (SETTLE_PCLK) @(negedge pclk);
    apb_transfer(1'b1, ADDR_SNAP, '0);
    check(access_error === 1'b1, "SNAP write during the core reset completed without pslverr");
    apb_transfer(1'b0, ADDR_COUNT_0, '0);
    check(access_error === 1'b1, "COUNT_0 read during the core reset completed without pslverr");
    check(access_rst_n === 1'b0, "the accesses came after the reset");

    wait_core_release();
    wait_ready();
    apb_transfer(1'b0, ADDR_SNAP, '0);
    check(access_error === 1'b0 && access_data === '0,
          $sformatf("SNAP read with the core ready: pslverr %b, prdata %08h", access_error, access_data));
    end_case();
  endtask

  // Sequence
  initial begin
    #1.3;
    for (int round = 0; round < ROUNDS; round++) begin
      phase = phases[round];
      $display("round %0d: pclk rising edges %.3f ns after clk rising edges", round, phase);
      reset_both();
      write_in_reset();
      write_in_init();
      write_waiting_at_reset();
      snap_read();
      core_state_refused();
    end
    finish_run();
  end

  initial begin
    #(WATCHDOG_NS);
    hang("watchdog, the sequence did not end");
  end

endmodule
