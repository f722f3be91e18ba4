// Mousebird-BCE burst channel estimator

module mousebird_bce #(
  parameter int LAGS = 10
) (
  input  logic         clk_smp,
  input  logic         clk_mac,
  input  logic         clk_ring,
  input  logic         scan_clk,
  input  logic         rst_smp_n,
  input  logic         rst_mac_n,
  input  logic         rst_ring_n,

  input  logic         smp_valid,
  input  logic [511:0] smp_data,

  output logic         east_valid,
  output logic [511:0] east_data,
  output logic         east_start,
  output logic         east_tap_valid,
  output logic         east_tap_last,
  output logic [127:0] east_tap_data,

  input  logic         mac_grant_valid,
  output logic         mac_grant_ready,
  input  logic [7:0]   mac_grant_onu,
  input  logic [15:0]  mac_grant_start,
  output logic         mac_report_valid,
  input  logic         mac_report_ready,
  output logic [63:0]  mac_report_data,
  output logic [15:0]  mac_time,

  input  logic         ring_in,
  input  logic         ring_shift,
  input  logic         ring_update,
  output logic         ring_out,

  input  logic         scan_en,
  // Scan chains are stitched in the flow, which connects scan_in then.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,
  input  logic         test_mode,
  input  logic         test_occ_select
);

  logic                smp_clock;
  logic                mac_clock;
  logic                ring_clock;

  logic                fast_pair_n;
  logic                ring_pair_n;
  logic                smp_reset;
  logic                smp_link_request;
  logic                smp_link_reset;
  logic                smp_link_ready;
  logic                mac_reset;
  logic                mac_link_request;
  logic                mac_link_reset;
  logic                mac_link_ready;
  logic                ring_reset;
  // The ring sends only, so nothing in clk_ring waits on its own request.
  /* verilator lint_off UNUSEDSIGNAL */
  logic                ring_link_request;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                ring_link_reset;
  logic                ring_link_ready;
  logic                lambda_request;

  logic                input_valid;
  logic [511:0]        input_data;
  logic [511:0]        window_data;
  logic [15:0]         smp_time;
  logic                grant_valid;
  logic [7:0]          grant_onu;
  logic [15:0]         grant_start;
  logic                grant_waited;
  logic                grant_pop;
  logic                status_push;
  logic [2:0]          status_code;
  // The grant queue in clk_mac already holds ONU and start in pop order.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]          status_onu;
  logic [15:0]         status_start;
  /* verilator lint_on UNUSEDSIGNAL */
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
  logic [63:0]         hold_lag_select;
  logic [319:0]        hold_lag_data;
  logic [6:0]          hold_power;
  logic [7:0]          hold_onu;
  logic [15:0]         hold_start;
  logic [511:0]        read_data;
  logic                line_valid;
  logic                line_start;

  logic                grant_fifo_full;
  // At most eight grants are outstanding, so the status FIFO never fills.
  /* verilator lint_off UNUSEDSIGNAL */
  logic                status_fifo_full;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                grant_fifo_push;
  logic [24:0]         grant_fifo_data;
  logic                status_valid;
  logic [2:0]          status_seen;
  logic                status_pop;
  logic                head_valid;
  logic [7:0]          head_onu;
  logic [15:0]         head_start;
  logic                head_pop;
  logic                report_taken;
  logic                abort_busy;
  logic                sweep_busy;
  logic                result_event;
  logic                record_read;
  logic                record_write;
  logic [7:0]          record_address;
  logic [511:0]        record_write_data;
  logic [511:0]        record;
  logic [511:0]        tap_set;
  logic                tap_toggle;
  logic                solve_done;
  logic [63:0]         solve_report;
  logic                solve_cancelled;
  logic [255:0]        chain;
  logic                update_toggle;
  logic [255:0]        lambda_values;

  // Clock controllers and muxes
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

  clock_mux ring_mux (
    .clock_0   (clk_ring),
    .clock_1   (scan_clk),
    .select    (test_mode),
    .clock_out (ring_clock)
  );

  // Domain resets
  reset_synchronizer smp_reset_sync (
    .clock      (smp_clock),
    .reset_n_in (rst_smp_n),
    .test_mode  (test_mode),
    .reset      (smp_reset)
  );

  reset_synchronizer mac_reset_sync (
    .clock      (mac_clock),
    .reset_n_in (rst_mac_n),
    .test_mode  (test_mode),
    .reset      (mac_reset)
  );

  reset_synchronizer ring_reset_sync (
    .clock      (ring_clock),
    .reset_n_in (rst_ring_n),
    .test_mode  (test_mode),
    .reset      (ring_reset)
  );

  // Crossing resets
  // Each crossing is reset from both of its domains' pins, and each side
  // clears its sending registers only once it has seen the other side in
  // reset.
  assign fast_pair_n = rst_smp_n & rst_mac_n;
  assign ring_pair_n = rst_ring_n & rst_mac_n;

  crossing_reset smp_link (
    .clock        (smp_clock),
    .reset_n_in   (fast_pair_n),
    .test_mode    (test_mode),
    .peer_request (mac_link_request),
    .request      (smp_link_request),
    .link_reset   (smp_link_reset),
    .link_ready   (smp_link_ready)
  );

  crossing_reset mac_link (
    .clock        (mac_clock),
    .reset_n_in   (fast_pair_n),
    .test_mode    (test_mode),
    .peer_request (smp_link_request),
    .request      (mac_link_request),
    .link_reset   (mac_link_reset),
    .link_ready   (mac_link_ready)
  );

  crossing_reset ring_link (
    .clock        (ring_clock),
    .reset_n_in   (ring_pair_n),
    .test_mode    (test_mode),
    .peer_request (lambda_request),
    .request      (ring_link_request),
    .link_reset   (ring_link_reset),
    .link_ready   (ring_link_ready)
  );

  reset_synchronizer lambda_reset_sync (
    .clock      (mac_clock),
    .reset_n_in (ring_pair_n),
    .test_mode  (test_mode),
    .reset      (lambda_request)
  );

  // Sample path
  sample_input u_sample_input (
    .clock       (smp_clock),
    .reset       (smp_reset),
    .smp_valid   (smp_valid),
    .smp_data    (smp_data),
    .input_valid (input_valid),
    .input_data  (input_data),
    .window_data (window_data)
  );

  burst_framer u_burst_framer (
    .clock        (smp_clock),
    .reset        (smp_reset),
    .link_reset   (smp_link_reset),
    .scan_en      (scan_en),
    .smp_time     (smp_time),
    .grant_valid  (grant_valid),
    .grant_onu    (grant_onu),
    .grant_start  (grant_start),
    .grant_waited (grant_waited),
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

  correlator_bank #(.LAGS(LAGS)) u_correlator_bank (
    .clock        (smp_clock),
    .reset        (smp_link_reset),
    .scan_en      (scan_en),
    .input_data   (input_data),
    .window_data  (window_data),
    .window_valid (window_valid),
    .window_index (window_index),
    .rep1_sum     (rep1_sum),
    .rep2_sum     (rep2_sum)
  );

  power_estimator u_power_estimator (
    .clock        (smp_clock),
    .reset        (smp_link_reset),
    .scan_en      (scan_en),
    .input_data   (input_data),
    .window_valid (window_valid),
    .window_index (window_index),
    .power_e4m3   (power_e4m3)
  );

  result_hold #(.LAGS(LAGS)) u_result_hold (
    .clock           (smp_clock),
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

  delay_line u_delay_line (
    .clock       (smp_clock),
    .reset       (smp_reset),
    .window_data (window_data),
    .input_valid (input_valid),
    .start_mark  (start_mark),
    .read_data   (read_data),
    .line_valid  (line_valid),
    .line_start  (line_start)
  );

  stream_output u_stream_output (
    .clock      (smp_clock),
    .reset      (smp_reset),
    .line_valid (line_valid),
    .line_start (line_start),
    .read_data  (read_data),
    .east_valid (east_valid),
    .east_start (east_start),
    .east_data  (east_data)
  );

  tap_output u_tap_output (
    .clock          (smp_clock),
    .scan_en        (scan_en),
    .smp_reset      (smp_reset),
    .link_request   (smp_link_request),
    .link_reset     (smp_link_reset),
    .tap_toggle     (tap_toggle),
    .tap_set        (tap_set),
    .east_tap_valid (east_tap_valid),
    .east_tap_last  (east_tap_last),
    .east_tap_data  (east_tap_data)
  );

  // Crossings between clk_smp and clk_mac
  async_fifo #(.DEPTH(4), .WIDTH(25)) grant_fifo (
    .scan_en      (scan_en),
    .write_clock  (mac_clock),
    .write_reset  (mac_link_reset),
    .write_ready  (mac_link_ready),
    .write_enable (grant_fifo_push),
    .write_data   (grant_fifo_data),
    .write_full   (grant_fifo_full),
    .read_clock   (smp_clock),
    .read_reset   (smp_link_reset),
    .read_mask    (smp_link_request),
    .read_valid   (grant_valid),
    .read_data    ({grant_waited, grant_start, grant_onu}),
    .read_pop     (grant_pop)
  );

  async_fifo #(.DEPTH(8), .WIDTH(3)) status_fifo (
    .scan_en      (scan_en),
    .write_clock  (smp_clock),
    .write_reset  (smp_link_reset),
    .write_ready  (smp_link_ready),
    .write_enable (status_push),
    .write_data   (status_code),
    .write_full   (status_fifo_full),
    .read_clock   (mac_clock),
    .read_reset   (mac_link_reset),
    .read_mask    (mac_link_request),
    .read_valid   (status_valid),
    .read_data    (status_seen),
    .read_pop     (status_pop)
  );

  toggle_synchronizer result_sync (
    .clock       (mac_clock),
    .mask        (mac_link_request || mac_link_reset),
    .toggle      (result_toggle),
    .event_pulse (result_event)
  );

  time_sync u_time_sync (
    .smp_clock        (smp_clock),
    .smp_time         (smp_time),
    .mac_clock        (mac_clock),
    .mac_link_request (mac_link_request),
    .mac_time         (mac_time)
  );

  // MAC side
  grant_unit u_grant_unit (
    .clock           (mac_clock),
    .scan_en         (scan_en),
    .mac_reset       (mac_reset),
    .link_request    (mac_link_request),
    .link_reset      (mac_link_reset),
    .link_ready      (mac_link_ready),
    .sweep_busy      (sweep_busy),
    .abort_busy      (abort_busy),
    .mac_grant_valid (mac_grant_valid),
    .mac_grant_ready (mac_grant_ready),
    .mac_grant_onu   (mac_grant_onu),
    .mac_grant_start (mac_grant_start),
    .mac_time        (mac_time),
    .fifo_full       (grant_fifo_full),
    .fifo_push       (grant_fifo_push),
    .fifo_data       (grant_fifo_data),
    .report_taken    (report_taken),
    .head_valid      (head_valid),
    .head_onu        (head_onu),
    .head_start      (head_start),
    .head_pop        (head_pop)
  );

  report_unit u_report_unit (
    .clock            (mac_clock),
    .scan_en          (scan_en),
    .mac_reset        (mac_reset),
    .link_reset       (mac_link_reset),
    .status_valid     (status_valid),
    .status_code      (status_seen),
    .status_pop       (status_pop),
    .head_valid       (head_valid),
    .head_onu         (head_onu),
    .head_start       (head_start),
    .head_pop         (head_pop),
    .solve_done       (solve_done),
    .solve_report     (solve_report),
    .solve_cancelled  (solve_cancelled),
    .mac_report_valid (mac_report_valid),
    .mac_report_ready (mac_report_ready),
    .mac_report_data  (mac_report_data),
    .report_taken     (report_taken),
    .abort_busy       (abort_busy)
  );

  solver #(.LAGS(LAGS)) u_solver (
    .clock             (mac_clock),
    .reset             (mac_reset),
    .link_reset        (mac_link_reset),
    .scan_en           (scan_en),
    .lambda_table      (lambda_values),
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

  history u_history (
    .clock             (mac_clock),
    .reset             (mac_reset),
    .record_read       (record_read),
    .record_write      (record_write),
    .record_address    (record_address),
    .record_write_data (record_write_data),
    .record            (record),
    .sweep_busy        (sweep_busy)
  );

  // Regularization ring
  ring u_ring (
    .clock         (ring_clock),
    .scan_en       (scan_en),
    .ring_reset    (ring_reset),
    .link_reset    (ring_link_reset),
    .link_ready    (ring_link_ready),
    .ring_in       (ring_in),
    .ring_shift    (ring_shift),
    .ring_update   (ring_update),
    .ring_out      (ring_out),
    .chain         (chain),
    .update_toggle (update_toggle)
  );

  lambda_table u_lambda_table (
    .clock         (mac_clock),
    .scan_en       (scan_en),
    .mac_reset     (mac_reset),
    .link_request  (lambda_request),
    .update_toggle (update_toggle),
    .chain         (chain),
    .lambda_values (lambda_values)
  );

  // Tie the scan outputs low until the chains are inserted
  assign scan_out = '0;

endmodule
