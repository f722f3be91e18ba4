// Grant unit

module grant_unit (
  input  logic        clock,
  input  logic        scan_en,
  input  logic        mac_reset,
  input  logic        link_request,
  input  logic        link_reset,
  input  logic        link_ready,
  input  logic        sweep_busy,
  input  logic        abort_busy,

  input  logic        mac_grant_valid,
  output logic        mac_grant_ready,
  input  logic [7:0]  mac_grant_onu,
  input  logic [15:0] mac_grant_start,
  input  logic [15:0] mac_time,

  input  logic        fifo_full,
  output logic        fifo_push,
  output logic [24:0] fifo_data,

  input  logic        report_taken,
  output logic        head_valid,
  output logic [7:0]  head_onu,
  output logic [15:0] head_start,
  input  logic        head_pop
);

  localparam int LIMIT = 8;

  logic        open;
  logic [3:0]  outstanding;
  logic        accept;
  logic [3:0]  queue_write;
  logic [3:0]  queue_read;
  logic [23:0] queue [LIMIT];

  // Wait out reset, the history sweep and the aborts
  always_ff @(posedge clock) begin
    if (mac_reset) begin
      open <= 1'b0;
    end else begin
      open <= !sweep_busy && !abort_busy && !link_reset;
    end
  end

  // Take a descriptor
  assign mac_grant_ready = open && link_ready && !link_request
                        && outstanding != 4'(LIMIT) && !fifo_full;
  assign accept = mac_grant_valid && mac_grant_ready;

  // Mark a descriptor that waits past its start
  // A start that lies more than 2^15 cycles behind the count reads as a far
  // start at the framer, so the wait is watched every cycle and the mark goes
  // with the descriptor. A start counts as passed from 7 cycles ahead of
  // mac_time to 2^15 - 16 behind it. The 16 cycles left out cover a legal far
  // start, which can lie up to 12 cycles over 2^15 ahead of mac_time because
  // mac_time trails the count by up to 7 cycles and the pop follows the take
  // by up to 5.
  logic signed [15:0] lead;
  logic               passed;
  logic               watching;
  logic               waited;

  assign lead     = mac_grant_start - mac_time;
  assign passed   = lead < 16'sd8 && lead >= -16'sd32752;
  assign watching = open && link_ready && !link_request;

  always_ff @(posedge clock) begin
    if (mac_reset || !watching || !mac_grant_valid || accept) begin
      waited <= 1'b0;
    end else if (passed) begin
      waited <= 1'b1;
    end
  end

  assign fifo_push = accept;
  assign fifo_data = {waited, mac_grant_start, mac_grant_onu};

  // Count grants not yet reported
  always_ff @(posedge clock) begin
    if (mac_reset) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 4'(accept) - 4'(report_taken);
    end
  end

  // Queue the outstanding grants
  always_ff @(posedge clock) begin
    if (mac_reset) begin
      queue_write <= '0;
      queue_read  <= '0;
    end else begin
      if (accept) begin
        queue_write <= queue_write + 4'd1;
      end
      if (head_pop && head_valid) begin
        queue_read <= queue_read + 4'd1;
      end
    end
  end

  for (genvar entry = 0; entry < LIMIT; entry++) begin : slot
    logic        entry_clock;
    logic [23:0] value;

    clock_gate entry_gate (
      .clock       (clock),
      .enable      (accept && queue_write[2:0] == 3'(entry)),
      .test_enable (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value <= {mac_grant_start, mac_grant_onu};
    end

    assign queue[entry] = value;
  end

  assign head_valid = queue_write != queue_read;
  assign head_onu   = queue[queue_read[2:0]][7:0];
  assign head_start = queue[queue_read[2:0]][23:8];

endmodule
