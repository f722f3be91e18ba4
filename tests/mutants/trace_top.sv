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

  // Last printed value of each port
  logic         east_valid_last;
  logic [511:0] east_data_last;
  logic         east_start_last;
  logic         tap_valid_last;
  logic         tap_last_last;
  logic [127:0] tap_data_last;
  logic         grant_ready_last;
  logic         report_valid_last;
  logic [63:0]  report_last;
  logic [15:0]  mac_time_last;
  logic         ring_out_last;
  logic [15:0]  scan_out_last;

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
    if (!printed || bench.east_valid !== east_valid_last) begin
      $display("TRACE %0t east_valid %b", $time, bench.east_valid);
    end
    if (!printed || east_data_shown !== east_data_last) begin
      $display("TRACE %0t east_data %h", $time, east_data_shown);
    end
    if (!printed || bench.east_start !== east_start_last) begin
      $display("TRACE %0t east_start %b", $time, bench.east_start);
    end
    if (!printed || bench.east_tap_valid !== tap_valid_last) begin
      $display("TRACE %0t east_tap_valid %b", $time, bench.east_tap_valid);
    end
    if (!printed || tap_last_shown !== tap_last_last) begin
      $display("TRACE %0t east_tap_last %b", $time, tap_last_shown);
    end
    if (!printed || tap_data_shown !== tap_data_last) begin
      $display("TRACE %0t east_tap_data %h", $time, tap_data_shown);
    end
    if (!printed || bench.mac_grant_ready !== grant_ready_last) begin
      $display("TRACE %0t mac_grant_ready %b", $time, bench.mac_grant_ready);
    end
    if (!printed || bench.mac_report_valid !== report_valid_last) begin
      $display("TRACE %0t mac_report_valid %b", $time, bench.mac_report_valid);
    end
    if (!printed || report_shown !== report_last) begin
      $display("TRACE %0t mac_report_data %h", $time, report_shown);
    end
    if (!printed || bench.mac_time !== mac_time_last) begin
      $display("TRACE %0t mac_time %h", $time, bench.mac_time);
    end
    if (!printed || bench.ring_out !== ring_out_last) begin
      $display("TRACE %0t ring_out %b", $time, bench.ring_out);
    end
    if (!printed || bench.scan_out !== scan_out_last) begin
      $display("TRACE %0t scan_out %h", $time, bench.scan_out);
    end
    east_valid_last   = bench.east_valid;
    east_data_last    = east_data_shown;
    east_start_last   = bench.east_start;
    tap_valid_last    = bench.east_tap_valid;
    tap_last_last     = tap_last_shown;
    tap_data_last     = tap_data_shown;
    grant_ready_last  = bench.mac_grant_ready;
    report_valid_last = bench.mac_report_valid;
    report_last       = report_shown;
    mac_time_last     = bench.mac_time;
    ring_out_last     = bench.ring_out;
    scan_out_last     = bench.scan_out;
  endtask

endmodule
