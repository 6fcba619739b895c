// Scan shift through every chain of the stitched netlist, one pseudo-random sequence per chain.
module olenek_rf_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 9;
  localparam int MAX_LENGTH = 8192;
  localparam int EXTRA_SHIFTS = 64;
  localparam int MAX_SHIFTS = 2 * MAX_LENGTH + EXTRA_SHIFTS;
  localparam int MATCH_WINDOW = 256;
  localparam real PERIOD_NS = 40.0;
  // scan_in changes after the falling edge and scan_out is strobed just before the
  // rising edge, so a falling-edge flop at the head of a chain takes its bit one
  // cycle after it is driven, like any other flop.
  localparam real DRIVE_NS = 24.0;
  localparam real STROBE_NS = 36.0;

  // design ports
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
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
  logic scan_en = 1'b1;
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

  int length [CHAINS];
  bit in_bits [CHAINS][MAX_SHIFTS];
  bit out_bits [CHAINS][MAX_SHIFTS];
  int shifts;

  // 31-bit maximal-length sequence, seeded differently for every chain
  function automatic bit [30:0] lfsr_step(bit [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  // Finds the chain and delay whose input the last bits of out_bits[chain] follow.
  function automatic string diagnose(int chain);
    int first;
    first = shifts - MATCH_WINDOW;
    for (int source = 0; source < CHAINS; source++) begin
      for (int delay = 1; delay <= first; delay++) begin
        bit same;
        same = 1'b1;
        for (int cycle = first; cycle < shifts && same; cycle++) begin
          same = out_bits[chain][cycle] == in_bits[source][cycle - delay];
        end
        if (same) begin
          return $sformatf("its output follows the input of chain %0d after %0d cycles", source, delay);
        end
      end
    end
    return "its output follows no chain's input at any delay";
  endfunction

  initial begin
    bit [30:0] state [CHAINS];
    int longest;
    int failed;
    int seed;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
      void'($value$plusargs($sformatf("length%0d=%%d", chain), length[chain]));
      if (length[chain] > MAX_LENGTH) begin
        $error("chain %0d: length %0d is above %0d", chain, length[chain], MAX_LENGTH);
        $finish;
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      state[chain] = 31'(32'h2545_F491 * (chain + 1) + 32'(seed));
      if (state[chain] == '0) begin
        state[chain] = 31'd1;
      end
    end
    shifts = 2 * longest + EXTRA_SHIFTS;
    if (longest == 0) begin
      $error("no chain length given");
      $finish;
    end

    // one low phase first, so that every clock gate latch opens on scan_en
    #(PERIOD_NS);

    // shift
    for (int cycle = 0; cycle < shifts; cycle++) begin
      clk = 1'b1;
      pclk = 1'b1;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
      pclk = 1'b0;
      #(DRIVE_NS - PERIOD_NS / 2.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        in_bits[chain][cycle] = state[chain][0];
        scan_in[chain] = state[chain][0];
        state[chain] = lfsr_step(state[chain]);
      end

      // Functional inputs toggle at random; shift must not see them.
      hit_data = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
      hit_valid = 10'($urandom());
      hit_bx = 12'($urandom());
      hit_eoe = 1'($urandom());
      paddr = 12'($urandom());
      psel = 1'($urandom());
      penable = 1'($urandom());
      pwrite = 1'($urandom());
      pwdata = $urandom();
      bist_start = 1'($urandom());

      #(STROBE_NS - DRIVE_NS);
      for (int chain = 0; chain < CHAINS; chain++) begin
        out_bits[chain][cycle] = scan_out[chain];
      end
      #(PERIOD_NS - STROBE_NS);
    end

    // check
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      int first_error;
      if (length[chain] <= 0) begin
        $display("chain %0d: FAIL, no expected length", chain);
        failed++;
        continue;
      end
      errors = 0;
      first_error = -1;
      for (int cycle = length[chain]; cycle < shifts; cycle++) begin
        if (out_bits[chain][cycle] != in_bits[chain][cycle - length[chain]]) begin
          if (first_error < 0) begin
            first_error = cycle;
          end
          errors++;
        end
      end
      if (errors == 0) begin
        $display("chain %0d: PASS, delay %0d cycles, %0d bits compared", chain, length[chain],
                 shifts - length[chain]);
      end else begin
        $display("chain %0d: FAIL, %0d of %0d bits differ from the input %0d cycles earlier, first at shift %0d; %s",
                 chain, errors, shifts - length[chain], length[chain], first_error, diagnose(chain));
        failed++;
      end
    end

    $display("%0d shifts, %0d of %0d chains failed", shifts, failed, CHAINS);
    if (failed > 0) begin
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
