// Solver unit testbench

`timescale 1ns / 1ps

module solver_tb;

  parameter int LAGS = 12;

  localparam int CASE_LINES = 23;
  localparam int MAX_CASES = 200;
  localparam int READ_LIMIT = 24;
  localparam int LATENCY = LAGS + 27;
  localparam realtime PERIOD = 1.25;

  logic         clock = 1'b0;
  logic         reset = 1'b1;
  logic         link_reset = 1'b0;
  logic         result_event = 1'b0;
  logic [63:0]  hold_lag_select;
  logic [319:0] hold_lag_data;
  logic [6:0]   hold_power;
  logic [7:0]   hold_onu;
  logic [15:0]  hold_start;
  logic [255:0] lambda_table;
  logic         record_read;
  logic         record_write;
  logic [7:0]   record_address;
  logic [511:0] record_write_data;
  logic [511:0] record;
  logic         sweep_busy;
  logic [511:0] tap_set;
  logic         tap_toggle;
  logic         solve_done;
  logic [63:0]  solve_report;
  logic         solve_cancelled;

  logic [511:0] cases [MAX_CASES * CASE_LINES + 1];
  logic [319:0] lag_words [16];
  logic         hold_stale = 1'b0;
  int           errors = 0;

  int cancel_pulses = 0;

  always #(PERIOD / 2) clock = ~clock;

  // Count the cancel pulses
  always @(posedge clock) begin
    if (solve_cancelled) begin
      cancel_pulses++;
    end
  end

  // Keep solve_done as it was before each edge
  logic done_before_edge = 1'b0;

  always @(posedge clock) begin
    done_before_edge <= solve_done;
  end

  solver #(.LAGS(LAGS)) dut (
    .clock             (clock),
    .reset             (reset),
    .link_reset        (link_reset | reset),
    .scan_en           (1'b0),
    .lambda_table      (lambda_table),
    .result_event      (result_event),
    .hold_lag_select   (hold_lag_select),
    .hold_lag_data     (hold_lag_data),
    .hold_power        (hold_power),
    .hold_onu          (hold_onu),
    .hold_start        (hold_start),
    .record_read       (record_read),
    .record_write      (record_write),
    .record_address    (record_address),
    .record_write_data (record_write_data),
    .record            (record),
    .tap_set           (tap_set),
    .tap_toggle        (tap_toggle),
    .solve_done        (solve_done),
    .solve_report      (solve_report),
    .solve_cancelled   (solve_cancelled)
  );

  history memory (
    .clock             (clock),
    .reset             (reset),
    .record_read       (record_read),
    .record_write      (record_write),
    .record_address    (record_address),
    .record_write_data (record_write_data),
    .record            (record),
    .sweep_busy        (sweep_busy)
  );

  // Model result_hold, which is rewritten after the read window
  // Each 20-bit field follows its own copy of the select.
  for (genvar field = 0; field < 16; field++) begin : field_select
    logic [319:0] selected;

    assign selected = lag_words[hold_lag_select[4*field +: 4]];
    assign hold_lag_data[20*field +: 20] = hold_stale ? 20'hBEEF5 : selected[20*field +: 20];
  end

  task automatic check(input string what, input int index, input logic [511:0] seen, input logic [511:0] expected);
    if (seen !== expected) begin
      errors++;
      $display("case %0d: %s differs", index, what);
      $display("  seen     %h", seen);
      $display("  expected %h", expected);
    end
  endtask

  initial begin
    string path;
    int    count;
    int    cancelled = 0;
    int    latency;
    realtime event_time;

    if (!$value$plusargs("cases=%s", path)) begin
      $fatal(1, "no +cases file");
    end
    $readmemh(path, cases);
    count = int'(cases[0]);
    $display("solver_tb: LAGS %0d, %0d cases from %s", LAGS, count, path);

    // Clear the history
    repeat (4) @(negedge clock);
    reset = 1'b0;
    @(posedge clock);
    while (sweep_busy) @(posedge clock);
    @(posedge clock);
    for (int row = 0; row < 256; row++) begin
      if (memory.ram.ram_a.mem[row] !== '0 || memory.ram.ram_b.mem[row] !== '0) begin
        errors++;
        $display("sweep left row %0d", row);
      end
    end

    for (int index = 0; index < count; index++) begin
      int          base;
      logic [63:0] control;
      int          cancel_cycle;
      logic        preload;
      logic        old_toggle;
      logic [7:0]  onu;

      base         = 1 + index * CASE_LINES;
      control      = cases[base][63:0];
      preload      = control[40];
      cancel_cycle = int'(control[39:32]);
      onu          = control[31:24];
      hold_onu     = onu;
      hold_power   = control[22:16];
      hold_start   = control[15:0];
      lambda_table = cases[base + 2][255:0];
      for (int lag = 0; lag < 16; lag++) begin
        lag_words[lag] = cases[base + 3 + lag][319:0];
      end
      if (preload) begin
        memory.ram.ram_a.mem[onu] = cases[base + 1][255:0];
        memory.ram.ram_b.mem[onu] = cases[base + 1][511:256];
      end
      hold_stale = 1'b0;
      old_toggle = tap_toggle;

      // Offer the result between clock edges
      @(negedge clock);
      result_event = 1'b1;
      event_time = $realtime - PERIOD / 2;
      @(negedge clock);
      result_event = 1'b0;

      if (cancel_cycle != 0) begin
        repeat (cancel_cycle - 1) @(negedge clock);
        link_reset = 1'b1;
        repeat (2) @(negedge clock);
        link_reset = 1'b0;
        @(negedge clock);
        repeat (LATENCY + 7) begin
          @(posedge clock);
          if (solve_done || record_write) begin
            errors++;
            $display("case %0d: cancelled solve finished", index);
          end
        end
        cancelled++;
        if (cancel_pulses != cancelled) begin
          errors++;
          $display("case %0d: %0d cancel pulses for %0d cancels", index, cancel_pulses, cancelled);
        end
        $display("case %0d: cancelled in cycle %0d", index, cancel_cycle);
        continue;
      end

      // Wait for the tap set, spoiling the hold after the read window
      fork
        begin
          #(READ_LIMIT * PERIOD + 0.1);
          hold_stale = 1'b1;
        end
      join_none
      @(tap_toggle);
      latency = int'(($realtime - event_time) / PERIOD);
      if (latency != LATENCY) begin
        errors++;
        $display("case %0d: tap toggle after %0d cycles", index, latency);
      end
      #0.1;
      check("tap set", index, tap_set, cases[base + 19]);
      if (!done_before_edge) begin
        errors++;
        $display("case %0d: no solve_done before the toggle", index);
      end
      check("report", index, 512'(solve_report), cases[base + 21]);
      repeat (3) @(posedge clock);
      check("record", index, {memory.ram.ram_b.mem[onu], memory.ram.ram_a.mem[onu]}, cases[base + 20]);
      if (index % 10 == 9) begin
        $display("  %0d cases, %0d errors", index + 1, errors);
      end
    end

    $display("solver_tb: %0d cases, %0d cancelled, %0d errors, tap latency %0d clk_mac cycles",
             count, cancelled, errors, LATENCY);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #200000;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
