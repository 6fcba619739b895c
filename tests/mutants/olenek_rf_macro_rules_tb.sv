// Macro access rules around a BIST run with events in flight, at the pins of all sixteen bank macros.
module olenek_rf_macro_rules_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PCLK_PERIOD_NS = 20.0;
  localparam real PCLK_OFFSET_NS = 4.91;
  localparam int APB_TIMEOUT_PCLK = 2000;
  localparam int READY_TIMEOUT_READS = 400;
  localparam int BIST_TIMEOUT_CLK = 20000;
  localparam int LATENCY = 64;
  localparam int REPORT_LIMIT = 20;

  localparam logic [11:0] ADDR_STATUS = 12'h050;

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
  real period_ns = 6.25;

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

  int errors = 0;

  function automatic void report(string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("RULE %s", message);
    end
  endfunction

  task automatic no_verdict(string message);
    $display("MACRO RULES NO VERDICT: %s", message);
    $finish;
  endtask

  // Access rule at each macro
  // The macro takes no read or write on a port in the cycle before or after the
  // change of that port's BIST enable (the kit's datasheet, operation tables).
  // The pins are sampled at the rising edge that the macro captures them with.
  // With the edges e-2, e-1 and e, a change between e-2 and e-1 needs a port idle
  // at all three.
  int rule_checks = 0;

  for (genvar bank = 0; bank < 16; bank++) begin : g_rules
    logic [2:0] a_enable;
    logic [2:0] a_access;
    logic [2:0] b_enable;
    logic [2:0] b_access;

    always @(posedge clk) begin
      a_enable = {a_enable[1:0], dut.u_bank[bank].u_sram.u_macro.A_BIST_EN};
      a_access = {a_access[1:0], dut.u_bank[bank].u_sram.u_macro.A_MEN | dut.u_bank[bank].u_sram.u_macro.A_BIST_MEN};
      b_enable = {b_enable[1:0], dut.u_bank[bank].u_sram.u_macro.B_BIST_EN};
      b_access = {b_access[1:0], dut.u_bank[bank].u_sram.u_macro.B_MEN | dut.u_bank[bank].u_sram.u_macro.B_BIST_MEN};
      if (rst_n === 1'b1 && !$isunknown({a_enable, b_enable})) begin
        if (a_enable[1] != a_enable[2]) begin
          rule_checks++;
          if (a_access !== 3'b000) begin
            report($sformatf("bank %0d port A: access %b at the edges around A_BIST_EN %b to %b at %0t ps", bank,
                             a_access, a_enable[2], a_enable[1], $realtime));
          end
        end
        if (b_enable[1] != b_enable[2]) begin
          rule_checks++;
          if (b_access !== 3'b000) begin
            report($sformatf("bank %0d port B: access %b at the edges around B_BIST_EN %b to %b at %0t ps", bank,
                             b_access, b_enable[2], b_enable[1], $realtime));
          end
        end
      end
    end
  end

  // APB
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    int waited;
    @(negedge pclk);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= 1'b0;
    paddr <= address;
    @(negedge pclk);
    penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (pready !== 1'b1 && waited < APB_TIMEOUT_PCLK);
    if (pready !== 1'b1) begin
      no_verdict($sformatf("no pready within %0d pclk cycles at address %03h", APB_TIMEOUT_PCLK, address));
    end
    data = prdata;
    error = pslverr;
    @(negedge pclk);
    psel <= 1'b0;
    penable <= 1'b0;
  endtask

  task automatic wait_ready();
    logic [31:0] status;
    logic error;
    for (int attempt = 0; attempt < READY_TIMEOUT_READS; attempt++) begin
      apb_read(ADDR_STATUS, status, error);
      if (status[1:0] === 2'b01 && error === 1'b0) begin
        return;
      end
    end
    no_verdict($sformatf("the core is not ready after %0d STATUS reads", READY_TIMEOUT_READS));
  endtask

  // Events
  // One straight track per view, moving from event to event, so that the banks
  // update, scan and refresh on both ports.
  int eoe_count = 0;
  int word_count = 0;

  task automatic event_frame(int index);
    int strip;
    strip = (40 + 37 * index) % 480;
    for (int k = 0; k < 32; k++) begin
      hit_valid = '1;
      hit_data = '0;
      for (int lane = 0; lane < 10; lane++) begin
        if (strip / 16 == k) begin
          hit_data[16 * lane + strip % 16] = 1'b1;
        end
      end
      hit_eoe = k == 31;
      hit_bx = 12'(index);
      @(negedge clk);
    end
    eoe_count++;
    {hit_eoe, hit_bx, hit_valid, hit_data} = '0;
  endtask

  always @(posedge clk) begin
    if (trig_valid === 1'b1) begin
      word_count++;
    end
  end

  // Sequence
  initial begin
    int cycles;

    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_ready();

    // Traffic, then bist_en while the last event is scanned
    @(negedge clk);
    for (int index = 0; index < 12; index++) begin
      event_frame(index);
    end
    repeat (30) @(negedge clk);
    bist_en = 1'b1;
    repeat (8) @(negedge clk);
    bist_start = 1'b1;
    repeat (4) @(negedge clk);
    bist_start = 1'b0;
    cycles = 0;
    while (bist_done !== 1'b1 && cycles < BIST_TIMEOUT_CLK) begin
      @(negedge clk);
      cycles++;
    end
    if (bist_done !== 1'b1) begin
      no_verdict($sformatf("bist_done not set within %0d cycles", BIST_TIMEOUT_CLK));
    end
    if (bist_fail !== 1'b0) begin
      report("bist_fail is set on fault-free macros");
    end
    repeat (4) @(negedge clk);
    bist_en = 1'b0;

    // Traffic again after the initialization
    wait_ready();
    @(negedge clk);
    for (int index = 12; index < 20; index++) begin
      event_frame(index);
    end
    repeat (LATENCY + 40) @(negedge clk);

    if (word_count != eoe_count) begin
      report($sformatf("%0d trigger words for %0d hit_eoe", word_count, eoe_count));
    end
    if (rule_checks < 64) begin
      no_verdict($sformatf("only %0d changes of a BIST enable seen, 64 expected", rule_checks));
    end
    if (errors > REPORT_LIMIT) begin
      $display("(%0d more not shown)", errors - REPORT_LIMIT);
    end
    $display("macro rules: %0d enable changes checked, %0d errors, BIST in %0d cycles", rule_checks, errors, cycles + 4);
    if (errors == 0) begin
      $display("MACRO RULES PASS");
    end else begin
      $error("%0d errors", errors);
      $display("MACRO RULES FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(300_000);
    no_verdict("watchdog, the sequence did not end");
  end

endmodule
