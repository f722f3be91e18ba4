// Clock controller capture test

`timescale 1ns/1ps

module occ_tb;

  // Tester settings
  real smp_period;
  real mac_period;
  real scan_period;
  real scan_en_low_ns;
  real min_phase_ns;
  int  captures;
  int  captures_done;
  int  seed;

  logic clk_smp;
  logic clk_mac;
  logic scan_clk;
  logic scan_en;
  logic test_mode;
  logic test_occ_select;
  logic smp_clock;
  logic mac_clock;
  logic smp_leaf_clock;
  logic mac_leaf_clock;

`ifdef TIMED
  // Final netlist with routed delays
  occ_timed chip (
    .clk_smp         (clk_smp),
    .clk_mac         (clk_mac),
    .scan_clk        (scan_clk),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .test_occ_select (test_occ_select),
    .smp_clock       (smp_clock),
    .smp_leaf_clock  (smp_leaf_clock),
    .mac_clock       (mac_clock),
    .mac_leaf_clock  (mac_leaf_clock)
  );
`else
  occ occ_smp (
    .clock     (clk_smp),
    .scan_clk  (scan_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .selected  (!test_occ_select),
    .clock_out (smp_clock)
  );

  occ occ_mac (
    .clock     (clk_mac),
    .scan_clk  (scan_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .selected  (test_occ_select),
    .clock_out (mac_clock)
  );

  // The RTL has no tree, so each leaf sees the controller output
  assign smp_leaf_clock = smp_clock;
  assign mac_leaf_clock = mac_clock;
`endif

`ifdef TIMED
  `define SMP_MUX chip.occ_smp_shift_mux_mux_cell
  `define MAC_MUX chip.occ_mac_shift_mux_mux_cell
`else
  `define SMP_MUX occ_smp.shift_mux.mux_cell
  `define MAC_MUX occ_mac.shift_mux.mux_cell
