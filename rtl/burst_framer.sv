// Burst framer

module burst_framer (
  input  logic        clock,
  input  logic        reset,
  input  logic        link_reset,
  input  logic        scan_en,
  output logic [15:0] smp_time,
  input  logic        grant_valid,
  input  logic [7:0]  grant_onu,
  input  logic [15:0] grant_start,
  input  logic        grant_waited,
  output logic        grant_pop,
  output logic        status_push,
  output logic [2:0]  status_code,
  output logic [7:0]  status_onu,
  output logic [15:0] status_start,
  input  logic        input_valid,
  output logic        window_valid,
  output logic [4:0]  window_index,
  output logic        start_mark,
  output logic        hold_load,
  output logic [7:0]  burst_onu,
  output logic [15:0] burst_start
);

  localparam logic [2:0] STATUS_DONE       = 3'd0;
  localparam logic [2:0] STATUS_LATE       = 3'd1;
  localparam logic [2:0] STATUS_OVERLAP    = 3'd2;
  localparam logic [2:0] STATUS_INCOMPLETE = 3'd3;

  localparam logic signed [15:0] LEAD_MINIMUM = 16'sd8;
  localparam logic [15:0]        BURST_SPACING = 16'd64;
  localparam logic [5:0]         LAST_CHECK    = 6'd33;
  localparam logic [5:0]         LAST_PHASE    = 6'd35;

  typedef enum logic [1:0] {
    IDLE,
    CHECK,
    WAIT,
    ACTIVE
  } state_t;

  state_t             state;
  logic [5:0]         phase;
  logic               incomplete;
  logic               recent;
  logic [15:0]        spacing_end;
  logic signed [15:0] lead;
  logic signed [15:0] spacing_left;
  logic               late;
  logic               overlap;
  logic               accept;
  logic               waited;
  logic               descriptor_clock;
  logic               spacing_clock;

  // Count cycles
  always_ff @(posedge clock) begin
    if (reset) begin
      smp_time <= '0;
    end else begin
      smp_time <= smp_time + 16'd1;
    end
  end

  // Pop a descriptor
  // The pop waits for a pushed status to leave, so that no pop shares a cycle
  // with the status of the grant before it.
  assign grant_pop = state == IDLE && grant_valid && !status_push && !link_reset;

  clock_gate descriptor_gate (
    .clock       (clock),
    .enable      (grant_pop),
    .test_enable (scan_en),
    .gated_clock (descriptor_clock)
  );

  always_ff @(posedge descriptor_clock) begin
    burst_onu   <= grant_onu;
    burst_start <= grant_start;
    waited      <= grant_waited;
  end

  // Judge the grant
  // The check runs one cycle after the pop, so the lead adds that cycle back.
  assign lead         = burst_start - smp_time + 16'd1;
  assign spacing_left = burst_start - spacing_end;
  assign late         = lead < LEAD_MINIMUM || waited;
  assign overlap      = recent && spacing_left < 16'sd0;
  assign accept       = state == CHECK && !late && !overlap;

  // Remember the last accepted start
  // The spacing window closes when the count reaches it, so that a start
  // far ahead is never compared across a wrap of the count.
  clock_gate spacing_gate (
    .clock       (clock),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clock (spacing_clock)
  );

  always_ff @(posedge spacing_clock) begin
    spacing_end <= burst_start + BURST_SPACING;
  end

  always_ff @(posedge clock) begin
    if (link_reset) begin
      recent <= 1'b0;
    end else if (accept) begin
      recent <= 1'b1;
    end else if (smp_time == spacing_end) begin
      recent <= 1'b0;
    end
  end

  // Sequence the burst
  always_ff @(posedge clock) begin
    if (link_reset) begin
      state       <= IDLE;
      phase       <= '0;
      incomplete  <= 1'b0;
      status_push <= 1'b0;
      status_code <= STATUS_DONE;
      hold_load   <= 1'b0;
      start_mark  <= 1'b0;
    end else begin
      status_push <= 1'b0;
      hold_load   <= 1'b0;
      start_mark  <= 1'b0;

      case (state)
        IDLE: begin
          if (grant_pop) begin
            state <= CHECK;
          end
        end

        CHECK: begin
          if (late) begin
            status_push <= 1'b1;
            status_code <= STATUS_LATE;
            state       <= IDLE;
          end else if (overlap) begin
            status_push <= 1'b1;
            status_code <= STATUS_OVERLAP;
            state       <= IDLE;
          end else begin
            state <= WAIT;
          end
        end

        WAIT: begin
          if (smp_time + 16'd1 == burst_start) begin
            phase      <= '0;
            incomplete <= 1'b0;
            state      <= ACTIVE;
          end
        end

        ACTIVE: begin
          phase <= phase + 6'd1;
          if (phase == 6'd0) begin
            start_mark <= 1'b1;
          end
          if (phase <= LAST_CHECK && !input_valid) begin
            incomplete <= 1'b1;
          end
          if (phase == LAST_PHASE) begin
            status_push <= 1'b1;
            status_code <= incomplete ? STATUS_INCOMPLETE : STATUS_DONE;
            hold_load   <= !incomplete;
            state       <= IDLE;
          end
        end
      endcase
    end
  end

  // Drive the window
  assign window_valid = state == ACTIVE && !phase[5];
  assign window_index = phase[4:0];

  assign status_onu   = burst_onu;
  assign status_start = burst_start;

endmodule
