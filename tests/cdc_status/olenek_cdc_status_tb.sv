// BIST done and fail through the crossing with skewed arrival, seen at every pclk edge.
module olenek_cdc_status_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD_NS = 6.25;
  localparam real PCLK_PERIOD_NS = 20.0;
  localparam real PCLK_OFFSET_NS = 10.0;
  localparam int PHASE_COUNT = 5;
  localparam int SKEW_STEPS = 79;
  localparam real SKEW_STEP_NS = 0.5;
  localparam real SAMPLE_DELAY_NS = 0.05;
  localparam int STATUS_TIMEOUT_PCLK = 8;
  localparam int REPORT_LIMIT = 2;
  localparam logic [141:0] CONFIG_RESET = {10'h1FF, 10'h200, 10'h3FF, 10'h000, 2'b00, 100'h0};

  // Events
  // clk starts each sweep at the phase after a pclk rising edge, and every event
  // is on a clk edge a multiple of 16 after it (100 ns, five pclk periods).
  // bist_done arrives two pclk periods after its edge, so the phase is also the
  // time from a pclk rising edge to its arrival, and bist_fail, up to two periods
  // earlier, never before its edge. No phase and skew of the sweep put an arrival
  // on a pclk edge or on a sample.
  localparam real DONE_ARRIVAL_NS = 2 * PCLK_PERIOD_NS;
  localparam int START_EDGE = 16;
  localparam int FIRST_END_EDGE = 64;
  localparam int SECOND_START_EDGE = 96;
  localparam int SECOND_END_EDGE = 144;
  localparam int LAST_EDGE = 176;

  real phases [PHASE_COUNT] = '{0.3, 4.7, 9.9, 14.2, 19.8};

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic pclk = 1'b0;
  logic presetn = 1'b1;
  logic bist_done = 1'b0;
  logic bist_fail = 1'b0;
  logic [15:0] bist_fail_bits = '0;
  wire status_bist_done;
  wire status_bist_fail;

  olenek_cdc dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .pclk             (pclk),
    .presetn          (presetn),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .apb_config       (CONFIG_RESET),
    .config_written   (1'b0),
    .snap_request     (1'b0),
    .core_up          (1'b1),
    .core_ready       (1'b1),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .bist_fail_bits   (bist_fail_bits),
    .status_bist_done (status_bist_done),
    .status_bist_fail (status_bist_fail)
  );

  // Clocks
  // clk stops low between sweeps and starts again at the next phase, with edge 0.
  bit clk_stop = 1'b1;
  bit clk_stopped = 1'b0;
  int clk_edges = -1;

  initial begin
    forever begin
      if (clk_stop) begin
        clk_stopped = 1'b1;
        wait (!clk_stop);
        clk_stopped = 1'b0;
      end
      clk_edges++;
      clk = 1'b1;
      #(CLK_PERIOD_NS / 2.0);
      clk = 1'b0;
      #(CLK_PERIOD_NS / 2.0);
    end
  end

  initial begin
    #(PCLK_OFFSET_NS);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD_NS / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD_NS / 2.0);
    end
  end

  // Sweep state
  real phase = 0.0;
  real skew = 0.0;
  bit checking = 1'b0;
  bit run_ended = 1'b0;
  bit run_going = 1'b0;
  logic last_fail = 1'b0;
  int violations = 0;
  int phase_violations = 0;
  int violating_sweeps = 0;
  bit sweep_violated = 1'b0;
  int missing = 0;
  int sweeps = 0;

  // skews of the sweeps with a violation in this phase, after a run end (0) and a run start (1)
  int skew_count [2];
  real skew_min [2];
  real skew_max [2];

  // Status check
  always @(posedge pclk) begin
    #(SAMPLE_DELAY_NS);
    if (checking && status_bist_done !== 1'b0) begin
      if (!run_ended || status_bist_fail !== last_fail) begin
        violations++;
        phase_violations++;
        if (!sweep_violated) begin
          violating_sweeps++;
          sweep_violated = 1'b1;
          if (skew_count[run_going] == 0 || skew < skew_min[run_going]) begin
            skew_min[run_going] = skew;
          end
          if (skew_count[run_going] == 0 || skew > skew_max[run_going]) begin
            skew_max[run_going] = skew;
          end
          skew_count[run_going]++;
        end
        if (phase_violations <= REPORT_LIMIT) begin
          $display("VIOLATION skew %s ns, phase %.1f ns, at %.3f ns, %s: status_bist_done %b, status_bist_fail %b, the run that ended last %s",
                   with_sign(skew), phase, $realtime, run_going ? "after a run started" : "after a run ended", status_bist_done, status_bist_fail,
                   !run_ended ? "does not exist" : last_fail ? "failed" : "passed");
        end
      end
    end
  end

  function automatic string with_sign(real value);
    return $sformatf("%s%.1f", value < 0.0 ? "-" : "+", value < 0.0 ? -value : value);
  endfunction

  function automatic string skews(int kind);
    if (skew_count[kind] == 0) begin
      return "none";
    end
    return $sformatf("%0d sweeps, skew %s to %s ns", skew_count[kind], with_sign(skew_min[kind]), with_sign(skew_max[kind]));
  endfunction

  task automatic no_verdict(string message);
    $display("CDC STATUS NO VERDICT: %s", message);
    $finish;
  endtask

  // Core side
  // The result leaves the core on a clk rising edge. bist_fail and the fail bits
  // arrive skew ns after bist_done, a negative skew before it.
  task automatic wait_edge(int edge_number);
    if (clk_edges >= edge_number) begin
      no_verdict($sformatf("clk edge %0d of the sweep has passed before its event", edge_number));
    end
    while (clk_edges < edge_number) begin
      @(posedge clk);
    end
  endtask

  task automatic arrive(logic done, logic fail);
    if (DONE_ARRIVAL_NS + skew < 0.0) begin
      no_verdict($sformatf("skew %.1f ns would put bist_fail before its clk edge", skew));
    end
    fork
      #(DONE_ARRIVAL_NS) bist_done = done;
      #(DONE_ARRIVAL_NS + skew) bist_fail = fail;
    join_none
  endtask

  task automatic arrive_bits(logic [15:0] bits);
    fork
      #(DONE_ARRIVAL_NS + skew) bist_fail_bits = bits;
    join_none
  endtask

  task automatic drive_end(logic fail, logic [15:0] bits);
    run_going = 1'b0;
    arrive(1'b1, fail);
    arrive_bits(bits);
  endtask

  task automatic drive_start();
    run_going = 1'b1;
    arrive(1'b0, 1'b0);
  endtask

  // status_bist_done must follow the core's bist_done within the time-out
  task automatic expect_done(logic value);
    int cycles;
    cycles = 0;
    while (status_bist_done !== value) begin
      @(posedge pclk);
      #(SAMPLE_DELAY_NS);
      cycles++;
      if (cycles > STATUS_TIMEOUT_PCLK) begin
        missing++;
        if (missing <= REPORT_LIMIT) begin
          $display("MISSING skew %s ns, phase %.1f ns, at %.3f ns: status_bist_done still %b %0d pclk cycles after the core set it to %b",
                   with_sign(skew), phase, $realtime, status_bist_done, STATUS_TIMEOUT_PCLK, value);
        end
        return;
      end
    end
  endtask

  // One failing run and one passing run, ends and starts at the phase
  task automatic sweep(logic [15:0] bits);
    clk_stop = 1'b1;
    wait (clk_stopped);
    @(posedge pclk);
    #(phase);
    clk_edges = -1;
    clk_stop = 1'b0;
    sweep_violated = 1'b0;
    sweeps++;

    wait_edge(START_EDGE);
    drive_start();
    wait_edge(START_EDGE + 2);
    arrive_bits('0);
    expect_done(1'b0);
    wait_edge(FIRST_END_EDGE);
    drive_end(1'b1, bits);
    run_ended = 1'b1;
    last_fail = 1'b1;
    #(DONE_ARRIVAL_NS);
    expect_done(1'b1);

    wait_edge(SECOND_START_EDGE);
    drive_start();
    wait_edge(SECOND_START_EDGE + 2);
    arrive_bits('0);
    expect_done(1'b0);
    wait_edge(SECOND_END_EDGE);
    drive_end(1'b0, '0);
    last_fail = 1'b0;
    #(DONE_ARRIVAL_NS);
    expect_done(1'b1);
    wait_edge(LAST_EDGE);
  endtask

  // Sequence
  initial begin
    logic [15:0] bits;

    // rst_n and presetn stand for the synchronized resets, so each rises just after an edge of its own clock
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    clk_stop = 1'b0;
    repeat (4) @(posedge pclk);
    #0.1;
    presetn = 1'b1;
    @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    repeat (8) @(posedge pclk);
    checking = 1'b1;

    bits = 16'h0001;
    for (int phase_index = 0; phase_index < PHASE_COUNT; phase_index++) begin
      phase = phases[phase_index];
      phase_violations = 0;
      skew_count = '{0, 0};
      for (int step = -SKEW_STEPS; step <= SKEW_STEPS; step++) begin
        skew = step * SKEW_STEP_NS;
        bits = {bits[14:0], bits[15]};
        sweep(bits);
      end
      $display("phase %.1f ns: %0d violations, after a run ended: %s, after a run started: %s",
               phase, phase_violations, skews(0), skews(1));
    end
    checking = 1'b0;

    $display("violations: %0d pclk edges in %0d of %0d sweeps, %0d missing status changes", violations, violating_sweeps, sweeps, missing);
    if (violations == 0 && missing == 0) begin
      $display("CDC STATUS PASS");
    end else begin
      $display("CDC STATUS FAIL");
      $error("%0d violations, %0d missing status changes", violations, missing);
    end
    $finish;
  end

  initial begin
    #(5_000_000);
    no_verdict("watchdog, the sweep did not end");
  end

endmodule