`endif

  occ_switch_check #(.NAME("smp mux")) smp_switch (
    .clock_0  (`SMP_MUX.B1),
    .clock_1  (`SMP_MUX.A1),
    .select   (`SMP_MUX.A2),
    .select_n (`SMP_MUX.B2)
  );

  occ_switch_check #(.NAME("mac mux")) mac_switch (
    .clock_0  (`MAC_MUX.B1),
    .clock_1  (`MAC_MUX.A1),
    .select   (`MAC_MUX.A2),
    .select_n (`MAC_MUX.B2)
  );

  occ_monitor #(.NAME("smp clock_out")) smp_output (.clock(smp_clock));
  occ_monitor #(.NAME("smp leaf CLK"))  smp_leaf   (.clock(smp_leaf_clock));
  occ_monitor #(.NAME("mac clock_out")) mac_output (.clock(mac_clock));
  occ_monitor #(.NAME("mac leaf CLK"))  mac_leaf   (.clock(mac_leaf_clock));

  // Free-running functional clocks
  real smp_phase;
  real mac_phase;

  initial begin
    clk_smp = 1'b0;
    #(smp_phase);
    forever begin
      clk_smp = 1'b1;
      #(smp_period / 2.0);
      clk_smp = 1'b0;
      #(smp_period / 2.0);
    end
  end

  initial begin
    clk_mac = 1'b0;
    #(mac_phase);
    forever begin
      clk_mac = 1'b1;
      #(mac_period / 2.0);
      clk_mac = 1'b0;
      #(mac_period / 2.0);
    end
  end

  // Random numbers
  int unsigned random_state;

  function automatic real random_ns(real limit);
    random_state = random_state * 1664525 + 1013904223;
    return limit * real'(random_state >> 8) / 16777216.0;
  endfunction

  function automatic bit random_bit();
    random_state = random_state * 1664525 + 1013904223;
    return random_state[31];
  endfunction

  // Monitor groups
  function automatic void measure_all(bit enable, bit func_mode);
    smp_switch.measuring = enable && !func_mode;
    mac_switch.measuring = enable && !func_mode;
    smp_output.measure(enable, min_phase_ns, func_mode ? smp_period : 0.0);
    smp_leaf.measure(enable, min_phase_ns, func_mode ? smp_period : 0.0);
    mac_output.measure(enable, min_phase_ns, func_mode ? mac_period : 0.0);
    mac_leaf.measure(enable, min_phase_ns, func_mode ? mac_period : 0.0);
  endfunction

  function automatic void clear_all();
    smp_output.clear();
    smp_leaf.clear();
    mac_output.clear();
    mac_leaf.clear();
  endfunction

  int func_errors;

  function automatic int errors();
    return func_errors + smp_switch.errors + mac_switch.errors + smp_output.errors + smp_leaf.errors +
           mac_output.errors + mac_leaf.errors;
  endfunction

  // Shift some scan_clk pulses
  task automatic shift(int pulses);
    for (int i = 0; i < pulses; i++) begin
      #(scan_period / 2.0);
      scan_clk = 1'b1;
      #(scan_period / 2.0);
      scan_clk = 1'b0;
    end
  endtask

  // One shift and capture by the tester rules
  // test_occ_select takes its new value at a random point of the shift,
  // while scan_en is high. The window of each capture runs from the last
  // shift edge to the first edge of the next shift.
  task automatic shift_and_capture(bit select_mac);
    int  pulses;
    real select_at;
    real wait_before;
    real extra_low;
    real wait_after;

    pulses      = 2 + int'(random_ns(3.0));
    select_at   = random_ns(pulses * scan_period - 1.0);
    wait_before = random_ns(scan_period / 2.0) + 0.001;
    extra_low   = random_ns(4.0 * mac_period);
    wait_after  = random_ns(scan_period / 2.0) + 0.001;

    // Every fourth capture drops scan_en 1 ps after the last shift edge, the
    // closest that the tester rules allow
    if (captures_done % 4 == 0) begin
      wait_before = 0.001;
    end
    captures_done++;

    // Shift, with the domain chosen on the way
    clear_all();
    fork
      shift(pulses);
      begin
        #(select_at);
        test_occ_select = select_mac;
      end
    join
    smp_output.judge_shift(pulses);
    smp_leaf.judge_shift(pulses);
    mac_output.judge_shift(pulses);
    mac_leaf.judge_shift(pulses);

    // Drop scan_en with scan_clk low, hold it, raise it
    clear_all();
    #(wait_before);
    scan_en = 1'b0;
    #(scan_en_low_ns + extra_low);
    scan_en = 1'b1;
    #(wait_after);
    smp_output.judge_capture(!select_mac, smp_period);
    smp_leaf.judge_capture(!select_mac, smp_period);
    mac_output.judge_capture(select_mac, mac_period);
    mac_leaf.judge_capture(select_mac, mac_period);
  endtask

  // Functional mode passes each clock at its period
  task automatic check_func();
    test_mode = 1'b0;
    scan_en   = 1'b0;
    #20;
    measure_all(1'b1, 1'b1);
    clear_all();
    #40;
    measure_all(1'b0, 1'b0);
    if (smp_output.rises < 39 || smp_leaf.rises < 39 || mac_output.rises < 31 || mac_leaf.rises < 31) begin
      func_errors++;
      $display("FAIL func mode: %0d, %0d, %0d and %0d rises in 40 ns", smp_output.rises, smp_leaf.rises,
               mac_output.rises, mac_leaf.rises);
    end
  endtask

  initial begin
`ifdef TIMED
    string sdf;
    if (!$value$plusargs("sdf=%s", sdf)) begin
      $display("FAIL: no SDF given for the timed run");
      $finish;
    end
    $sdf_annotate(sdf, chip);
`endif
    func_errors     = 0;
    captures_done   = 0;
    scan_clk        = 1'b0;
    scan_en         = 1'b0;
    test_mode       = 1'b0;
    test_occ_select = 1'b0;
    smp_period      = 1.0;
    mac_period      = 1.25;
    scan_period     = 10.0;
    if (!$value$plusargs("scan_en_low_ns=%f", scan_en_low_ns)) begin
      scan_en_low_ns = 10.0;
    end
    if (!$value$plusargs("min_phase_ns=%f", min_phase_ns)) begin
      min_phase_ns = 0.075;
    end
    if (!$value$plusargs("captures=%d", captures)) begin
      captures = 2000;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = seed;
    smp_phase    = random_ns(smp_period);
    mac_phase    = random_ns(mac_period);
    $display("occ test: seed %0d, scan_en low for at least %.2f ns, %0d captures, phases of at least %.3f ns", seed,
             scan_en_low_ns, captures, min_phase_ns);

    // Functional mode first
    check_func();
    $display("func mode: %0d errors", errors());

    // Enter shift with scan_clk low
    #(random_ns(5.0));
    scan_en   = 1'b1;
    test_mode = 1'b1;
    #(20.0 + random_ns(scan_period));
    measure_all(1'b1, 1'b0);
    shift(4);

    // Captures from random phases
    for (int n = 0; n < captures; n++) begin
      shift_and_capture(random_bit());
      if ((n + 1) % 100 == 0) begin
        $display("%0d captures done, %0d errors", n + 1, errors());
      end
    end
    shift(2);
    measure_all(1'b0, 1'b0);

    // Back to functional mode
    #(scan_period);
    scan_en = 1'b0;
    #(scan_en_low_ns);
    check_func();

    smp_switch.summary();
    mac_switch.summary();
    smp_output.summary();
    smp_leaf.summary();
    mac_output.summary();
    mac_leaf.summary();
    if (errors() == 0) begin
      $display("PASS: %0d captures, exactly two pulses each from the selected controller only, no runt pulse",
               captures);
    end else begin
      $display("FAIL: %0d errors", errors());
    end
    $finish;
  end

endmodule
