// Four-state port check: from an unknown start, no control output is unknown once reset has acted.
module olenek_rf_four_state_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD_NS = 6.25;
  localparam real PCLK_PERIOD_NS = 20.0;
  localparam real PCLK_OFFSET_NS = 4.91;
  localparam int APB_TIMEOUT_PCLK = 2000;
  localparam int READY_TIMEOUT_PCLK = 400;
  localparam int BIST_TIMEOUT_CLK = 40000;
  localparam int TRIGGER_LATENCY = 64;
  localparam int REPORT_LIMIT = 10;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_OFFSET_0 = 12'h010;
  localparam logic [11:0] ADDR_THRESH = 12'h040;
  localparam logic [11:0] ADDR_CUT_SUM = 12'h044;
  localparam logic [11:0] ADDR_CUT_DIFF = 12'h048;
  localparam logic [11:0] ADDR_STATUS = 12'h050;
  localparam logic [11:0] ADDR_BIST_FAIL = 12'h054;
  localparam logic [11:0] ADDR_SNAP = 12'h060;
  localparam logic [11:0] ADDR_COUNT_0 = 12'h080;
  localparam logic [11:0] ADDR_UNMAPPED = 12'h0F0;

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

  // Bad stimulus, to see the check fail: "no_core_reset" never asserts rst_n, and
  // "input" leaves paddr undriven in the first APB access after the resets.
  string bad = "";
  initial begin
    void'($value$plusargs("bad=%s", bad));
  end

  // Outputs are sampled at the rising edge of their own clock, before it acts, and
  // inputs change at falling edges.
  logic core_checks = 1'b0;
`ifdef GATE
  // In a netlist scan_out is the last register of each chain, which holds data while
  // scan_en is low, so it is checked from the first ready on.
  logic scan_checks = 1'b0;
`else
  logic scan_checks = 1'b1;
