// Front end unit testbench

`timescale 1ns / 1ps

module frontend_tb #(
  parameter int LAGS = 12
);

  localparam int MAX_GRANTS = 256;
  localparam int MAX_BEATS  = 16384;

  logic         clock = 1'b0;
  logic         smp_reset = 1'b1;
  logic         smp_link_reset = 1'b1;
  logic         scan_en = 1'b0;
  logic         smp_valid = 1'b0;
  logic [511:0] smp_data = '0;
  logic         grant_valid = 1'b0;
  logic [7:0]   grant_onu = '0;
  logic [15:0]  grant_start = '0;
  logic [63:0]  hold_lag_select = '0;

  logic                input_valid;
  logic [511:0]        input_data;
  logic [511:0]        window_data;
  logic [15:0]         smp_time;
  logic                grant_pop;
  logic                status_push;
  logic [2:0]          status_code;
  logic [7:0]          status_onu;
  logic [15:0]         status_start;
  logic                window_valid;
  logic [4:0]          window_index;
  logic                start_mark;
  logic                hold_load;
  logic [7:0]          burst_onu;
  logic [15:0]         burst_start;
  logic [LAGS*160-1:0] rep1_sum;
  logic [LAGS*160-1:0] rep2_sum;
  logic [6:0]          power_e4m3;
  logic                result_toggle;
  logic [319:0]        hold_lag_data;
  logic [6:0]          hold_power;
  logic [7:0]          hold_onu;
  logic [15:0]         hold_start;
  logic [511:0]        read_data;
  logic                line_valid;
  logic                line_start;
  logic                east_valid;
  logic                east_start;
  logic [511:0]        east_data;

  always #0.5 clock = ~clock;

  // Front end as the top wires it
  sample_input u_input (
    .clock       (clock),
    .reset       (smp_reset),
    .smp_valid   (smp_valid),
    .smp_data    (smp_data),
    .input_valid (input_valid),
    .input_data  (input_data),
    .window_data (window_data)
  );

  burst_framer u_framer (
    .clock        (clock),
    .reset        (smp_reset),
    .link_reset   (smp_link_reset),
    .scan_en      (scan_en),
    .smp_time     (smp_time),
    .grant_valid  (grant_valid),
    .grant_onu    (grant_onu),
    .grant_start  (grant_start),
    .grant_waited (1'b0),
    .grant_pop    (grant_pop),
    .status_push  (status_push),
    .status_code  (status_code),
    .status_onu   (status_onu),
    .status_start (status_start),
    .input_valid  (input_valid),
    .window_valid (window_valid),
    .window_index (window_index),
    .start_mark   (start_mark),
    .hold_load    (hold_load),
    .burst_onu    (burst_onu),
    .burst_start  (burst_start)
  );

  correlator_bank #(.LAGS(LAGS)) u_correlator (
    .clock        (clock),
    .reset        (smp_link_reset),
    .scan_en      (scan_en),
    .input_data   (input_data),
    .window_data  (window_data),
    .window_valid (window_valid),
    .window_index (window_index),
    .rep1_sum     (rep1_sum),
    .rep2_sum     (rep2_sum)
  );

  power_estimator u_power (
    .clock        (clock),
    .reset        (smp_link_reset),
    .scan_en      (scan_en),
    .input_data   (input_data),
    .window_valid (window_valid),
    .window_index (window_index),
    .power_e4m3   (power_e4m3)
  );

  result_hold #(.LAGS(LAGS)) u_hold (
    .clock           (clock),
    .reset           (smp_link_reset),
    .scan_en         (scan_en),
    .hold_load       (hold_load),
    .rep1_sum        (rep1_sum),
    .rep2_sum        (rep2_sum),
    .power_e4m3      (power_e4m3),
    .burst_onu       (burst_onu),
    .burst_start     (burst_start),
    .result_toggle   (result_toggle),
    .hold_lag_select (hold_lag_select),
    .hold_lag_data   (hold_lag_data),
    .hold_power      (hold_power),
    .hold_onu        (hold_onu),
    .hold_start      (hold_start)
  );

  delay_line u_delay (
    .clock       (clock),
    .reset       (smp_reset),
    .window_data (window_data),
    .input_valid (input_valid),
    .start_mark  (start_mark),
    .read_data   (read_data),
    .line_valid  (line_valid),
    .line_start  (line_start)
  );

  stream_output u_output (
    .clock      (clock),
    .reset      (smp_reset),
    .line_valid (line_valid),
    .line_start (line_start),
    .read_data  (read_data),
    .east_valid (east_valid),
    .east_start (east_start),
    .east_data  (east_data)
  );

  // Load the case
  logic [55:0]  grants   [MAX_GRANTS];
  logic [547:0] beats    [MAX_BEATS];
  logic [59:0]  statuses [MAX_GRANTS];
  logic [95:0]  holds    [MAX_GRANTS];
  logic [319:0] sums     [MAX_GRANTS * 16];
  logic [31:0]  marks    [MAX_GRANTS];

  int grant_count;
  int beat_count;
  int status_count;
  int hold_count;
  int mark_count;
  int last_cycle;
  int reset_at = 0;
  int reset_cycles = 0;
  string case_dir;

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      $display("FAIL: no +case given");
      $finish;
    end
    void'($value$plusargs("grants=%d", grant_count));
    void'($value$plusargs("beats=%d", beat_count));
    void'($value$plusargs("statuses=%d", status_count));
    void'($value$plusargs("holds=%d", hold_count));
    void'($value$plusargs("marks=%d", mark_count));
    void'($value$plusargs("cycles=%d", last_cycle));
    void'($value$plusargs("reset_at=%d", reset_at));
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    $readmemh({case_dir, "/grants.hex"}, grants);
    $readmemh({case_dir, "/beats.hex"}, beats);
    $readmemh({case_dir, "/statuses.hex"}, statuses);
    $readmemh({case_dir, "/holds.hex"}, holds);
    $readmemh({case_dir, "/sums.hex"}, sums);
    $readmemh({case_dir, "/marks.hex"}, marks);
  end

  // Run the cycles
  int          errors = 0;
  int          now = 0;
  bit          running = 1'b0;
  int          grant_index = 0;
  int          beat_index = 0;
  int          status_index = 0;
  int          hold_index = 0;
  int          mark_index = 0;
  int          toggles = 0;
  int          last_hold = -1000;
  logic        sent_valid [256];
  logic [511:0] sent_data [256];

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("FAIL at cycle %0d: %s", now, message);
    end
  endtask

  function automatic logic [511:0] random_beat();
    logic [511:0] beat;
    for (int w = 0; w < 16; w++) begin
      beat[32*w +: 32] = $urandom;
    end
    return beat;
  endfunction

  task automatic drive(input int cycle);
    logic         valid;
    logic [511:0] data;
    if (beat_index < beat_count && int'(beats[beat_index][547:516]) == cycle) begin
      valid = beats[beat_index][512];
      data  = beats[beat_index][511:0];
      beat_index++;
    end else begin
      valid = 1'b1;
      data  = random_beat();
    end
    smp_valid <= valid;
    smp_data  <= data;
    sent_valid[cycle % 256] = valid;
    sent_data[cycle % 256]  = data;
  endtask

  task automatic offer(input int cycle);
    if (grant_index < grant_count && int'(grants[grant_index][55:24]) <= cycle) begin
      grant_valid <= 1'b1;
      grant_start <= grants[grant_index][23:8];
      grant_onu   <= grants[grant_index][7:0];
    end else begin
      grant_valid <= 1'b0;
    end
  endtask

  initial begin
    repeat (4) @(posedge clock);
    smp_reset      <= 1'b0;
    smp_link_reset <= 1'b0;
    running        <= 1'b1;
    drive(0);
    offer(0);
  end

  always @(posedge clock) begin
    if (running) begin
      // Check the count
      if (smp_time != now[15:0]) begin
        fail($sformatf("smp_time %0d", smp_time));
      end

      // Follow the grant queue
      if (grant_pop) begin
        if (!grant_valid) begin
          fail("pop without a grant");
        end
        grant_index++;
      end

      // Check the status
      if (status_push) begin
        if (status_index >= status_count) begin
          fail("status beyond the expected ones");
        end else if (statuses[status_index] != {now[31:0], 1'b0, status_code, status_onu, status_start}) begin
          fail($sformatf("status %0d: code %0d onu %0d start %0d, expected %h",
                         status_index, status_code, status_onu, status_start, statuses[status_index]));
        end
        status_index++;
      end

      // Check the hold timing
      if (hold_load) begin
        if (hold_index >= hold_count) begin
          fail("hold beyond the expected ones");
        end else if (int'(holds[hold_index][95:64]) != now) begin
          fail($sformatf("hold %0d in the wrong cycle", hold_index));
        end
        if (now - last_hold < 48) begin
          fail("hold rewritten within 48 cycles of the toggle");
        end
        last_hold = now;
      end

      // Check the toggle after a link reset
      if (reset_cycles > 0 && now == reset_at + reset_cycles && result_toggle) begin
        fail("result_toggle not cleared by smp_link_reset");
      end

      // Check the east pins
      if (now >= 96) begin
        if (east_valid != sent_valid[(now - 96) % 256]) begin
          fail("east_valid differs from the beat 96 cycles before");
        end
        if (east_data != sent_data[(now - 96) % 256]) begin
          fail("east_data differs from the beat 96 cycles before");
        end
      end else if (east_valid) begin
        fail("east_valid before any beat");
      end
      if (mark_index < mark_count && int'(marks[mark_index]) + 96 == now) begin
        if (!east_start) begin
          fail("east_start missing");
        end
        mark_index++;
      end else if (east_start) begin
        fail("east_start without an accepted burst");
      end

      // Drive the next cycle
      if (reset_cycles > 0 && now + 1 == reset_at) begin
        smp_link_reset <= 1'b1;
      end
      if (reset_cycles > 0 && now + 1 == reset_at + reset_cycles) begin
        smp_link_reset <= 1'b0;
      end
      drive(now + 1);
      offer(now + 1);
      now++;

      if (now > last_cycle) begin
        running <= 1'b0;
      end
    end
  end

  // Read the held result
  always @(result_toggle) begin
    if (running && !smp_link_reset) begin
      #0.2;
      toggles++;
      if (hold_index < hold_count) begin
        if (hold_power != holds[hold_index][38:32] || hold_onu != holds[hold_index][23:16]
            || hold_start != holds[hold_index][15:0]) begin
          fail($sformatf("hold %0d fields: power %h onu %0d start %0d, expected %h",
                         hold_index, hold_power, hold_onu, hold_start, holds[hold_index]));
        end
        if (u_power.power != holds[hold_index][63:39]) begin
          fail($sformatf("hold %0d power sum %0d, expected %0d",
                         hold_index, u_power.power, holds[hold_index][63:39]));
        end
        for (int l = 0; l < LAGS; l++) begin
          hold_lag_select = {16{4'(l)}};
          #0.01;
          if (hold_lag_data != sums[16*hold_index + l]) begin
            fail($sformatf("hold %0d lag %0d: %h, expected %h",
                           hold_index, l, hold_lag_data, sums[16*hold_index + l]));
          end
        end
        hold_index++;
      end
    end
  end

  // Finish
  initial begin
    wait (running);
    wait (!running);
    if (grant_index != grant_count) fail($sformatf("%0d of %0d grants popped", grant_index, grant_count));
    if (status_index != status_count) fail($sformatf("%0d of %0d statuses", status_index, status_count));
    if (hold_index != hold_count) fail($sformatf("%0d of %0d results", hold_index, hold_count));
    if (mark_index != mark_count) fail($sformatf("%0d of %0d start marks", mark_index, mark_count));
    $display("cycles %0d, grants %0d, statuses %0d, results %0d, start marks %0d",
             now, grant_index, status_index, hold_index, mark_index);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
