// Burst solver

module solver #(
  parameter int LAGS = 12
) (
  input  logic         clock,
  input  logic         reset,
  input  logic         link_reset,
  input  logic         scan_en,
  input  logic [255:0] lambda_table,
  input  logic         result_event,
  output logic [63:0]  hold_lag_select,
  input  logic [319:0] hold_lag_data,
  input  logic [6:0]   hold_power,
  input  logic [7:0]   hold_onu,
  input  logic [15:0]  hold_start,
  output logic         record_read,
  output logic         record_write,
  output logic [7:0]   record_address,
  output logic [511:0] record_write_data,
  input  logic [511:0] record,
  output logic [511:0] tap_set,
  output logic         tap_toggle,
  output logic         solve_done,
  output logic [63:0]  solve_report,
  output logic         solve_cancelled
);

  localparam int PATHS = 4;
  localparam int TAPS = 5;
  localparam logic [5:0] PEAK_CYCLE = 6'(LAGS + 2);
  localparam logic [5:0] READ_FIRST = 6'(LAGS + 3);
  localparam logic [5:0] READ_LAST = 6'(LAGS + 7);
  localparam logic [5:0] OFFSET_DONE = 6'(LAGS + 9);
  localparam logic [5:0] PHASE_LOAD = 6'(LAGS + 13);
  localparam logic [5:0] LAST_TAP = 6'(LAGS + 25);
  localparam logic [5:0] DONE_CYCLE = 6'(LAGS + 26);
  localparam logic signed [13:0] UNIT_START = 14'sd2488;

  localparam logic [2:0] OP_NONE = 3'd0;
  localparam logic [2:0] OP_SCAN = 3'd1;
  localparam logic [2:0] OP_STORED = 3'd2;
  localparam logic [2:0] OP_NEW = 3'd3;
  localparam logic [2:0] OP_REFERENCE = 3'd4;
  localparam logic [2:0] OP_FINAL = 3'd5;

  logic control_reset;

  assign control_reset = reset | link_reset;

  // Count the cycles of a solve
  logic       busy;
  logic [5:0] step;
  logic       begin_solve;
  logic       active;
  logic [5:0] cycle;

  assign begin_solve = result_event & ~busy;
  assign active      = begin_solve | busy;
  assign cycle       = busy ? step : 6'd0;

  always_ff @(posedge clock) begin
    if (control_reset) begin
      busy <= 1'b0;
      step <= '0;
    end else if (begin_solve) begin
      busy <= 1'b1;
      step <= 6'd1;
    end else if (busy) begin
      busy <= step != DONE_CYCLE;
      step <= (step == DONE_CYCLE) ? 6'd0 : step + 6'd1;
    end
  end

  // Keep the burst fields
  logic [30:0] burst;
  logic [7:0]  onu;
  logic [6:0]  power;
  logic [15:0] start;

  solver_bank #(.WIDTH(31)) burst_bank (
    .clock   (clock),
    .scan_en (scan_en),
    .enable  (begin_solve),
    .d       ({hold_onu, hold_power, hold_start}),
    .q       (burst)
  );

  assign {onu, power, start} = burst;

  // Read the stored record fields
  logic              stored_valid;
  logic [6:0]        stored_power;
  logic signed [5:0] stored_main;

  assign stored_valid = record[496];
  assign stored_power = record[503:497];
  assign stored_main  = 6'(record[511:508]) - 6'(record[507:504]);

  function automatic logic [23:0] stored_tap(input logic [511:0] word, input int path, input int k);
    return word[24*(TAPS*path + k) +: 24];
  endfunction

  // Reduce the held sums for the window
  logic [111:0] reduced_rep1;
  logic [111:0] reduced_rep2;
  logic [95:0]  narrow_rep1;

  for (genvar field = 0; field < 8; field++) begin : reduce
    logic signed [17:0] shifted_1;
    logic signed [17:0] shifted_2;
    logic signed [16:0] halved_1;

    assign shifted_1 = 18'(signed'(hold_lag_data[20*field +: 20]) >>> 2);
    assign shifted_2 = 18'(signed'(hold_lag_data[20*(field + 8) +: 20]) >>> 2);
    assign halved_1  = 17'(signed'(hold_lag_data[20*field +: 20]) >>> 3);
    assign reduced_rep1[14*field +: 14] = (shifted_1 > 18'sd8191) ? 14'sd8191
                                        : (shifted_1 < -18'sd8192) ? -14'sd8192 : 14'(shifted_1);
    assign reduced_rep2[14*field +: 14] = (shifted_2 > 18'sd8191) ? 14'sd8191
                                        : (shifted_2 < -18'sd8192) ? -14'sd8192 : 14'(shifted_2);
    assign narrow_rep1[12*field +: 12]  = (halved_1 > 17'sd2047) ? 12'sd2047
                                        : (halved_1 < -17'sd2047) ? -12'sd2047 : 12'(halved_1);
  end

  // Select the lag to read
  logic [3:0] select_next;
  logic [3:0] peak;
  logic [3:0] first;
  logic [2:0] main;
  logic [2:0] read_entry;
  logic [3:0] peak_final;
  logic [3:0] first_final;
  logic [2:0] main_final;
  logic       better;
  logic       scan_compare;
  logic [2:0] read_entry_next;

  assign read_entry_next = (read_entry == 3'd4) ? 3'd0 : read_entry + 3'd1;

  always_comb begin
    peak_final = better ? 4'(LAGS - 1) : peak;
    if (peak_final < 4'd2) begin
      first_final = '0;
    end else if (peak_final - 4'd2 > 4'(LAGS - 5)) begin
      first_final = 4'(LAGS - 5);
    end else begin
      first_final = peak_final - 4'd2;
    end
    main_final = 3'(peak_final - first_final);
  end

  always_comb begin
    if (control_reset) begin
      select_next = '0;
    end else if (active && cycle < 6'(LAGS - 1)) begin
      select_next = 4'(cycle + 6'd1);
    end else if (busy && step == PEAK_CYCLE) begin
      select_next = peak_final;
    end else if (busy && step >= READ_FIRST && step < READ_LAST) begin
      select_next = first + 4'(read_entry_next);
    end else begin
      select_next = '0;
    end
  end

  always_ff @(posedge clock) begin
    if (control_reset) begin
      first      <= '0;
      main       <= '0;
      read_entry <= '0;
    end else if (busy && step == PEAK_CYCLE) begin
      first      <= first_final;
      main       <= main_final;
      read_entry <= main_final;
    end else if (busy && step >= READ_FIRST && step < READ_LAST) begin
      read_entry <= read_entry_next;
    end
  end

  // Copy the select for each field
  // The select drives a 320-bit mux spread across the result hold, and one
  // register with its buffer tree missed setup by 45 ps after routing. Each
  // 20-bit field now has its own copy, which the placer puts by its loads.
  for (genvar field = 0; field < 16; field++) begin : select_copy
    logic [3:0] select;

    always_ff @(posedge clock) begin
      select <= select_next;
    end

    assign hold_lag_select[4*field +: 4] = select;
  end

  logic scan_capture;
  logic read_capture;

  assign scan_capture = active && cycle < 6'(LAGS);
  assign read_capture = busy && step >= READ_FIRST && step <= READ_LAST;

  // Form the lag metric
  logic [19:0]  metric;
  logic [239:0] lag_high;

  for (genvar field = 0; field < 16; field++) begin : metric_field
    assign lag_high[15*field +: 15] = hold_lag_data[20*field + 5 +: 15];
  end

  solver_metric metric_unit (
    .clock    (clock),
    .scan_en  (scan_en),
    .capture  (scan_capture),
    .lag_high (lag_high),
    .metric   (metric)
  );

  // Plan the lane operation of the next cycle
  // The operands are registered in the cycle of an operation, multiplied in
  // the next and added in the one after, where the result is taken.
  function automatic logic [5:0] operation(input logic [5:0] at);
    logic [2:0] kind;
    logic [2:0] index;

    kind  = OP_NONE;
    index = '0;
    if (at < 6'(LAGS)) begin
      kind = OP_SCAN;
    end else if (at == 6'(LAGS + 8) || at == 6'(LAGS + 9)) begin
      kind  = OP_NEW;
      index = 3'(at - 6'(LAGS + 8));
    end else if (at == 6'(LAGS + 10)) begin
      kind = OP_REFERENCE;
    end else if (at >= 6'(LAGS + 11) && at <= 6'(LAGS + 13)) begin
      kind  = OP_NEW;
      index = 3'(at - 6'(LAGS + 9));
    end else if (at >= 6'(LAGS + 14) && at <= 6'(LAGS + 18)) begin
      kind  = OP_STORED;
      index = 3'(at - 6'(LAGS + 14));
    end else if (at >= 6'(LAGS + 19) && at <= 6'(LAGS + 23)) begin
      kind  = OP_FINAL;
      index = 3'(at - 6'(LAGS + 19));
    end
    return {kind, index};
  endfunction

  logic [5:0] upcoming;
  logic [2:0] issue_kind;
  logic [2:0] issue_index;
  logic [2:0] stage_kind;
  logic [2:0] stage_index;
  logic [2:0] result_kind;
  logic [2:0] result_index;

  always_comb begin
    if (begin_solve) begin
      upcoming = 6'd1;
    end else if (busy && step != DONE_CYCLE) begin
      upcoming = step + 6'd1;
    end else begin
      upcoming = '0;
    end
  end

  // Follow each operation to its result
  always_ff @(posedge clock) begin
    if (control_reset) begin
      issue_kind  <= OP_SCAN;
      stage_kind  <= OP_NONE;
      result_kind <= OP_NONE;
    end else begin
      issue_kind  <= operation(upcoming)[5:3];
      stage_kind  <= issue_kind;
      result_kind <= stage_kind;
    end
    issue_index  <= operation(upcoming)[2:0];
    stage_index  <= issue_index;
    result_index <= stage_index;
  end

  // Hold the window of five lags
  logic [111:0] window_rep1 [TAPS];
  logic [111:0] window_rep2 [TAPS];
  logic [111:0] new_taps;
  logic [2:0]   issue_entry;
  logic [2:0]   result_entry;

  function automatic logic [2:0] entry_of(input logic [2:0] position, input logic [2:0] offset);
    logic [3:0] sum;
    sum = 4'(position) + 4'(offset);
    return (sum >= 4'd5) ? 3'(sum - 4'd5) : 3'(sum);
  endfunction

  assign issue_entry  = entry_of(main, issue_index);
  assign result_entry = entry_of(main, result_index);

  for (genvar entry = 0; entry < TAPS; entry++) begin : window
    logic load_rep1;
    logic load_rep2;
    logic take_new;

    assign take_new  = result_kind == OP_NEW && result_entry == 3'(entry);
    assign load_rep2 = read_capture && read_entry == 3'(entry);
    assign load_rep1 = load_rep2 || take_new;

    solver_bank #(.WIDTH(112)) rep1_bank (
      .clock   (clock),
      .scan_en (scan_en),
      .enable  (load_rep1),
      .d       (take_new ? new_taps : reduced_rep1),
      .q       (window_rep1[entry])
    );

    solver_bank #(.WIDTH(112)) rep2_bank (
      .clock   (clock),
      .scan_en (scan_en),
      .enable  (load_rep2),
      .d       (reduced_rep2),
      .q       (window_rep2[entry])
    );
  end

  // Weigh the blend
  logic [10:0] stored_weight;
  logic [13:0] weighted_start;

  solver_weight weight_unit (
    .clock          (clock),
    .reset          (control_reset),
    .scan_en        (scan_en),
    .choose         (busy && step == 6'd1),
    .start          (busy && step == 6'd2),
    .valid          (stored_valid),
    .new_power      (power),
    .stored_power   (stored_power),
    .lambda_table   (lambda_table),
    .stored_weight  (stored_weight),
    .weighted_start (weighted_start)
  );

  // Measure the angles
  // The scan loads the normalized offset correlation of every better lag,
  // so that the offset run starts as soon as the peak is known.
  logic               phase_load;
  logic               cordic_load;
  logic               cordic_run;
  logic signed [27:0] vector_re;
  logic signed [27:0] vector_im;
  logic [15:0]        angle;
  logic signed [12:0] unit_re;
  logic signed [12:0] unit_im;
  logic signed [12:0] weighted_re;
  logic signed [12:0] weighted_im;
  logic signed [11:0] rounded_re;
  logic signed [11:0] rounded_im;

  assign phase_load  = busy && step == PHASE_LOAD;
  assign cordic_load = (scan_compare && better) || phase_load;
  assign cordic_run  = busy && (step == PEAK_CYCLE || step == PHASE_LOAD);

  solver_cordic cordic (
    .clock       (clock),
    .reset       (control_reset),
    .scan_en     (scan_en),
    .load        (cordic_load),
    .run         (cordic_run),
    .vector_re   (vector_re),
    .vector_im   (vector_im),
    .start_0     (UNIT_START),
    .start_1     (phase_load ? signed'(weighted_start) : UNIT_START),
    .angle       (angle),
    .phasor_0_re (unit_re),
    .phasor_0_im (unit_im),
    .phasor_1_re (weighted_re),
    .phasor_1_im (weighted_im)
  );

  // Round the unit phasor for the operand registers
  assign rounded_re = 12'((unit_re + 13'sd1) >>> 1);
  assign rounded_im = 12'((unit_im + 13'sd1) >>> 1);

  // Pick the phasor that bypasses the operand registers
  logic               issue_weighted;
  logic               stage_weighted;
  logic signed [12:0] phasor_re;
  logic signed [12:0] phasor_im;

  always_ff @(posedge clock) begin
    stage_weighted <= issue_weighted;
  end

  assign phasor_re = stage_weighted ? weighted_re : unit_re;
  assign phasor_im = stage_weighted ? weighted_im : unit_im;

  // Find where each issued tap meets the stored set
  logic signed [6:0] aligned_index;
  logic              aligned;

  assign aligned_index  = 7'(signed'({1'b0, issue_index})) + 7'(stored_main) - 7'(signed'({1'b0, main}));
  assign aligned        = stored_valid && aligned_index >= 7'sd0 && aligned_index <= 7'sd4;
  assign issue_weighted = issue_kind == OP_FINAL && aligned;

  // Run the four lanes
  logic signed [27:0] result_re [PATHS];
  logic signed [27:0] result_im [PATHS];
  logic [27:0]        partial_re [PATHS][2];
  logic [27:0]        partial_im [PATHS][2];
  logic [PATHS*24-1:0] taps_out;
  logic [22:0]        strength [PATHS];

  for (genvar path = 0; path < PATHS; path++) begin : lane
    logic signed [13:0] a_re;
    logic signed [13:0] a_im;
    logic signed [11:0] b_re;
    logic signed [11:0] b_im;
    logic signed [15:0] c_re;
    logic signed [15:0] c_im;
    logic               conjugate;
    logic               take_phasor;
    logic signed [13:0] main_re;
    logic signed [13:0] main_im;
    logic signed [11:0] main_tap_re;
    logic signed [11:0] main_tap_im;
    logic signed [11:0] reference_tap_re;
    logic signed [11:0] reference_tap_im;

    function automatic logic signed [11:0] limit(input logic signed [27:0] value);
      if (value > 28'sd2047) begin
        return 12'sd2047;
      end else if (value < -28'sd2047) begin
        return -12'sd2047;
      end
      return 12'(value);
    endfunction

    function automatic logic signed [13:0] limit_wide(input logic signed [27:0] value);
      if (value > 28'sd8191) begin
        return 14'sd8191;
      end else if (value < -28'sd8192) begin
        return -14'sd8192;
      end
      return 14'(value);
    endfunction

    // Take the main tap straight from the lane
    assign main_re     = limit_wide(result_re[path] >>> 11);
    assign main_im     = limit_wide(result_im[path] >>> 11);
    assign main_tap_re = limit(result_re[path] >>> 12);
    assign main_tap_im = limit(result_im[path] >>> 12);

    // Take the stored main tap for the reference
    always_comb begin
      logic [23:0] tap;

      tap = '0;
      for (int k = 0; k < TAPS; k++) begin
        if (stored_main == 6'(k)) begin
          tap = stored_tap(record, path, k);
        end
      end
      reference_tap_re = limit(28'(signed'(tap[11:0])));
      reference_tap_im = limit(28'(signed'(tap[23:12])));
    end

    // Choose the operands
    always_comb begin
      logic [23:0] tap;
      logic [23:0] partial;
      logic [27:0] rep1;
      logic [27:0] rep2;

      a_re        = '0;
      a_im        = '0;
      b_re        = '0;
      b_im        = '0;
      c_re        = '0;
      c_im        = '0;
      conjugate   = 1'b0;
      take_phasor = 1'b0;
      tap         = '0;
      for (int k = 0; k < TAPS; k++) begin
        if (aligned_index == 7'(k)) begin
          tap = stored_tap(record, path, k);
        end
      end
      partial = '0;
      for (int k = 0; k < TAPS; k++) begin
        if (issue_index == 3'(k)) begin
          partial = tap_set[24*(TAPS*path + k) +: 24];
        end
      end
      rep1 = window_rep1[issue_entry][28*path +: 28];
      rep2 = window_rep2[issue_entry][28*path +: 28];
      case (issue_kind)
        OP_SCAN: begin
          a_re      = reduced_rep2[28*path +: 14];
          a_im      = reduced_rep2[28*path + 14 +: 14];
          b_re      = narrow_rep1[24*path +: 12];
          b_im      = narrow_rep1[24*path + 12 +: 12];
          conjugate = 1'b1;
        end
        OP_STORED: begin
          a_re   = 14'(signed'(tap[11:0]));
          a_im   = 14'(signed'(tap[23:12]));
          b_re   = aligned ? signed'({1'b0, stored_weight}) : 12'sd0;
          c_re   = 16'sd1;
          c_im   = 16'sd1;
        end
        OP_NEW: begin
          a_re        = rep2[13:0];
          a_im        = rep2[27:14];
          b_re        = rounded_re;
          b_im        = rounded_im;
          c_re        = (16'(signed'(rep1[13:0])) + 16'sd1) <<< 1;
          c_im        = (16'(signed'(rep1[27:14])) + 16'sd1) <<< 1;
          take_phasor = issue_index == 3'd0;
        end
        OP_REFERENCE: begin
          if (stored_valid) begin
            a_re      = main_re;
            a_im      = main_im;
            b_re      = reference_tap_re;
            b_im      = reference_tap_im;
            conjugate = 1'b1;
          end else begin
            a_re = 14'(main_tap_re);
            a_im = 14'(main_tap_im);
            b_re = main_tap_im;
            b_im = main_tap_re;
          end
        end
        OP_FINAL: begin
          a_re        = window_rep1[issue_index][28*path +: 14];
          a_im        = window_rep1[issue_index][28*path + 14 +: 14];
          c_re        = 16'(signed'({partial[11:0], 2'b10}));
          c_im        = 16'(signed'({partial[23:12], 2'b10}));
          take_phasor = 1'b1;
        end
        default: begin
        end
      endcase
    end

    solver_lane unit (
      .clock       (clock),
      .a_re        (a_re),
      .a_im        (a_im),
      .b_re        (b_re),
      .b_im        (b_im),
      .c_re        (c_re),
      .c_im        (c_im),
      .conjugate   (conjugate),
      .take_phasor (take_phasor),
      .phasor_re   (phasor_re),
      .phasor_im   (phasor_im),
      .partial_re  (partial_re[path]),
      .partial_im  (partial_im[path]),
      .result_re   (result_re[path]),
      .result_im   (result_im[path])
    );

    // Round the lane result for its destination
    always_comb begin
      if (result_kind == OP_STORED) begin
        taps_out[24*path +: 24] = {12'(result_im[path] >>> 10), 12'(result_re[path] >>> 10)};
      end else begin
        taps_out[24*path +: 24] = {limit(result_im[path] >>> 11), limit(result_re[path] >>> 11)};
      end
    end

    assign new_taps[28*path +: 28] = {main_im, main_re};
    assign strength[path]          = 23'(result_im[path]);
  end

  // Add the four lanes from their carry-save rows
  function automatic void compress(input logic [27:0] x, input logic [27:0] y, input logic [27:0] z,
                                   output logic [27:0] sum, output logic [27:0] carry);
    sum   = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  function automatic logic [55:0] reduce_lanes(input logic [27:0] rows [8]);
    logic [27:0] level_1 [6];
    logic [27:0] level_2 [4];
    logic [27:0] level_3 [3];
    logic [27:0] pair [2];

    compress(rows[0], rows[1], rows[2], level_1[0], level_1[1]);
    compress(rows[3], rows[4], rows[5], level_1[2], level_1[3]);
    level_1[4] = rows[6];
    level_1[5] = rows[7];
    compress(level_1[0], level_1[1], level_1[2], level_2[0], level_2[1]);
    compress(level_1[3], level_1[4], level_1[5], level_2[2], level_2[3]);
    compress(level_2[0], level_2[1], level_2[2], level_3[0], level_3[1]);
    level_3[2] = level_2[3];
    compress(level_3[0], level_3[1], level_3[2], pair[0], pair[1]);
    return {pair[1], pair[0]};
  endfunction

  logic [55:0]        sum_rows_re;
  logic [55:0]        sum_rows_im;
  logic signed [27:0] lane_sum_re;
  logic signed [27:0] lane_sum_im;

  always_comb begin
    logic [27:0] rows_re [8];
    logic [27:0] rows_im [8];

    for (int path = 0; path < PATHS; path++) begin
      rows_re[2*path]     = partial_re[path][0];
      rows_re[2*path + 1] = partial_re[path][1];
      rows_im[2*path]     = partial_im[path][0];
      rows_im[2*path + 1] = partial_im[path][1];
    end
    sum_rows_re = reduce_lanes(rows_re);
    sum_rows_im = reduce_lanes(rows_im);
  end

  solver_adder #(.WIDTH(28)) sum_adder_re (
    .a     (sum_rows_re[27:0]),
    .b     (sum_rows_re[55:28]),
    .carry (1'b0),
    .sum   (lane_sum_re)
  );

  solver_adder #(.WIDTH(28)) sum_adder_im (
    .a     (sum_rows_im[27:0]),
    .b     (sum_rows_im[55:28]),
    .carry (1'b0),
    .sum   (lane_sum_im)
  );

  // Pick the strongest new main tap
  // All six comparisons run at once, and the lowest path wins a tie.
  logic [PATHS-1:0] strongest;
  logic [27:0]      strongest_tap;

  always_comb begin
    logic [PATHS-1:0] above [PATHS];
    logic [111:0]     mains;

    for (int path = 0; path < PATHS; path++) begin
      for (int other = 0; other < PATHS; other++) begin
        above[path][other] = strength[path] > strength[other];
      end
    end
    for (int path = 0; path < PATHS; path++) begin
      strongest[path] = 1'b1;
      for (int other = 0; other < PATHS; other++) begin
        if (other < path && !above[path][other]) begin
          strongest[path] = 1'b0;
        end
        if (other > path && above[other][path]) begin
          strongest[path] = 1'b0;
        end
      end
    end
    mains         = window_rep1[main];
    strongest_tap = '0;
    for (int path = 0; path < PATHS; path++) begin
      if (strongest[path]) begin
        strongest_tap = strongest_tap | mains[28*path +: 28];
      end
    end
  end

  // Keep the vector for the CORDIC unit
  logic [55:0] vector_next;
  logic [55:0] vector;

  always_comb begin
    if (result_kind == OP_REFERENCE && !stored_valid) begin
      vector_next = {28'(signed'(strongest_tap[13:0])), 28'(signed'(strongest_tap[27:14]))};
    end else begin
      vector_next = {lane_sum_re, lane_sum_im};
    end
  end

  solver_bank #(.WIDTH(56)) vector_bank (
    .clock   (clock),
    .scan_en (scan_en),
    .enable  ((result_kind == OP_SCAN && busy) || result_kind == OP_REFERENCE),
    .d       (vector_next),
    .q       (vector)
  );

  assign vector_re = vector[55:28];
  assign vector_im = vector[27:0];

  // Keep the best lag
  logic [19:0] best_metric;
  logic [23:0] best;

  assign scan_compare = busy && step >= 6'd3 && step <= PEAK_CYCLE;
  assign better       = step == 6'd3 || metric > best_metric;

  solver_bank #(.WIDTH(24)) best_bank (
    .clock   (clock),
    .scan_en (scan_en),
    .enable  (scan_compare && better),
    .d       ({metric, 4'(step - 6'd3)}),
    .q       (best)
  );

  assign best_metric = best[23:4];
  assign peak        = best[3:0];

  // Write the tap set
  logic [15:0] header;
  logic [15:0] offset;
  logic        edge_peak;

  for (genvar tap = 0; tap < PATHS * TAPS; tap++) begin : slot
    localparam int PATH = tap / TAPS;
    localparam int K = tap % TAPS;

    solver_bank #(.WIDTH(24)) tap_bank (
      .clock   (clock),
      .scan_en (scan_en),
      .enable  ((result_kind == OP_STORED || result_kind == OP_FINAL) && result_index == 3'(K)),
      .d       (taps_out[24*PATH +: 24]),
      .q       (tap_set[24*tap +: 24])
    );
  end

  solver_bank #(.WIDTH(16)) offset_bank (
    .clock   (clock),
    .scan_en (scan_en),
    .enable  (busy && step == OFFSET_DONE),
    .d       (angle),
    .q       (offset)
  );

  solver_bank #(.WIDTH(16)) header_bank (
    .clock   (clock),
    .scan_en (scan_en),
    .enable  (busy && step == READ_FIRST),
    .d       ({peak, first, onu}),
    .q       (header)
  );

  assign tap_set[495:480] = offset;
  assign tap_set[511:496] = header;
  assign edge_peak        = header[15:12] == 4'd0 || header[15:12] == 4'(LAGS - 1);

  // End the solve
  // link_reset can rise on the edge after LAST_TAP, so the end is taken only
  // when link_reset is low in the following cycle. The record write, the
  // report and the tap toggle all follow that one decision.
  logic solve_end;

  always_ff @(posedge clock) begin
    if (control_reset) begin
      solve_end <= 1'b0;
    end else begin
      solve_end <= busy && step == LAST_TAP;
    end
  end

  assign solve_done = solve_end & ~link_reset;

  // Announce the tap set
  always_ff @(posedge clock) begin
    if (control_reset) begin
      tap_toggle <= 1'b0;
    end else begin
      tap_toggle <= tap_toggle ^ solve_done;
    end
  end

  solver_bank #(.WIDTH(64)) report_bank (
    .clock   (clock),
    .scan_en (scan_en),
    .enable  (busy && step == LAST_TAP),
    .d       ({start, offset, 4'd0, stored_valid, power, header[11:8], header[15:12], edge_peak, 3'd0, onu}),
    .q       (solve_report)
  );

  always_ff @(posedge clock) begin
    if (reset) begin
      solve_cancelled <= 1'b0;
    end else begin
      solve_cancelled <= link_reset & busy;
    end
  end

  // Read and write the history record
  assign record_read       = active;
  assign record_write      = solve_done;
  assign record_address    = busy ? onu : hold_onu;
  assign record_write_data = {header[15:8], power, 1'b1, tap_set[495:0]};

endmodule
