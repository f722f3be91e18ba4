// Port trace of the testbench

module mutant_trace;

  mousebird_bce_tb bench ();

  localparam int STREAM_FILL = 100;

  logic         started;
  logic         shifted;
  logic [2:0]   reset_seen;
  int           smp_since_reset;
  logic [511:0] east_data_shown;
  logic [127:0] tap_data_shown;
  logic         tap_last_shown;
  logic [63:0]  report_shown;
  logic         printed;
  logic         raw;

  // Output ports in trace order
  localparam int PORTS = 12;
  localparam string NAMES [PORTS] = '{"east_valid", "east_data", "east_start", "east_tap_valid", "east_tap_last",
                                       "east_tap_data", "mac_grant_ready", "mac_report_valid", "mac_report_data",
                                       "mac_time", "ring_out", "scan_out"};

  logic [511:0] last_value [PORTS];

  initial begin
    started         = 1'b0;
    shifted         = 1'b0;
    reset_seen      = '0;
    smp_since_reset = 0;
    printed         = 1'b0;
    raw             = $test$plusargs("trace_raw");
  end

  // Start once every reset pin has been low and all are high
  // A shift edge leaves no port value defined until each domain is reset
  // again, so nothing is printed from then until the resets have acted.
  always @(posedge bench.scan_clk) begin
    if (bench.scan_en === 1'b1 && bench.test_mode === 1'b1) begin
      shifted    = 1'b1;
      reset_seen = '0;
    end
  end

  // Count clk_smp cycles since the sample path left reset
  always @(posedge bench.clk_smp or negedge bench.rst_smp_n) begin
    if (!bench.rst_smp_n) begin
      smp_since_reset = 0;
    end else if (smp_since_reset < STREAM_FILL) begin
      smp_since_reset = smp_since_reset + 1;
    end
  end

  // Sample the outputs between the edges of both fast clocks
  // Data ports count only while the interface gives them a value: the
  // stream after its first 96 cycles or while valid, taps and reports while
  // valid. With +trace_raw every port counts in every cycle.
  always @(negedge bench.clk_smp or negedge bench.clk_mac) begin
    reset_seen = reset_seen | {!bench.rst_ring_n, !bench.rst_mac_n, !bench.rst_smp_n};
    if (reset_seen == 3'b111 && bench.rst_smp_n && bench.rst_mac_n && bench.rst_ring_n) begin
      started = 1'b1;
      shifted = 1'b0;
    end
    if (raw) begin
      east_data_shown = bench.east_data;
      tap_data_shown  = bench.east_tap_data;
      tap_last_shown  = bench.east_tap_last;
      report_shown    = bench.mac_report_data;
      print_changes();
      printed = 1'b1;
    end else if (started && !shifted) begin
      east_data_shown = (bench.east_valid === 1'b1 || smp_since_reset == STREAM_FILL) ? bench.east_data : '0;
      tap_data_shown  = bench.east_tap_valid === 1'b1 ? bench.east_tap_data : '0;
      tap_last_shown  = bench.east_tap_valid === 1'b1 ? bench.east_tap_last : 1'b0;
      report_shown    = bench.mac_report_valid === 1'b1 ? bench.mac_report_data : '0;
      print_changes();
      printed = 1'b1;
    end
  end

  // Print each port whose value changed
  task automatic print_changes();
    logic [511:0] value [PORTS];

    value = '{512'(bench.east_valid), east_data_shown, 512'(bench.east_start), 512'(bench.east_tap_valid),
              512'(tap_last_shown), 512'(tap_data_shown), 512'(bench.mac_grant_ready),
              512'(bench.mac_report_valid), 512'(report_shown), 512'(bench.mac_time), 512'(bench.ring_out),
              512'(bench.scan_out)};
    for (int port = 0; port < PORTS; port++) begin
      if (!printed || value[port] !== last_value[port]) begin
        $display("TRACE %0t %s %0h", $time, NAMES[port], value[port]);
      end
    end
    last_value = value;
  endtask

endmodule
