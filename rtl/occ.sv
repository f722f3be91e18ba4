// On-chip clock controller

module occ #(
  parameter int SELECT_DELAY = 6
) (
  input  logic clock,
  input  logic scan_clk,
  input  logic scan_en,
  input  logic test_mode,
  input  logic selected,
  output logic clock_out
);

  logic       shift_seen;
  logic       armed;
  logic [1:0] pulses_left;
  logic       gate_enable;
  logic       gated_clock;

  // Follow scan_en in the functional clock
  synchronizer scan_en_sync (
    .clock    (clock),
    .data_in  (scan_en),
    .data_out (shift_seen)
  );

  // Count two capture pulses
  // The controller arms during shift and fires once on the first cycle that
  // the synchronized scan_en is low, so the pulses follow the mux switch by
  // at least two functional cycles.
  always_ff @(posedge clock) begin
    if (shift_seen) begin
      armed       <= 1'b1;
      pulses_left <= 2'd0;
    end else if (armed) begin
      armed       <= 1'b0;
      pulses_left <= 2'd2;
    end else if (pulses_left != 2'd0) begin
      pulses_left <= pulses_left - 2'd1;
    end
  end

  // Gate the functional clock
  // The test enable stays low: scan_en must never open this gate, because the
  // mux below may switch only while the gated clock is low.
  assign gate_enable = !test_mode || (selected && pulses_left != 2'd0);

  clock_gate capture_gate (
    .clock       (clock),
    .enable      (gate_enable),
    .test_enable (1'b0),
    .gated_clock (gated_clock)
  );

  // Delay the mux select
  // The tester may drop scan_en as soon as scan_clk has fallen, and the two
  // pins reach the mux through paths of nearly equal delay (the select came
  // 3.7 ps ahead of the clock's fall at SS in run rel-e). The chain makes the
  // select change well after scan_clk has fallen at the mux.
  logic [SELECT_DELAY:0] select_stage;

  assign select_stage[0] = test_mode && scan_en;

  for (genvar stage = 0; stage < SELECT_DELAY; stage++) begin : select_delay
    BUFx2_ASAP7_75t_R buffer_cell (
      .A (select_stage[stage]),
      .Y (select_stage[stage + 1])
    );
  end

  // Switch to scan_clk for shift
  clock_mux shift_mux (
    .clock_0   (gated_clock),
    .clock_1   (scan_clk),
    .select    (select_stage[SELECT_DELAY]),
    .clock_out (clock_out)
  );

endmodule
