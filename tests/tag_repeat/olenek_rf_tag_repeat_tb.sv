// Tag repeat: bank words whose tags come round during the run, every trigger word against the model.
module olenek_rf_tag_repeat_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PCLK_PERIOD_NS = 20.0;
  localparam real PCLK_OFFSET_NS = 4.91;
  localparam int APB_TIMEOUT_PCLK = 2000;
  localparam int READY_TIMEOUT_READS = 400;
  localparam int STEPS_MAX = 16384;
  localparam int WORDS_MAX = 1024;
  localparam int BANK_WORDS = 256;
  localparam int LATENCY = 64;
  localparam int QUIET_CYCLES = 200;
  localparam int REPORT_LIMIT = 20;

  localparam logic [11:0] ADDR_STATUS = 12'h050;
  localparam logic [63:0] WORDS_END = '1;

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

  task automatic no_verdict(string message);
    $display("TAG REPEAT NO VERDICT: %s", message);
    $finish;
  endtask

  // Plan from tests/tag_repeat/tag_repeat_case.py
  logic [191:0] stimulus [STEPS_MAX];
  logic [63:0] expected [WORDS_MAX];
  logic [31:0] image [16 * BANK_WORDS];
  logic [14:0] number_start;
  int expected_count = -1;

  task automatic read_plan();
    string folder;
    if (!$value$plusargs("plan=%s", folder) || !$value$plusargs("number=%h", number_start)) begin
      no_verdict("+plan=FOLDER and +number=HEX are required");
    end
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    $readmemh({folder, "/expected.hex"}, expected);
    $readmemh({folder, "/preload.hex"}, image);
    for (int index = 0; index < WORDS_MAX; index++) begin
      if (expected[index] === WORDS_END) begin
        expected_count = index;
        break;
      end
      if ($isunknown(expected[index])) begin
        break;
      end
    end
    if (expected_count <= 0 || $isunknown(stimulus[0]) || $isunknown(image[16 * BANK_WORDS - 1])) begin
      no_verdict($sformatf("incomplete plan in %s", folder));
    end
  endtask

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

  // Preload
  // A tag comes round only after 32,768 event numbers, about a million cycles,
  // so the run starts where such a run would be: the macro models' arrays are
  // written with the words that slots untouched since then would hold, and
  // event control's number register is set 128 numbers short of its wrap. This
  // happens once the banks are initialized and idle, and the model starts from
  // the same state.
  bit preload_go = 1'b0;
  logic [15:0] preloaded = '0;
  logic [15:0] preload_wrong = '0;

  for (genvar bank = 0; bank < 16; bank++) begin : g_preload
    initial begin
      wait (preload_go);
      for (int address = 0; address < BANK_WORDS; address++) begin
        dut.u_bank[bank].u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = image[BANK_WORDS * bank + address];
      end
      #0;
      for (int address = 0; address < BANK_WORDS; address++) begin
        if (dut.u_bank[bank].u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] !== image[BANK_WORDS * bank + address]) begin
          preload_wrong[bank] = 1'b1;
        end
      end
      preloaded[bank] = 1'b1;
    end
  end

  task automatic preload();
    preload_go = 1'b1;
    wait (preloaded == '1);
    if (preload_wrong != '0) begin
      no_verdict($sformatf("the macro arrays of banks %04h do not hold the preload", preload_wrong));
    end

    // A force released at once leaves the value in the register until its next load.
    force dut.u_event_ctrl.number = number_start;
    force dut.u_event_ctrl.cur_number = number_start - 15'd1;
    release dut.u_event_ctrl.number;
    release dut.u_event_ctrl.cur_number;
    #0;
    if (dut.u_event_ctrl.number !== number_start) begin
      no_verdict("the event number register does not hold the preload");
    end
  endtask

  // Trigger words, in order, each 64 cycles after its hit_eoe
  bit streaming = 1'b0;
  int edge_count = 0;
  int eoe_edges [$];
  int received = 0;
  int mismatches = 0;
  int errors = 0;
  string last_report = "";

  function automatic string describe(logic [63:0] word);
    return $sformatf("bx=%03h flags=%b roads=%0d/%0d pairs=%0d (%0d,%0d) (%0d,%0d)", word[63:52], word[51:48],
                     word[47:44], word[43:40], word[39:36], word[35:27], word[26:18], word[17:9], word[8:0]);
  endfunction

  function automatic void report(string message);
    errors++;
    last_report = message;
    if (errors <= REPORT_LIMIT) begin
      $display("MISMATCH %s", message);
    end
  endfunction

  always @(posedge clk) begin
    edge_count++;
    if (streaming && hit_eoe === 1'b1) begin
      eoe_edges.push_back(edge_count);
    end
    if (trig_valid === 1'b1) begin
      if (eoe_edges.size() == 0) begin
        report($sformatf("trigger word with no hit_eoe waiting: %s", describe(trig_word)));
      end else begin
        if (edge_count - eoe_edges[0] - 1 != LATENCY) begin
          report($sformatf("word %0d has latency %0d", received, edge_count - eoe_edges[0] - 1));
        end
        void'(eoe_edges.pop_front());
        if (received >= expected_count) begin
          report($sformatf("word %0d beyond the %0d expected: %s", received, expected_count, describe(trig_word)));
        end else if (trig_word !== expected[received]) begin
          mismatches++;
          report($sformatf("word %0d: %s, model %s", received, describe(trig_word), describe(expected[received])));
        end
        received++;
      end
    end else if (trig_valid !== 1'b0 && streaming) begin
      report("trig_valid is unknown");
    end else if (eoe_edges.size() > 0 && edge_count - eoe_edges[0] - 1 > LATENCY) begin
      report($sformatf("no trigger word for the hit_eoe at clk edge %0d", eoe_edges[0]));
      void'(eoe_edges.pop_front());
      received++;
    end
  end

  // Refresh pointers, shown at the end. Every credit spent leaves each pointer at the
  // number of burned numbers, modulo 256.
  logic [7:0] refresh_pointer [16];

  for (genvar bank = 0; bank < 16; bank++) begin : g_pointer
    assign refresh_pointer[bank] = dut.u_bank[bank].refresh_ptr;
  end

  function automatic string pointer_list();
    string text;
    text = "";
    for (int bank = 0; bank < 16; bank++) begin
      text = {text, $sformatf(" %02h", refresh_pointer[bank])};
    end
    return text.substr(1, text.len() - 1);
  endfunction

  // Sequence
  initial begin
    logic [191:0] step;

    read_plan();

    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_ready();

    @(negedge clk);
    preload();
    streaming = 1'b1;
    @(negedge clk);
    for (int line = 0; line < STEPS_MAX; line++) begin
      step = stimulus[line];
      if ($isunknown(step)) begin
        no_verdict($sformatf("the stimulus ends at line %0d without its end mark", line));
      end
      if (step[191:184] == 8'h02) begin
        break;
      end
      if (step[191:184] != 8'h00) begin
        no_verdict($sformatf("line %0d has the step code %02h", line, step[191:184]));
      end
      {hit_eoe, hit_bx, hit_valid, hit_data} = step[182:0];
      @(negedge clk);
    end
    {hit_eoe, hit_bx, hit_valid, hit_data} = '0;
    repeat (LATENCY + QUIET_CYCLES) @(negedge clk);

    if (received != expected_count) begin
      report($sformatf("%0d trigger words, the model gives %0d", received, expected_count));
    end
    if (errors > REPORT_LIMIT) begin
      $display("(%0d more mismatches not shown)", errors - REPORT_LIMIT);
      $display("last mismatch: %s", last_report);
    end
    $display("trigger words: %0d received, %0d expected, %0d differ", received, expected_count, mismatches);
    $display("refresh pointers at the end, banks 0 to 15: %s", pointer_list());
    if (errors == 0) begin
      $display("TAG REPEAT PASS");
    end else begin
      $error("%0d errors", errors);
      $display("TAG REPEAT FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(300_000);
    no_verdict("watchdog, the sequence did not end");
  end

endmodule
