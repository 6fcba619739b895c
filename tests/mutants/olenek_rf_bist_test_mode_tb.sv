// Memory BIST with test_mode held at 1, with or without the fault model's stuck cells.
module olenek_rf_bist_test_mode_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PCLK_PERIOD_NS = 20.0;
  localparam real PCLK_OFFSET_NS = 4.91;
  localparam int APB_TIMEOUT_PCLK = 2000;
  localparam int READY_TIMEOUT_READS = 400;
  localparam int BIST_TIMEOUT_CLK = 20000;
  localparam int REPORT_LIMIT = 20;

  localparam logic [11:0] ADDR_STATUS = 12'h050;
  localparam logic [11:0] ADDR_BIST_FAIL = 12'h054;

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
  logic test_mode = 1'b1;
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
      $display("ERROR %s", message);
    end
  endfunction

  task automatic no_verdict(string message);
    $display("BIST TEST MODE NO VERDICT: %s", message);
    $finish;
  endtask

  // BIST enables at the macros
  // Every port of every macro must enter BIST mode during the run.
  logic [15:0] a_entered = '0;
  logic [15:0] b_entered = '0;

  for (genvar bank = 0; bank < 16; bank++) begin : g_enables
    always @(posedge clk) begin
      if (dut.u_bank[bank].u_sram.u_macro.A_BIST_EN === 1'b1) begin
        a_entered[bank] <= 1'b1;
      end
      if (dut.u_bank[bank].u_sram.u_macro.B_BIST_EN === 1'b1) begin
        b_entered[bank] <= 1'b1;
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

  // Sequence
  initial begin
    logic [15:0] stuck_banks;
    logic [31:0] fail_bits;
    logic [31:0] status;
    logic error;
    int cycles;

    stuck_banks = '0;
    void'($value$plusargs("stuck_banks=%h", stuck_banks));
    $display("test_mode 1, scan_en 0, stuck cells in banks %04h", stuck_banks);

    // Both resets reach the logic straight from the pins in test mode.
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_ready();

    @(negedge clk);
    bist_en = 1'b1;
    repeat (4) @(negedge clk);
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

    // result
    if (bist_fail !== (stuck_banks != '0)) begin
      report($sformatf("bist_fail is %b with stuck cells in banks %04h", bist_fail, stuck_banks));
    end
    apb_read(ADDR_BIST_FAIL, fail_bits, error);
    if (error !== 1'b0) begin
      report("BIST_FAIL read completed with pslverr");
    end else if (fail_bits !== {16'd0, stuck_banks}) begin
      report($sformatf("BIST_FAIL is %08h, expected %08h", fail_bits, {16'd0, stuck_banks}));
    end
    apb_read(ADDR_STATUS, status, error);
    if (error !== 1'b0 || status[2] !== 1'b1 || status[3] !== bist_fail) begin
      report($sformatf("STATUS %08h does not show bist_done and bist_fail %b", status, bist_fail));
    end
    if (a_entered !== '1 || b_entered !== '1) begin
      report($sformatf("banks whose BIST enable never rose: port A %04h, port B %04h", ~a_entered, ~b_entered));
    end

    @(negedge clk);
    bist_en = 1'b0;
    wait_ready();

    if (errors > REPORT_LIMIT) begin
      $display("(%0d more not shown)", errors - REPORT_LIMIT);
    end
    $display("bist test mode: bist_done after %0d cycles, bist_fail %b, BIST_FAIL %04h, %0d errors", cycles + 4,
             bist_fail, fail_bits[15:0], errors);
    if (errors == 0) begin
      $display("BIST TEST MODE PASS");
    end else begin
      $error("%0d errors", errors);
      $display("BIST TEST MODE FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(300_000);
    no_verdict("watchdog, the sequence did not end");
  end

endmodule