`endif
  logic apb_checks = 1'b0;
  int unknown_count = 0;
  int core_samples = 0;
  int apb_samples = 0;
  int trigger_samples = 0;
  int read_samples = 0;
  int bist_done_samples = 0;

  function automatic void report_unknown(string name, string value);
    unknown_count++;
    if (unknown_count <= REPORT_LIMIT) begin
      $display("UNKNOWN %s = %s at %0d ns", name, value, $time);
    end
  endfunction

  always @(posedge clk) begin
    if (core_checks) begin
      core_samples++;
      if ($isunknown(trig_valid)) begin
        report_unknown("trig_valid", $sformatf("%b", trig_valid));
      end
      if (trig_valid === 1'b1) begin
        trigger_samples++;
        if ($isunknown(trig_word)) begin
          report_unknown("trig_word", $sformatf("%h", trig_word));
        end
      end
      if ($isunknown(bist_done)) begin
        report_unknown("bist_done", $sformatf("%b", bist_done));
      end
      if ($isunknown(bist_fail)) begin
        report_unknown("bist_fail", $sformatf("%b", bist_fail));
      end
      if (bist_done === 1'b1) begin
        bist_done_samples++;
      end
      if (scan_checks && $isunknown(scan_out)) begin
        report_unknown("scan_out", $sformatf("%b", scan_out));
      end
    end
  end

  always @(posedge pclk) begin
    if (apb_checks) begin
      apb_samples++;
      if ($isunknown(pready)) begin
        report_unknown("pready", $sformatf("%b", pready));
      end
      if ($isunknown(pslverr)) begin
        report_unknown("pslverr", $sformatf("%b", pslverr));
      end
      if (psel === 1'b1 && penable === 1'b1 && pwrite === 1'b0 && pready === 1'b1) begin
        read_samples++;
        if ($isunknown(prdata)) begin
          report_unknown($sformatf("prdata of %03h", paddr), $sformatf("%h", prdata));
        end
      end
    end
  end

  // APB
  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
    int waited;
    @(negedge pclk);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address;
    if (bad == "input") begin
      paddr <= 'x;
      bad = "";
    end
    pwdata <= data;
    @(negedge pclk);
    penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (pready !== 1'b1 && waited < APB_TIMEOUT_PCLK);
    if (pready !== 1'b1) begin
      $error("no pready within %0d pclk cycles at address %03h", APB_TIMEOUT_PCLK, address);
      $finish;
    end
    read_data = prdata;
    @(negedge pclk);
    psel <= 1'b0;
    penable <= 1'b0;
    pwrite <= 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    apb_transfer(1'b0, address, '0, data);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    apb_transfer(1'b1, address, data, unused);
  endtask

  // Ready means core up, initialized and holding the whole configuration.
  task automatic wait_ready();
    logic [31:0] status;
    for (int poll = 0; poll < READY_TIMEOUT_PCLK; poll++) begin
      apb_read(ADDR_STATUS, status);
      if (status[0] === 1'b1 && status[1] === 1'b0) begin
        return;
      end
    end
    $error("the core is not ready after %0d STATUS reads", READY_TIMEOUT_PCLK);
    $finish;
  endtask

  // Every register, the counters through a snapshot, and two accesses that fail
  task automatic read_all_registers();
    logic [31:0] data;
    apb_read(ADDR_ID, data);
    for (int lane = 0; lane < 10; lane++) begin
      apb_read(ADDR_OFFSET_0 + 12'(4 * lane), data);
    end
    apb_read(ADDR_THRESH, data);
    apb_read(ADDR_CUT_SUM, data);
    apb_read(ADDR_CUT_DIFF, data);
    apb_read(ADDR_STATUS, data);
    apb_read(ADDR_BIST_FAIL, data);
    apb_write(ADDR_SNAP, 32'h0);
    apb_read(ADDR_SNAP, data);
    for (int counter = 0; counter < 8; counter++) begin
      apb_read(ADDR_COUNT_0 + 12'(4 * counter), data);
    end
    apb_read(ADDR_UNMAPPED, data);
    apb_write(ADDR_ID, 32'h0);
  endtask

  task automatic configure();
    for (int lane = 0; lane < 10; lane++) begin
      apb_write(ADDR_OFFSET_0 + 12'(4 * lane), 32'(lane - 4));
    end
    apb_write(ADDR_THRESH, 32'h2);
    apb_write(ADDR_CUT_SUM, 32'h03F0_0010);
    apb_write(ADDR_CUT_DIFF, 32'h01F0_0210);
  endtask

  // Hit stream
  logic [11:0] next_bx = 12'h100;

  function automatic logic [15:0] strip_word(int word, int strip);
    logic [15:0] bits;
    bits = '0;
    if (strip >= 0 && strip / 16 == word) begin
      bits[strip % 16] = 1'b1;
    end
    return bits;
  endfunction

  task automatic hits_idle();
    @(negedge clk);
    hit_valid <= '0;
    hit_data <= '0;
    hit_eoe <= 1'b0;
  endtask

  // A frame of the given length with straight tracks at two strips in every plane;
  // the last word carries hit_eoe.
  task automatic send_frame(int words, int strip_a, int strip_b);
    for (int word = 0; word < words; word++) begin
      @(negedge clk);
      hit_valid <= '1;
      for (int lane = 0; lane < 10; lane++) begin
        hit_data[16 * lane +: 16] <= strip_word(word, strip_a) | strip_word(word, strip_b + lane % 2);
      end
      hit_bx <= next_bx;
      hit_eoe <= (word == words - 1);
    end
    next_bx <= next_bx + 12'd1;
  endtask

  // Back-to-back events, a short frame and an empty event, then time for their words
  task automatic traffic(int events);
    for (int event_index = 0; event_index < events; event_index++) begin
      send_frame(32, 37 * event_index + 20, 400 - 11 * event_index);
    end
    send_frame(5, 100, 101);
    hits_idle();
    @(negedge clk);
    hit_eoe <= 1'b1;
    @(negedge clk);
    hit_eoe <= 1'b0;
    repeat (TRIGGER_LATENCY + 8) @(negedge clk);
  endtask

  task automatic run_bist();
    int waited;
    @(negedge clk);
    bist_en <= 1'b1;
    repeat (8) @(negedge clk);
    bist_start <= 1'b1;
    repeat (4) @(negedge clk);
    bist_start <= 1'b0;
    waited = 0;
    while (bist_done !== 1'b1 && waited < BIST_TIMEOUT_CLK) begin
      @(negedge clk);
      waited++;
    end
    if (bist_done !== 1'b1) begin
      $error("bist_done not seen within %0d clk cycles", BIST_TIMEOUT_CLK);
      $finish;
    end
    $display("BIST done after %0d clk cycles, bist_fail = %b", waited, bist_fail);
  endtask

  // Sequence
  initial begin
    logic [31:0] data;

    // Both resets from an unknown start. They are asserted ahead of the first clock
    // edge, because the design's own assertions are only disabled by a known reset.
    #1;
    if (bad != "no_core_reset") begin
      rst_n = 1'b0;
    end
    presetn = 1'b0;
    repeat (2) @(posedge clk);
    core_checks = 1'b1;
    repeat (2) @(posedge pclk);
    apb_checks = 1'b1;
    repeat (4) @(posedge pclk);
    presetn = 1'b1;
    apb_read(ADDR_STATUS, data);
    @(negedge clk);
    rst_n = 1'b1;
    apb_read(ADDR_COUNT_0, data);
    wait_ready();
    scan_checks = 1'b1;
    configure();
    wait_ready();
    read_all_registers();
    $display("after both resets: ready at %0d ns", $time);

    traffic(4);
    read_all_registers();

    // core reset alone, in traffic, with an access in the first cycle after it
    fork
      traffic(3);
      begin
        repeat (40) @(negedge clk);
        rst_n = 1'b0;
        repeat (6) @(negedge clk);
        @(posedge pclk);
        rst_n = 1'b1;
        apb_read(ADDR_COUNT_0, data);
      end
    join
    wait_ready();
    traffic(2);
    read_all_registers();
    $display("after the core reset: ready at %0d ns", $time);

    // APB reset alone, in traffic, with an access in the first cycle after it
    fork
      traffic(3);
      begin
        repeat (30) @(negedge clk);
        @(negedge pclk);
        presetn = 1'b0;
        repeat (3) @(posedge pclk);
        presetn = 1'b1;
        apb_read(ADDR_STATUS, data);
      end
    join
    wait_ready();
    configure();
    wait_ready();
    traffic(2);
    read_all_registers();
    $display("after the APB reset: ready at %0d ns", $time);

    // memory BIST, then functional again
    run_bist();
    read_all_registers();
    @(negedge clk);
    bist_en <= 1'b0;
    wait_ready();
    traffic(2);
    read_all_registers();

    $display("samples: %0d core, %0d APB, %0d trigger words, %0d reads, %0d with bist_done high",
             core_samples, apb_samples, trigger_samples, read_samples, bist_done_samples);
    if (unknown_count > 0) begin
      $error("%0d unknown output samples after reset", unknown_count);
      $display("FOUR-STATE FAIL");
    end else if (trigger_samples == 0 || read_samples == 0 || bist_done_samples == 0) begin
      $error("a checked output was never valid");
      $display("FOUR-STATE FAIL");
    end else begin
      $display("FOUR-STATE PASS");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(2_000_000);
    $error("watchdog: the sequence did not end");
    $finish;
  end

endmodule
