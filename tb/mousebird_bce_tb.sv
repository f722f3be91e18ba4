// Mousebird-BCE testbench

`timescale 1ns/1ps

module mousebird_bce_tb;

  // Design figures
  localparam int LAGS              = 10;
  localparam int STREAM_DELAY      = 96;
  localparam int TAP_DEADLINE      = 80;
  localparam int BURST_SPACING     = 64;
  localparam int LEAD_MINIMUM      = 8;
  localparam int OUTSTANDING_LIMIT = 8;
  localparam int SWEEP_CYCLES      = 256;
  localparam int BEATS_PER_GRANT   = 34;
  localparam int MAX_GRANTS        = 512;
  localparam int HISTORY_DEPTH     = 128;

  localparam int STATUS_DONE       = 0;
  localparam int STATUS_LATE       = 1;
  localparam int STATUS_OVERLAP    = 2;
  localparam int STATUS_INCOMPLETE = 3;
  localparam int STATUS_ABORTED    = 4;

  localparam int MASK_DONE         = 1;
  localparam int MASK_LATE         = 2;
  localparam int MASK_OVERLAP      = 4;
  localparam int MASK_INCOMPLETE   = 8;

  // Reset figures
  // A pin reaches its domain's registers through a two-stage synchronizer and
  // two retiming stages, and the other domain through one more synchronizer, so
  // the bench allows that many edges before it holds the ports to reset values.
  localparam int SETTLE_SMP_CYCLES  = 12;
  localparam int WEST_RELEASE_CYCLES = 3;
  localparam int SETTLE_MAC_CYCLES  = 10;
  localparam int SETTLE_RING_CYCLES = 6;

  real smp_reset_minimum_ns  = 10.0;
  real mac_reset_minimum_ns  = 60.0;
  real ring_reset_minimum_ns = 60.0;

  // Ports
  logic         clk_smp;
  logic         clk_mac;
  logic         clk_ring;
  logic         scan_clk;
  logic         rst_smp_n;
  logic         rst_mac_n;
  logic         rst_ring_n;
  logic         smp_valid;
  logic [511:0] smp_data;
  logic         east_valid;
  logic [511:0] east_data;
  logic         east_start;
  logic         east_tap_valid;
  logic         east_tap_last;
  logic [127:0] east_tap_data;
  logic         mac_grant_valid;
  logic         mac_grant_ready;
  logic [7:0]   mac_grant_onu;
  logic [15:0]  mac_grant_start;
  logic         mac_report_valid;
  logic         mac_report_ready;
  logic [63:0]  mac_report_data;
  logic [15:0]  mac_time;
  logic         ring_in;
  logic         ring_shift;
  logic         ring_update;
  logic         ring_out;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         test_mode;
  logic         test_occ_select;

  mousebird_bce dut (
    .clk_smp          (clk_smp),
    .clk_mac          (clk_mac),
    .clk_ring         (clk_ring),
    .scan_clk         (scan_clk),
    .rst_smp_n        (rst_smp_n),
    .rst_mac_n        (rst_mac_n),
    .rst_ring_n       (rst_ring_n),
    .smp_valid        (smp_valid),
    .smp_data         (smp_data),
    .east_valid       (east_valid),
    .east_data        (east_data),
    .east_start       (east_start),
    .east_tap_valid   (east_tap_valid),
    .east_tap_last    (east_tap_last),
    .east_tap_data    (east_tap_data),
    .mac_grant_valid  (mac_grant_valid),
    .mac_grant_ready  (mac_grant_ready),
    .mac_grant_onu    (mac_grant_onu),
    .mac_grant_start  (mac_grant_start),
    .mac_report_valid (mac_report_valid),
    .mac_report_ready (mac_report_ready),
    .mac_report_data  (mac_report_data),
    .mac_time         (mac_time),
    .ring_in          (ring_in),
    .ring_shift       (ring_shift),
    .ring_update      (ring_update),
    .ring_out         (ring_out),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .test_mode        (test_mode),
    .test_occ_select  (test_occ_select)
  );

  // Grant and tap set records
  class Grant;
    int          number;
    bit [7:0]    onu;
    bit [15:0]   start;
    longint      start_cycle;
    longint      offer_cycle;
    bit          exact;
    bit [63:0]   report;
    bit          has_taps;
    bit [511:0]  taps;
    int          expect_mask;
    bit          smp_hit;
    bit          mac_hit;
    bit          timed;
    longint      taken_cycle;
    string       label;
    bit          reported;
    logic [63:0] seen_report;
    bit          paired;
    logic [511:0] seen_taps;

    function new();
      number        = 0;
      onu           = 8'd0;
      start         = 16'd0;
      start_cycle   = 0;
      offer_cycle   = 0;
      exact         = 1'b0;
      report        = 64'd0;
      has_taps      = 1'b0;
      taps          = 512'd0;
      expect_mask   = 0;
      smp_hit       = 1'b0;
      mac_hit       = 1'b0;
      timed         = 1'b0;
      taken_cycle   = 0;
      label         = "";
      reported      = 1'b0;
      seen_report   = 64'd0;
      paired        = 1'b0;
      seen_taps     = 512'd0;
    endfunction
  endclass

  class TapSet;
    bit [511:0] data;
    longint     last_cycle;

    function new();
      data       = 512'd0;
      last_cycle = 0;
    endfunction
  endclass

  // Loop bounds kept out of constant folding, so that loops are not unrolled
  int beats_per_grant;
  int polarizations;
  int samples_per_beat;
  int max_grants;
  int window_length;

  // Run settings
  bit     checks_off;
  string  case_root;
  string  test_name;
  int     seed;
  real    smp_period;
  bit     backpressure;
  int     error_count;
  bit     finished;
  longint watchdog_ns;

  // Random numbers
  longint unsigned random_state;

  function automatic longint unsigned random64();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random64() % longint'(limit));
  endfunction

  function automatic logic [511:0] random_beat();
    logic [511:0] beat;
    for (int i = 0; i < 8; i++) begin
      beat[64*i +: 64] = random64();
    end
    return beat;
  endfunction

  // Report errors
  bit stop_requested;

  initial begin
    stop_requested = 1'b0;
    wait (stop_requested);
    finish_run();
  end

  task automatic fail(input string message);
    error_count++;
    $display("ERROR %.3f ns: %s", $realtime, message);
    if (error_count >= 8) begin
      stop_requested = 1'b1;
    end
  endtask

  // Clocks
  real    smp_phase;
  real    mac_phase;
  real    ring_phase;
  real    scan_phase;
  real    mac_period;
  real    ring_period;
  real    scan_period;
  bit     clocks_go;
  real    smp_rise_time;
  real    mac_rise_time;

  initial begin
    clk_smp = 1'b0;
    wait (clocks_go);
    #(smp_phase);
    forever begin
      clk_smp = 1'b1;
      smp_rise_time = $realtime;
      #(smp_period / 2.0);
      clk_smp = 1'b0;
      #(smp_period / 2.0);
    end
  end

  initial begin
    clk_mac = 1'b0;
    wait (clocks_go);
    #(mac_phase);
    forever begin
      clk_mac = 1'b1;
      mac_rise_time = $realtime;
      #(mac_period / 2.0);
      clk_mac = 1'b0;
      #(mac_period / 2.0);
    end
  end

  initial begin
    clk_ring = 1'b0;
    wait (clocks_go);
    #(ring_phase);
    forever begin
      clk_ring = 1'b1;
      #(ring_period / 2.0);
      clk_ring = 1'b0;
      #(ring_period / 2.0);
    end
  end

  // scan_clk runs free except while a capture test drives it
  bit scan_free;

  initial begin
    scan_clk = 1'b0;
    wait (clocks_go);
    #(scan_phase);
    forever begin
      if (scan_free) begin
        scan_clk = 1'b1;
      end
      #(scan_period / 2.0);
      if (scan_free) begin
        scan_clk = 1'b0;
      end
      #(scan_period / 2.0);
    end
  end

  // Cycle counts
  // Cycle c of clk_smp is the edge number c; a beat driven before edge c is
  // beat c at the west pins, and an output seen before edge c leaves in cycle c.
  longint smp_edges;
  longint mac_edges;
  longint ring_edges;

  always @(posedge clk_mac) begin
    mac_edges = mac_edges + 1;
  end

  function automatic longint smp_cycle();
    return smp_edges + 1;
  endfunction

  // Count alignment
  // smp_time is zero in the first cycle after smp_reset is released, and
  // time_origin is the bench cycle whose count is zero.
  longint time_origin;

  function automatic longint cycle_of_count(longint count);
    return time_origin + count;
  endfunction

  function automatic longint count_now();
    return smp_cycle() - time_origin;
  endfunction

  // Reset pin history
  longint smp_fall_cycle;
  longint smp_rise_cycle;
  longint mac_fall_cycle;
  longint mac_rise_cycle;
  longint mac_fall_mac_cycle;
  longint mac_rise_mac_cycle;
  longint smp_fall_mac_cycle;
  longint smp_rise_mac_cycle;
  longint ring_fall_ring_cycle;
  longint ring_rise_ring_cycle;
  int     smp_resets;
  int     mac_resets;
  int     ring_resets;

  // Drive a reset pin and note when it changed
  task automatic drive_reset(int which, bit level);
    case (which)
      0: begin
        if (!level) begin
          smp_fall_cycle     = smp_cycle();
          smp_fall_mac_cycle = mac_edges + 1;
          smp_resets++;
          note_smp_reset();
        end else begin
          smp_rise_cycle     = smp_cycle();
          smp_rise_mac_cycle = mac_edges + 1;
        end
        rst_smp_n = level;
      end
      1: begin
        if (!level) begin
          mac_fall_cycle     = smp_cycle();
          mac_fall_mac_cycle = mac_edges + 1;
          mac_resets++;
          note_mac_reset();
        end else begin
          mac_rise_cycle     = smp_cycle();
          mac_rise_mac_cycle = mac_edges + 1;
        end
        rst_mac_n = level;
      end
      default: begin
        if (!level) begin
          ring_fall_ring_cycle = ring_edges + 1;
          ring_resets++;
        end else begin
          ring_rise_ring_cycle = ring_edges + 1;
        end
        rst_ring_n = level;
      end
    endcase
  endtask

  // Scoreboard queues
  Grant   offers[$];
  Grant   offered;
  Grant   withdrawn;
  Grant   outstanding[$];
  Grant   done_waiting[$];
  Grant   recent[$];
  Grant   start_due[$];
  Grant   start_allowed[$];
  TapSet  taps_seen[$];
  longint starts_seen[$];
  int     grants_taken;
  int     reports_taken;
  int     tap_sets_taken;
  int     status_counts[8];
  int     grant_number;

  bit     onu_changed [256];
  bit     onu_reserved [256];
  longint last_accepted_cycle;

  // Figures
  int     worst_tap_latency;
  int     data_delay_min;
  int     data_delay_max;
  int     valid_delay_min;
  int     valid_delay_max;
  int     start_delay_min;
  int     start_delay_max;
  int     exact_tap_sets;
  int     exact_reports;

  // Mark every grant that a reset meets
  task automatic note_smp_reset();
    foreach (start_due[i]) begin
      start_allowed.push_back(start_due[i]);
    end
    start_due.delete();
    foreach (outstanding[i]) begin
      outstanding[i].smp_hit = 1'b1;
    end
    foreach (done_waiting[i]) begin
      done_waiting[i].smp_hit = 1'b1;
    end
    foreach (offers[i]) begin
      offers[i].smp_hit = 1'b1;
    end
    if (offered != null) begin
      offered.smp_hit = 1'b1;
    end
    if (withdrawn != null) begin
      withdrawn.smp_hit = 1'b1;
    end
  endtask

  task automatic note_mac_reset();
    foreach (outstanding[i]) begin
      outstanding[i].mac_hit = 1'b1;
    end
    foreach (done_waiting[i]) begin
      done_waiting[i].mac_hit = 1'b1;
    end
    foreach (offers[i]) begin
      offers[i].mac_hit = 1'b1;
    end
    if (offered != null) begin
      offered.mac_hit = 1'b1;
    end
    if (withdrawn != null) begin
      withdrawn.mac_hit = 1'b1;
    end
  endtask

  // West stream and east checks (clk_smp)

  logic [515:0] west_beats [longint];
  bit           filler_valid_random;
  bit           west_quiet;

  logic [511:0] history_data  [HISTORY_DEPTH];
  logic         history_valid [HISTORY_DEPTH];
  longint       history_cycle [HISTORY_DEPTH];
  bit           history_live  [HISTORY_DEPTH];

  longint       valid_changes_in_cycle [$];
  bit           valid_changes_in_value [$];
  bit           west_valid_last;
  bit           scan_en_before;
  bit           east_valid_last;
  int           tap_beat;
  longint       tap_first_cycle;
  logic [511:0] tap_assembly;
  longint       tap_cut_until;

  // Record what the DUT captured in each cycle
  always @(posedge clk_smp) begin
    longint cycle;
    int     slot;
    smp_edges = smp_edges + 1;
    cycle = smp_edges;
    slot  = int'(cycle % HISTORY_DEPTH);
    history_data[slot]  = smp_data;
    history_valid[slot] = smp_valid;
    history_cycle[slot] = cycle;
    history_live[slot]  = rst_smp_n;
  end

  // Judge whether a smp-side output is inside a reset
  function automatic bit smp_port_unsettled(longint cycle);
    bit unsettled;
    unsettled = 1'b0;
    if (smp_fall_cycle > 0 && cycle >= smp_fall_cycle && cycle < smp_fall_cycle + SETTLE_SMP_CYCLES) begin
      unsettled = 1'b1;
    end
    return unsettled;
  endfunction

  function automatic bit smp_port_held(longint cycle);
    return !rst_smp_n && smp_fall_cycle > 0 && cycle >= smp_fall_cycle + SETTLE_SMP_CYCLES;
  endfunction

  function automatic bit link_port_unsettled(longint cycle);
    bit unsettled;
    unsettled = smp_port_unsettled(cycle);
    if (mac_fall_cycle > 0 && cycle >= mac_fall_cycle && cycle < mac_fall_cycle + SETTLE_SMP_CYCLES) begin
      unsettled = 1'b1;
    end
    return unsettled;
  endfunction

  always @(negedge clk_smp) begin
    longint cycle;
    longint source;
    int     slot;
    logic [515:0] beat;

    cycle = smp_cycle();

    // Drive the next beat
    if (west_beats.exists(count_now())) begin
      beat = west_beats[count_now()];
      west_beats.delete(count_now());
    end else if (west_quiet || (!first_cycle_access && cycle <= smp_rise_cycle + 6)) begin
      beat = {4'b0000, random_beat()};
    end else begin
      beat = {3'b000, filler_valid_random ? random64() % 4 != 0 : 1'b1, random_beat()};
    end
    smp_valid = beat[512];
    smp_data  = beat[511:0];

    // Follow west valid changes
    if (rst_smp_n && smp_valid != west_valid_last) begin
      valid_changes_in_cycle.push_back(cycle);
      valid_changes_in_value.push_back(smp_valid);
    end
    west_valid_last = rst_smp_n ? smp_valid : 1'b0;

    // Check scan_out from the second sample with scan_en low
    // A sample in the time step where scan_en falls can see the last flop of
    // a chain before the gate on its port has settled.
    if (!finished && clocks_go && !scan_en && !scan_en_before && scan_out !== 16'd0) begin
      fail($sformatf("scan_out %04h with scan_en low in cycle %0d", scan_out, cycle));
    end
    scan_en_before = scan_en;
    if (finished || !clocks_go || checks_off) begin
    end else if (smp_port_unsettled(cycle)) begin
      tap_beat = 0;
    end else if (smp_port_held(cycle)) begin
      if (east_valid !== 1'b0 || east_start !== 1'b0 || east_tap_valid !== 1'b0) begin
        fail($sformatf("east port not idle during rst_smp_n in cycle %0d: valid %b start %b tap_valid %b",
                       cycle, east_valid, east_start, east_tap_valid));
      end
      tap_beat = 0;
    end else begin
      check_stream(cycle);
      check_start(cycle);
      collect_taps(cycle);
    end
  end

  // Stream delay and content
  task automatic check_stream(longint cycle);
    longint source;
    int     slot;
    bit     expected_valid;
    int     found;

    source = cycle - STREAM_DELAY;
    slot   = int'(source % HISTORY_DEPTH);
    if (source < 1 || history_cycle[slot] != source) begin
      return;
    end

    // Sources before the port leaves reset leave as invalid beats
    // The west port is held for four cycles after the pin rises, until its
    // reset synchronizer releases.
    expected_valid = history_live[slot] && source > smp_rise_cycle + WEST_RELEASE_CYCLES && history_valid[slot];
    if (source > smp_rise_cycle + WEST_RELEASE_CYCLES && history_live[slot]) begin
      if (east_data !== history_data[slot]) begin
        found = find_data_delay(cycle);
        fail($sformatf("east_data in cycle %0d is not the beat of cycle %0d (delay %0d seen)", cycle, source, found));
        if (found > 0) begin
          data_delay_min = found < data_delay_min ? found : data_delay_min;
          data_delay_max = found > data_delay_max ? found : data_delay_max;
        end
      end else begin
        data_delay_min = STREAM_DELAY < data_delay_min ? STREAM_DELAY : data_delay_min;
        data_delay_max = STREAM_DELAY > data_delay_max ? STREAM_DELAY : data_delay_max;
      end
    end
    if (east_valid !== expected_valid) begin
      fail($sformatf("east_valid in cycle %0d is %b, the west valid of cycle %0d was %b (cycle %0d after rst_smp_n rose)",
                     cycle, east_valid, source, expected_valid, source - smp_rise_cycle + 1));
    end

    // Measure the valid delay where the check could tell delays apart
    east_valid_seen[int'(cycle % HISTORY_DEPTH)] = east_valid;
    if (east_valid !== east_valid_last) begin
      int delay;
      delay = find_valid_delay(cycle);
      if (delay > 0) begin
        valid_delay_min = delay < valid_delay_min ? delay : valid_delay_min;
        valid_delay_max = delay > valid_delay_max ? delay : valid_delay_max;
      end
    end
    east_valid_last = east_valid;
  endtask

  // Find the delay at which west valid fits the last 24 east valid cycles
  logic east_valid_seen [HISTORY_DEPTH];

  function automatic int find_valid_delay(longint cycle);
    int found;
    found = -1;
    for (int delay = 90; delay <= 102; delay++) begin
      bit agrees;
      agrees = 1'b1;
      for (int back = 0; back < window_length; back++) begin
        int east_slot;
        int west_slot;
        east_slot = int'((cycle - back) % HISTORY_DEPTH);
        west_slot = int'((cycle - back - delay) % HISTORY_DEPTH);
        if (history_cycle[west_slot] != cycle - back - delay || cycle - back - delay <= smp_rise_cycle
            || east_valid_seen[east_slot] !== history_valid[west_slot]) begin
          agrees = 1'b0;
        end
      end
      if (agrees) begin
        if (found > 0) begin
          return -1;
        end
        found = delay;
      end
    end
    return found;
  endfunction

  function automatic int find_data_delay(longint cycle);
    for (int delay = 1; delay < HISTORY_DEPTH; delay++) begin
      int slot;
      slot = int'((cycle - delay) % HISTORY_DEPTH);
      if (history_cycle[slot] == cycle - delay && history_data[slot] === east_data) begin
        return delay;
      end
    end
    return -1;
  endfunction

  // East start marks
  task automatic check_start(longint cycle);
    bit matched;

    // Measure against the nearest granted start
    if (east_start === 1'b1) begin
      int best;
      best = -1;
      foreach (recent[i]) begin
        int delay;
        delay = int'(cycle - recent[i].start_cycle);
        if (delay > 0 && delay < 200 && (best < 0 || (delay > STREAM_DELAY ? delay - STREAM_DELAY : STREAM_DELAY - delay)
                                          < (best > STREAM_DELAY ? best - STREAM_DELAY : STREAM_DELAY - best))) begin
          best = delay;
        end
      end
      if (best > 0) begin
        start_delay_min = best < start_delay_min ? best : start_delay_min;
        start_delay_max = best > start_delay_max ? best : start_delay_max;
      end
    end

    matched = 1'b0;
    while (start_due.size() > 0 && start_due[0].start_cycle + STREAM_DELAY < cycle) begin
      Grant missed;
      missed = start_due.pop_front();
      fail($sformatf("no east_start for the burst of ONU %0d start %0h in cycle %0d", missed.onu, missed.start,
                     missed.start_cycle + STREAM_DELAY));
    end
    if (start_due.size() > 0 && start_due[0].start_cycle + STREAM_DELAY == cycle) begin
      Grant due;
      due = start_due.pop_front();
      if (east_start !== 1'b1) begin
        fail($sformatf("no east_start for the burst of ONU %0d start %0h in cycle %0d", due.onu, due.start, cycle));
      end
      matched = 1'b1;
    end
    foreach (start_allowed[i]) begin
      if (start_allowed[i].start_cycle + STREAM_DELAY == cycle) begin
        matched = 1'b1;
      end
    end
    if (east_start === 1'b1 && !matched) begin
      starts_seen.push_back(cycle);
    end else if (east_start !== 1'b0 && east_start !== 1'b1) begin
      fail($sformatf("east_start unknown in cycle %0d", cycle));
    end
  endtask

  // Tap beats
  task automatic collect_taps(longint cycle);
    if (east_tap_valid === 1'b1) begin
      if (tap_beat == 0) begin
        tap_first_cycle = cycle;
      end
      tap_assembly[128*tap_beat +: 128] = east_tap_data;
      tap_beat++;
      if (east_tap_last === 1'b1) begin
        if (tap_beat != 4) begin
          fail($sformatf("east_tap_last on beat %0d of a tap set in cycle %0d", tap_beat - 1, cycle));
        end else if (mac_fall_cycle > 0 && tap_first_cycle <= mac_fall_cycle + SETTLE_SMP_CYCLES
                     && cycle > mac_fall_cycle) begin
          // A set that was already leaving when rst_mac_n came belongs to a discarded grant
          $display("tap set started in cycle %0d finished through rst_mac_n", tap_first_cycle);
        end else begin
          TapSet set;
          set = new();
          set.data       = tap_assembly;
          set.last_cycle = cycle;
          taps_seen.push_back(set);
          tap_sets_taken++;
          match_taps();
        end
        tap_beat = 0;
      end else if (tap_beat >= 4) begin
        fail($sformatf("tap set without east_tap_last on beat 3 in cycle %0d", cycle));
        tap_beat = 0;
      end
    end else if (east_tap_valid !== 1'b0) begin
      fail($sformatf("east_tap_valid unknown in cycle %0d", cycle));
    end else if (east_tap_last === 1'b1) begin
      fail($sformatf("east_tap_last without east_tap_valid in cycle %0d", cycle));
    end
  endtask

  // Log east starts and finished tap sets at the pins
  // These follow the port alone, whatever the scoreboard makes of a reset.
  bit east_start_at [longint];
  int tap_ends [256];

  always @(negedge clk_smp) begin
    if (clocks_go && !finished) begin
      if (east_start === 1'b1) begin
        east_start_at[smp_cycle()] = 1'b1;
      end
      // Beat 3 carries the ONU in bits 119:112
      if (east_tap_valid === 1'b1 && east_tap_last === 1'b1) begin
        tap_ends[east_tap_data[119:112]]++;
      end
    end
  end

  // MAC port (clk_mac)

  bit          grant_valid_before;
  bit          grant_ready_before;
  bit          report_valid_before;
  bit          report_ready_before;
  logic [63:0] report_data_before;
  logic [15:0] mac_time_before;
  bit          mac_pin_before;
  bit          smp_pin_before;
  bit          report_waiting;
  logic [63:0] report_waiting_data;
  int          ready_pattern;
  int          ready_run_left;
  bit          ready_level;
  longint      ready_low_since;
  int          ready_stuck_limit;

  // Judge whether the MAC port must be held
  function automatic bit mac_port_unsettled(longint mac_cycle);
    bit unsettled;
    unsettled = 1'b0;
    if (mac_fall_mac_cycle > 0 && mac_cycle >= mac_fall_mac_cycle && mac_cycle < mac_fall_mac_cycle + SETTLE_MAC_CYCLES) begin
      unsettled = 1'b1;
    end
    if (smp_fall_mac_cycle > 0 && mac_cycle >= smp_fall_mac_cycle && mac_cycle < smp_fall_mac_cycle + SETTLE_MAC_CYCLES) begin
      unsettled = 1'b1;
    end
    return unsettled;
  endfunction

  function automatic bit grant_port_closed(longint mac_cycle);
    bit closed;
    closed = 1'b0;
    if (!mac_pin_before && mac_cycle >= mac_fall_mac_cycle + SETTLE_MAC_CYCLES) begin
      closed = 1'b1;
    end
    if (!smp_pin_before && mac_cycle >= smp_fall_mac_cycle + SETTLE_MAC_CYCLES) begin
      closed = 1'b1;
    end
    if (mac_pin_before && mac_rise_mac_cycle > 0 && mac_cycle < mac_rise_mac_cycle + SWEEP_CYCLES) begin
      closed = 1'b1;
    end
    if (smp_pin_before && smp_rise_mac_cycle > 0 && mac_cycle < smp_rise_mac_cycle + 2) begin
      closed = 1'b1;
    end
    return closed;
  endfunction

  initial begin
    wait (clocks_go);
    forever begin
      longint mac_cycle;
      @(negedge clk_mac);
      mac_cycle = mac_edges;
      if (!finished && !checks_off) begin
        mac_handshakes(mac_cycle);
      end

      // Offer the next grant
      if (offered == null && offers.size() > 0 && count_now() >= offers[0].offer_cycle) begin
        offered = offers.pop_front();
      end
      if (offered != null) begin
        mac_grant_valid = 1'b1;
        mac_grant_onu   = offered.onu;
        mac_grant_start = offered.start;
      end else begin
        mac_grant_valid = 1'b0;
        mac_grant_onu   = 8'(random64());
        mac_grant_start = 16'(random64());
      end

      // Drive report ready
      mac_report_ready = next_ready();

      // Sample just ahead of the edge
      #(mac_period / 2.0 - 0.002);
      grant_valid_before  = mac_grant_valid;
      grant_ready_before  = mac_grant_ready === 1'b1;
      report_valid_before = mac_report_valid === 1'b1;
      report_ready_before = mac_report_ready;
      report_data_before  = mac_report_data;
      mac_pin_before      = rst_mac_n;
      smp_pin_before      = rst_smp_n;
      if (!finished && !checks_off && !mac_port_unsettled(mac_cycle + 1)) begin
        if (mac_grant_ready !== 1'b0 && mac_grant_ready !== 1'b1) begin
          fail($sformatf("mac_grant_ready unknown in clk_mac cycle %0d", mac_cycle + 1));
        end
        if (mac_report_valid !== 1'b0 && mac_report_valid !== 1'b1) begin
          fail($sformatf("mac_report_valid unknown in clk_mac cycle %0d", mac_cycle + 1));
        end
      end
    end
  end

  // Report ready patterns
  bit force_ready_low;
  bit first_cycle_access;

  function automatic bit next_ready();
    if (force_ready_low || !rst_mac_n) begin
      return 1'b0;
    end
    if (!backpressure) begin
      return 1'b1;
    end
    if (ready_run_left == 0) begin
      ready_level = !ready_level;
      if (ready_level) begin
        ready_run_left = 1 + random_below(40);
      end else begin
        ready_run_left = random_below(4) == 0 ? 200 + random_below(400) : 1 + random_below(30);
      end
    end
    ready_run_left--;
    return ready_level;
  endfunction

  // Stop offering grants
  // A grant already on the port may still be taken on the next edge.

  task automatic withdraw_offers();
    offers.delete();
    withdrawn = offered;
    offered   = null;
  endtask

  // Handshakes at the edge just passed
  task automatic mac_handshakes(longint mac_cycle);
    bit closed;
    closed = grant_port_closed(mac_cycle);

    // Grant port
    if (!mac_port_unsettled(mac_cycle) && closed && grant_ready_before) begin
      fail($sformatf("mac_grant_ready high in clk_mac cycle %0d while logic behind the port is in reset or sweeping",
                     mac_cycle));
    end
    if (!mac_port_unsettled(mac_cycle) && grant_ready_before && outstanding.size() >= OUTSTANDING_LIMIT) begin
      fail($sformatf("mac_grant_ready high with %0d grants outstanding in clk_mac cycle %0d", outstanding.size(),
                     mac_cycle));
    end
    if (grant_valid_before && grant_ready_before && offered == null && withdrawn != null) begin
      offered = withdrawn;
    end
    withdrawn = null;
    if (grant_valid_before && grant_ready_before && offered != null) begin
      offered.taken_cycle = smp_cycle();
      outstanding.push_back(offered);
      grants_taken++;
      recent.push_back(offered);
      if (recent.size() > 16) begin
        void'(recent.pop_front());
      end
      offered = null;
    end

    // Report port
    if (report_waiting && !(report_valid_before && report_data_before === report_waiting_data)
        && !mac_port_unsettled(mac_cycle) && mac_pin_before) begin
      fail($sformatf("report %016h withdrawn or changed before it was taken in clk_mac cycle %0d", report_waiting_data,
                     mac_cycle));
    end
    report_waiting      = report_valid_before && !report_ready_before;
    report_waiting_data = report_data_before;
    if (!mac_port_unsettled(mac_cycle) && !mac_pin_before && report_valid_before) begin
      fail($sformatf("mac_report_valid high during rst_mac_n in clk_mac cycle %0d", mac_cycle));
    end
    if (report_valid_before && report_ready_before) begin
      take_report(report_data_before);
    end

    // Discard what rst_mac_n cleared
    if (mac_fall_mac_cycle > 0 && mac_cycle == mac_fall_mac_cycle + SETTLE_MAC_CYCLES) begin
      foreach (outstanding[i]) begin
        if (outstanding[i].expect_mask & (MASK_LATE | MASK_OVERLAP)) begin
          continue;
        end
        if (outstanding[i].start_cycle + 2 < mac_fall_cycle && rst_smp_n) begin
          claim_start(outstanding[i], 1'b1);
        end else if (outstanding[i].start_cycle <= mac_fall_cycle + SETTLE_SMP_CYCLES) begin
          start_allowed.push_back(outstanding[i]);
        end
      end
      outstanding.delete();
      done_waiting.delete();
      taps_seen.delete();
      report_waiting = 1'b0;
    end

    // mac_time follows the count
    if (!finished && rst_mac_n && rst_smp_n && !mac_port_unsettled(mac_cycle) && mac_cycle > mac_rise_mac_cycle + 8
        && mac_cycle > smp_rise_mac_cycle + 8) begin
      longint behind;
      behind = (count_now() - longint'(mac_time)) & 64'hFFFF;
      if (behind < 1 || behind > 8) begin
        fail($sformatf("mac_time %04h trails the count %04h by %0d cycles in clk_mac cycle %0d", mac_time,
                       16'(count_now()), behind, mac_cycle));
      end
    end
  endtask

  // Reports in grant order
  task automatic take_report(logic [63:0] data);
    Grant   grant;
    int     status;
    longint cycle;

    cycle = smp_cycle();
    reports_taken++;
    if (outstanding.size() == 0) begin
      fail($sformatf("report %016h with no grant outstanding", data));
      return;
    end
    grant  = outstanding.pop_front();
    grant.reported    = 1'b1;
    grant.seen_report = data;
    status = int'(data[10:8]);
    status_counts[status]++;

    if (data[7:0] !== grant.onu || data[63:48] !== grant.start) begin
      fail($sformatf("report %016h out of order: expected ONU %0d start %04h", data, grant.onu, grant.start));
      return;
    end
    if (status > STATUS_ABORTED) begin
      fail($sformatf("report %016h has status %0d", data, status));
      return;
    end
    if (data[31:28] !== 4'd0) begin
      fail($sformatf("report %016h has bits 31:28 set", data));
    end
    if (status != STATUS_DONE && (data[27:11] !== 17'd0 || data[47:32] !== 16'd0)) begin
      fail($sformatf("report %016h of status %0d has fields that must be zero", data, status));
    end
    if (status == STATUS_ABORTED && !grant.smp_hit) begin
      fail($sformatf("report %016h aborted with no rst_smp_n", data));
    end
    if (status == STATUS_DONE && data[11] !== (data[15:12] == 4'd0 || data[15:12] == 4'(LAGS - 1))) begin
      fail($sformatf("report %016h: edge flag does not follow the peak lag", data));
    end
    if (status == STATUS_DONE && data[19:16] !== first_lag(data[15:12])) begin
      fail($sformatf("report %016h: first lag is not clamp(peak - 2, 0, LAGS - 5)", data));
    end

    // Back-pressure may hold a grant past its start, which changes that ONU's history
    if (grant.exact && onu_changed[grant.onu]) begin
      grant.exact    = 1'b0;
      grant.has_taps = 1'b0;
      grant.expect_mask = MASK_DONE | MASK_LATE;
    end
    if (grant.exact && backpressure && status == STATUS_LATE && grant.report[10:8] == 3'd0
        && grant.taken_cycle + 24 > grant.start_cycle) begin
      $display("grant %0d (%s) waited at the port until cycle %0d and is late", grant.number, grant.label,
               grant.taken_cycle);
      onu_changed[grant.onu] = 1'b1;
      grant.exact    = 1'b0;
      grant.has_taps = 1'b0;
      grant.expect_mask = MASK_LATE;
    end

    // Compare with the model
    if (grant.exact && !grant.smp_hit && !grant.mac_hit) begin
      if (data !== grant.report) begin
        fail($sformatf("report of grant %0d (%s): %016h, model %016h", grant.number, grant.label, data, grant.report));
      end else begin
        exact_reports++;
      end
    end else if (grant.expect_mask != 0 && !grant.smp_hit && !grant.mac_hit && !grant.expect_mask[status]) begin
      fail($sformatf("report %016h of grant %0d (%s): status %0d, allowed %05b", data, grant.number, grant.label, status,
                     grant.expect_mask[4:0]));
    end

    // Hold invariant: accepted bursts start at least 64 cycles apart
    if ((status == STATUS_DONE || status == STATUS_INCOMPLETE) && last_accepted_cycle > smp_rise_cycle
        && last_accepted_cycle > mac_rise_cycle && grant.start_cycle - last_accepted_cycle < BURST_SPACING) begin
      fail($sformatf("bursts accepted %0d cycles apart (ONU %0d start %04h), result_hold may be rewritten early",
                     grant.start_cycle - last_accepted_cycle, grant.onu, grant.start));
    end
    if (status == STATUS_DONE || status == STATUS_INCOMPLETE) begin
      last_accepted_cycle = grant.start_cycle;
    end

    // East start of the burst
    if (status == STATUS_DONE || status == STATUS_INCOMPLETE || grant.smp_hit || grant.mac_hit) begin
      claim_start(grant, status == STATUS_DONE || status == STATUS_INCOMPLETE);
    end

    // Tap set of the burst
    if (status == STATUS_DONE) begin
      done_waiting.push_back(grant);
      match_taps();
    end
  endtask

  function automatic logic [3:0] first_lag(logic [3:0] peak);
    int first;
    first = int'(peak) - 2;
    if (first < 0) begin
      first = 0;
    end
    if (first > LAGS - 5) begin
      first = LAGS - 5;
    end
    return 4'(first);
  endfunction

  // Pair a start mark with its grant
  task automatic claim_start(Grant grant, bit required);
    longint due;
    bit     found;
    due   = grant.start_cycle + STREAM_DELAY;
    found = 1'b0;
    for (int i = 0; i < starts_seen.size(); i++) begin
      if (starts_seen[i] == due) begin
        starts_seen.delete(i);
        found = 1'b1;
        break;
      end
    end
    if (found) begin
      return;
    end
    if (due >= smp_cycle()) begin
      if (required && !grant.smp_hit) begin
        int place;
        place = start_due.size();
        while (place > 0 && start_due[place - 1].start_cycle > grant.start_cycle) begin
          place--;
        end
        start_due.insert(place, grant);
      end else begin
        start_allowed.push_back(grant);
      end
    end else if (required && !grant.smp_hit) begin
      fail($sformatf("no east_start in cycle %0d for ONU %0d start %04h", due, grant.onu, grant.start));
    end
  endtask

  // Pair done reports with tap sets
  task automatic match_taps();
    while (done_waiting.size() > 0 && taps_seen.size() > 0) begin
      Grant  grant;
      TapSet set;
      grant = done_waiting[0];
      set   = taps_seen[0];

      // A reset may stop the tap set of a burst that reported done, and no
      // set that starts after rst_smp_n has settled belongs to such a burst
      if ((set.data[503:496] !== grant.onu && (grant.smp_hit || grant.mac_hit))
          || (grant.smp_hit && set.last_cycle - 3 > smp_fall_cycle + SETTLE_SMP_CYCLES)) begin
        void'(done_waiting.pop_front());
        continue;
      end
      void'(done_waiting.pop_front());
      void'(taps_seen.pop_front());
      check_tap_set(grant, set);
    end
  endtask

  task automatic check_tap_set(Grant grant, TapSet set);
    int latency;
    grant.paired    = 1'b1;
    grant.seen_taps = set.data;
    if (set.data[503:496] !== grant.onu) begin
      fail($sformatf("tap set %0d carries ONU %0d, the done report ONU %0d", tap_sets_taken, set.data[503:496],
                     grant.onu));
      return;
    end
    if (set.data[511:508] !== grant.report[15:12] && grant.exact && !grant.smp_hit && !grant.mac_hit) begin
      fail($sformatf("tap set of ONU %0d has peak %0d, the report %0d", grant.onu, set.data[511:508],
                     grant.report[15:12]));
    end
    if (set.data[507:504] !== first_lag(set.data[511:508])) begin
      fail($sformatf("tap set of ONU %0d: first lag %0d for peak %0d", grant.onu, set.data[507:504], set.data[511:508]));
    end
    latency = int'(set.last_cycle - grant.start_cycle - 31);
    last_tap_latency = latency;
    if (!grant.smp_hit && !grant.mac_hit) begin
      if (latency > worst_tap_latency) begin
        worst_tap_latency = latency;
      end
      if (latency > TAP_DEADLINE) begin
        fail($sformatf("tap set of ONU %0d start %04h left %0d cycles after beat S + 31, over %0d", grant.onu,
                       grant.start, latency, TAP_DEADLINE));
      end
    end
    if (grant.has_taps && !grant.smp_hit && !grant.mac_hit) begin
      if (set.data !== grant.taps) begin
        fail($sformatf("tap set of grant %0d (%s) differs from the model:\n  seen  %0128h\n  model %0128h", grant.number,
                       grant.label, set.data, grant.taps));
      end else begin
        exact_tap_sets++;
      end
    end
  endtask

  // Ring (clk_ring)

  logic [255:0] ring_model;
  logic [255:0] ring_default;
  bit           ring_known;
  bit           ring_shift_before;
  bit           ring_in_before;

  initial begin
    for (int i = 0; i < 16; i++) begin
      ring_default[16*i +: 16] = 16'h0100;
    end
  end

  always @(negedge clk_ring) begin
    longint ring_cycle;
    ring_cycle = ring_edges;
    if (!finished && clocks_go && !checks_off) begin
      if (!rst_ring_n && ring_cycle >= ring_fall_ring_cycle + SETTLE_RING_CYCLES) begin
        ring_model = ring_default;
        ring_known = 1'b1;
      end
      if (ring_known && rst_ring_n && ring_out !== ring_model[0]) begin
        fail($sformatf("ring_out %b in clk_ring cycle %0d, the chain's bit 0 is %b", ring_out, ring_cycle,
                       ring_model[0]));
        ring_known = 1'b0;
      end
    end
  end

  // The ring takes no shift in the four release edges of its synchronizer
  always @(posedge clk_ring) begin
    ring_edges = ring_edges + 1;
    if (ring_shift_before && rst_ring_n && ring_edges > ring_rise_ring_cycle + 3) begin
      ring_model = {ring_in_before, ring_model[255:1]};
    end
  end

  task automatic ring_step(bit shift, bit data, bit update);
    @(negedge clk_ring);
    ring_shift        = shift;
    ring_in           = data;
    ring_update       = update;
    ring_shift_before = shift;
    ring_in_before    = data;
  endtask

  // Shift a table in, bit 0 first, and stop shifting
  task automatic ring_shift_in(logic [255:0] table_value);
    for (int i = 0; i < 256; i++) begin
      ring_step(1'b1, table_value[i], 1'b0);
    end
    ring_step(1'b0, 1'b0, 1'b0);
  endtask

  // Read the chain out on ring_out and refill it from there
  task automatic ring_read_back();
    for (int i = 0; i < 256; i++) begin
      @(negedge clk_ring);
      ring_shift        = 1'b1;
      ring_in           = ring_out;
      ring_update       = 1'b0;
      ring_shift_before = 1'b1;
      ring_in_before    = ring_in;
    end
    ring_step(1'b0, 1'b0, 1'b0);
  endtask

  // Load a table through the ring and hand it over
  task automatic ring_load(logic [255:0] table_value);
    ring_shift_in(table_value);
    ring_handover();
  endtask

  task automatic ring_handover();
    ring_step(1'b0, 1'b0, 1'b1);
    ring_step(1'b0, 1'b0, 1'b0);
    ring_step(1'b0, 1'b0, 1'b0);
    ring_step(1'b0, 1'b0, 1'b0);
  endtask

  // Cases from the model

  logic [47:0]  case_grants  [MAX_GRANTS];
  logic [515:0] case_bursts  [MAX_GRANTS * BEATS_PER_GRANT];
  logic [511:0] case_taps    [MAX_GRANTS];
  logic [63:0]  case_reports [MAX_GRANTS];
  logic [255:0] case_ring    [1];
  int           case_size;
  logic [255:0] copy_table;

  task automatic read_case(string name);
    string folder;
    folder = {case_root, "/", name, "/"};
    for (int i = 0; i < max_grants; i++) begin
      case_grants[i]  = {4'hF, 44'd0};
      case_reports[i] = 64'd0;
      case_taps[i]    = 512'd0;
    end
    $readmemh({folder, "grants.hex"}, case_grants);
    $readmemh({folder, "bursts.hex"}, case_bursts);
    $readmemh({folder, "taps.hex"}, case_taps);
    $readmemh({folder, "reports.hex"}, case_reports);
    $readmemh({folder, "ring.hex"}, case_ring);
    case_size = 0;
    while (case_size < MAX_GRANTS && case_grants[case_size][47:44] == 4'h0) begin
      case_size++;
    end
  endtask

  // Queue a case's grants and beats from a base count
  task automatic queue_case(string name, longint base, int onu_offset, bit exact);
    int tap_index;
    tap_index = 0;
    for (int g = 0; g < case_size; g++) begin
      Grant grant;
      longint start_count;
      grant = new();
      grant_number++;
      grant.number      = grant_number;
      grant.onu         = case_grants[g][7:0] + 8'(onu_offset);
      start_count       = base + longint'(case_grants[g][23:8]);
      grant.start       = 16'(start_count);
      grant.start_cycle = cycle_of_count(start_count);
      grant.offer_cycle = base + longint'(case_grants[g][43:24]);
      grant.exact       = exact && onu_offset == 0;
      grant.report      = case_reports[g];
      grant.report[63:48] = grant.start;
      grant.expect_mask = 1 << case_reports[g][10:8];
      grant.label       = $sformatf("%s #%0d", name, g);
      if (case_reports[g][10:8] == 3'd0) begin
        grant.has_taps = exact && onu_offset == 0;
        grant.taps     = case_taps[tap_index];
        tap_index++;
      end
      offers.push_back(grant);
      for (int b = 0; b < beats_per_grant; b++) begin
        longint count;
        count = start_count - 1 + b;
        if (!west_beats.exists(count)) begin
          west_beats[count] = case_bursts[g * BEATS_PER_GRANT + b];
        end
      end
    end
  endtask

  // Run one case to the end and judge it
  task automatic run_case(string name, bit with_ring);
    longint base;
    int     taps_before;
    int     reports_before;
    int     exact_before;
    read_case(name);
    $display("case %s: %0d grants", name, case_size);
    if (with_ring && (!ring_known || ring_model !== case_ring[0])) begin
      ring_load(case_ring[0]);
      copy_table = case_ring[0];
    end else if (with_ring && copy_table !== case_ring[0]) begin
      ring_handover();
      copy_table = case_ring[0];
    end
    repeat (4) @(negedge clk_mac);
    base           = count_now() + 64;
    taps_before    = exact_tap_sets;
    reports_before = exact_reports;
    queue_case(name, base, 0, 1'b1);
    drain($sformatf("case %s", name));
    $display("case %s: %0d exact reports, %0d exact tap sets", name, exact_reports - reports_before,
             exact_tap_sets - taps_before);
  endtask

  // Wait until every grant is reported and every tap set has left
  task automatic drain(string what);
    longint limit;
    limit = smp_cycle() + 200000;
    while ((offers.size() > 0 || offered != null || outstanding.size() > 0) && smp_cycle() < limit && !finished) begin
      @(negedge clk_smp);
    end
    repeat (TAP_DEADLINE + STREAM_DELAY + 20) @(negedge clk_smp);
    if (offers.size() > 0 || offered != null || outstanding.size() > 0) begin
      fail($sformatf("%s: %0d grants not offered, %0d not reported", what, offers.size() + (offered != null),
                     outstanding.size()));
    end
    while (done_waiting.size() > 0) begin
      Grant grant;
      grant = done_waiting.pop_front();
      if (!grant.smp_hit && !grant.mac_hit) begin
        fail($sformatf("%s: no tap set for the done burst of ONU %0d start %04h", what, grant.onu, grant.start));
      end
    end
    if (taps_seen.size() > 0) begin
      fail($sformatf("%s: %0d tap sets with no done report, first for ONU %0d", what, taps_seen.size(),
                     taps_seen[0].data[503:496]));
      taps_seen.delete();
    end
    if (starts_seen.size() > 0) begin
      fail($sformatf("%s: east_start in cycle %0d for no accepted burst", what, starts_seen[0]));
      starts_seen.delete();
    end
    start_allowed.delete();
    $display("%s: drained at %.1f ns, %0d grants, %0d reports, %0d tap sets so far", what, $realtime, grants_taken,
             reports_taken, tap_sets_taken);
  endtask

  // Resets

  // Find the count origin after rst_smp_n
  // smp_reset falls on the fourth edge after the pin rises (two release stages
  // and two retiming stages), and beat 0 is taken on the edge after that.
  task automatic align_count();
    time_origin = smp_cycle() + 4;
  endtask

  // Reset everything and wait for the grant port
  task automatic reset_all(real length_ns);
    drive_reset(0, 1'b0);
    drive_reset(1, 1'b0);
    drive_reset(2, 1'b0);
    #(length_ns + real'(random_below(1000)) / 100.0);
    drive_reset(2, 1'b1);
    #(real'(random_below(1000)) / 1000.0);
    drive_reset(1, 1'b1);
    #(real'(random_below(1000)) / 1000.0);
    drive_reset(0, 1'b1);
    align_count();
    wait_grant_ready();
    ring_known = 1'b1;
    ring_model = ring_default;
    copy_table = ring_default;
  endtask

  task automatic wait_grant_ready();
    longint limit;
    limit = smp_cycle() + 5000;
    @(negedge clk_mac);
    while (mac_grant_ready !== 1'b1 && smp_cycle() < limit) begin
      @(negedge clk_mac);
    end
    if (mac_grant_ready !== 1'b1) begin
      fail("mac_grant_ready stays low after reset");
    end
  endtask

  // End the run

  task automatic finish_run();
    int stream_worst;
    if (finished) begin
      return;
    end
    finished = 1'b1;
    stream_worst = data_delay_max;
    if (data_delay_min < STREAM_DELAY || valid_delay_min < STREAM_DELAY || start_delay_min < STREAM_DELAY) begin
      stream_worst = data_delay_min;
      stream_worst = valid_delay_min < stream_worst ? valid_delay_min : stream_worst;
      stream_worst = start_delay_min < stream_worst ? start_delay_min : stream_worst;
    end else begin
      stream_worst = valid_delay_max > stream_worst ? valid_delay_max : stream_worst;
      stream_worst = start_delay_max > stream_worst ? start_delay_max : stream_worst;
    end
    $display("stream delay: data %0d to %0d, valid %0d to %0d, start %0d to %0d cycles", data_delay_min,
             data_delay_max, valid_delay_min, valid_delay_max, start_delay_min, start_delay_max);
    $display("totals: %0d grants, %0d reports (done %0d, late %0d, overlap %0d, incomplete %0d, aborted %0d), %0d tap sets",
             grants_taken, reports_taken, status_counts[0], status_counts[1], status_counts[2], status_counts[3],
             status_counts[4], tap_sets_taken);
    $display("exact: %0d reports and %0d tap sets equal the model's", exact_reports, exact_tap_sets);
    if (worst_tap_latency > 0) begin
      $display("FIGURE tap_latency_cycles %0d", worst_tap_latency);
    end
    if (data_delay_max > 0 && valid_delay_max > 0 && start_delay_max > 0) begin
      $display("FIGURE stream_delay_cycles %0d", stream_worst);
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", error_count);
    end
    $finish;
  endtask

  // Watchdog
  initial begin
    #1;
    wait (clocks_go);
    #(real'(watchdog_ns));
    fail($sformatf("watchdog: run %s still going after %0d ns", test_name, watchdog_ns));
    finish_run();
  end

  initial begin
    // Start every bench variable at a known value
    beats_per_grant     = BEATS_PER_GRANT;
    polarizations       = 2;
    samples_per_beat    = 16;
    max_grants          = MAX_GRANTS;
    window_length       = 24;
    random_state        = 64'h9E3779B97F4A7C15;
    error_count         = 0;
    finished            = 1'b0;
    clocks_go           = 1'b0;
    smp_edges           = 0;
    mac_edges           = 0;
    ring_edges          = 0;
    time_origin         = 0;
    smp_fall_cycle      = 0;
    smp_rise_cycle      = 0;
    mac_fall_cycle      = 0;
    mac_rise_cycle      = 0;
    mac_fall_mac_cycle  = 0;
    mac_rise_mac_cycle  = 0;
    smp_fall_mac_cycle  = 0;
    smp_rise_mac_cycle  = 0;
    ring_fall_ring_cycle = 0;
    ring_rise_ring_cycle = 0;
    smp_resets          = 0;
    mac_resets          = 0;
    ring_resets         = 0;
    grants_taken        = 0;
    reports_taken       = 0;
    tap_sets_taken      = 0;
    grant_number        = 0;
    foreach (status_counts[i]) status_counts[i] = 0;
    worst_tap_latency   = 0;
    data_delay_min      = 1000;
    data_delay_max      = 0;
    valid_delay_min     = 1000;
    valid_delay_max     = 0;
    start_delay_min     = 1000;
    start_delay_max     = 0;
    exact_tap_sets      = 0;
    exact_reports       = 0;
    filler_valid_random = 1'b1;
    west_quiet          = 1'b0;
    west_valid_last     = 1'b0;
    east_valid_last     = 1'b0;
    tap_beat            = 0;
    tap_first_cycle     = 0;
    tap_assembly        = 512'd0;
    tap_cut_until       = 0;
    force_ready_low     = 1'b0;
    checks_off          = 1'b0;
    scan_free           = 1'b1;
    first_cycle_access  = 1'b0;
    full_cycles         = 0;
    last_tap_latency    = 0;
    grant_valid_before  = 1'b0;
    grant_ready_before  = 1'b0;
    report_valid_before = 1'b0;
    report_ready_before = 1'b0;
    report_data_before  = 64'd0;
    report_waiting      = 1'b0;
    report_waiting_data = 64'd0;
    mac_pin_before      = 1'b0;
    smp_pin_before      = 1'b0;
    ready_run_left      = 0;
    ready_level         = 1'b0;
    offered             = null;
    ring_known          = 1'b0;
    ring_model          = 256'd0;
    ring_shift_before   = 1'b0;
    ring_in_before      = 1'b0;
    copy_table          = 256'd0;
    smp_rise_time       = 0.0;
    mac_rise_time       = 0.0;
    foreach (history_cycle[i]) history_cycle[i] = -1;
    foreach (east_valid_seen[i]) east_valid_seen[i] = 1'b0;
    foreach (onu_changed[i]) onu_changed[i] = 1'b0;
    foreach (onu_reserved[i]) onu_reserved[i] = 1'b0;
    foreach (tap_ends[i]) tap_ends[i] = 0;
    last_accepted_cycle = 0;

    // Pins before the clocks start
    rst_smp_n        = 1'b0;
    rst_mac_n        = 1'b0;
    rst_ring_n       = 1'b0;
    smp_valid        = 1'b0;
    smp_data         = 512'd0;
    mac_grant_valid  = 1'b0;
    mac_grant_onu    = 8'd0;
    mac_grant_start  = 16'd0;
    mac_report_ready = 1'b0;
    ring_in          = 1'b0;
    ring_shift       = 1'b0;
    ring_update      = 1'b0;
    scan_en          = 1'b0;
    scan_in          = 16'd0;
    test_mode        = 1'b0;
    test_occ_select  = 1'b0;

    // Read the plusargs
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", smp_period)) begin
      smp_period = 1.0;
    end
    backpressure = $test$plusargs("backpressure");
    if (!$value$plusargs("cases=%s", case_root)) begin
      case_root = "tests/cases";
    end
    random_state = random_state ^ (longint'(seed) * 64'hBF58476D1CE4E5B9);
    void'(random64());
    void'(random64());
    mac_period  = 1.25;
    ring_period = 10.0;
    scan_period = 10.0;
    watchdog_ns = 400000;

    // Pick clock phases away from coincident edges
    smp_phase  = 0.05 + real'(random_below(900)) / 1000.0;
    mac_phase  = 0.05 + real'(random_below(1150)) / 1000.0;
    ring_phase = real'(random_below(9000)) / 1000.0;
    scan_phase = real'(random_below(9000)) / 1000.0;
    $display("run %s seed %0d: clk_smp %.3f ns from %.3f, clk_mac %.3f ns from %.3f, clk_ring from %.3f", test_name,
             seed, smp_period, smp_phase, mac_period, mac_phase, ring_phase);
    clocks_go = 1'b1;

    run_test();
    finish_run();
  end

  // Bench-made bursts

  localparam logic [63:0] SEQUENCE_A = 64'hede2ed1dede212e2;
  localparam logic [63:0] SEQUENCE_B = 64'hede2ed1d121ded1d;
  localparam logic [63:0] SEQUENCE_C = 64'hb8b7b848b8b747b7;
  localparam logic [63:0] SEQUENCE_D = 64'hb8b7b8484748b848;

  // Symbol n of a repetition, +1 or -1
  function automatic int symbol(bit pol_y, int n);
    logic [63:0] first;
    logic [63:0] second;
    first  = pol_y ? SEQUENCE_C : SEQUENCE_A;
    second = pol_y ? SEQUENCE_D : SEQUENCE_B;
    if (n < 64) begin
      return first[63 - n] ? 1 : -1;
    end
    return second[63 - (n - 64)] ? 1 : -1;
  endfunction

  // Build beat b of a preamble at a lag, where beat 0 is S - 1, invalid if b equals gap
  function automatic logic [515:0] preamble_beat(int b, int amplitude, int lag, int gap);
    logic [515:0] beat;
    beat = {3'b000, gap != b, 512'd0};
    for (int pol = 0; pol < polarizations; pol++) begin
      for (int k = 0; k < samples_per_beat; k++) begin
        int position;
        int value_i;
        int value_q;
        position = 16 * (b - 1) + k - lag;
        value_i  = random_below(5) - 2;
        value_q  = random_below(5) - 2;
        if (position >= 0 && position < 512 && position % 2 == 0) begin
          value_i += amplitude * symbol(pol == 1, (position / 2) % 128);
        end
        beat[256*pol + 16*k +: 8]     = 8'(value_i);
        beat[256*pol + 16*k + 8 +: 8] = 8'(value_q);
      end
    end
    return beat;
  endfunction

  // Queue beats S-1 .. S+32 of a preamble at a lag, with one invalid beat if gap >= 0
  task automatic queue_beats(longint start_count, int amplitude, int lag, int gap);
    for (int b = 0; b < beats_per_grant; b++) begin
      logic [515:0] beat;
      beat = preamble_beat(b, amplitude, lag, gap);
      if (!west_beats.exists(start_count - 1 + b)) begin
        west_beats[start_count - 1 + b] = beat;
      end
    end
  endtask

  function automatic Grant make_grant(bit [7:0] onu, longint start_count, longint offer_count, int expect_mask,
                                      string label);
    Grant grant;
    grant = new();
    grant_number++;
    grant.number        = grant_number;
    grant.onu           = onu;
    grant.start         = 16'(start_count);
    grant.start_cycle   = cycle_of_count(start_count);
    grant.offer_cycle   = offer_count;
    grant.expect_mask   = expect_mask;
    grant.label         = label;
    return grant;
  endfunction

  // Queue one bench-made burst
  task automatic queue_burst(bit [7:0] onu, longint start_count, longint offer_count, int gap, string label);
    Grant grant;
    grant = make_grant(onu, start_count, offer_count, gap >= 0 ? MASK_INCOMPLETE : MASK_DONE, label);
    offers.push_back(grant);
    queue_beats(start_count, 20 + random_below(90), random_below(LAGS) - LAGS / 2, gap);
  endtask

  // ONUs kept apart from a case's own

  task automatic reserve_case_onus();
    foreach (onu_reserved[i]) onu_reserved[i] = 1'b0;
    for (int g = 0; g < case_size; g++) begin
      onu_reserved[case_grants[g][7:0]] = 1'b1;
    end
  endtask

  function automatic bit [7:0] free_onu();
    int onu;
    onu = random_below(256);
    while (onu_reserved[onu] || onu_in_flight(onu)) begin
      onu = (onu + 1) % 256;
    end
    return 8'(onu);
  endfunction

  function automatic bit onu_in_flight(int onu);
    foreach (outstanding[i]) begin
      if (outstanding[i].onu == onu) return 1'b1;
    end
    foreach (done_waiting[i]) begin
      if (done_waiting[i].onu == onu) return 1'b1;
    end
    foreach (offers[i]) begin
      if (offers[i].onu == onu) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Random traffic at the burst spacing, some bursts incomplete
  task automatic queue_traffic(int bursts, int spacing, int incomplete_share);
    longint start_count;
    start_count = count_now() + 60;
    for (int i = 0; i < bursts; i++) begin
      int gap;
      gap = random_below(100) < incomplete_share ? random_below(BEATS_PER_GRANT) : -1;
      queue_burst(free_onu(), start_count, start_count - 40 - random_below(20), gap, "traffic");
      start_count += spacing + random_below(3) * 8;
    end
  endtask

  // Wait for a number of clk_smp cycles
  task automatic wait_smp(int cycles);
    repeat (cycles) @(negedge clk_smp);
  endtask

  // Reset runs

  real reset_length [3];

  // Assert a set of resets, optionally near a clock edge
  task automatic apply_resets(bit smp, bit mac, bit ring, real length_ns, real edge_offset_ns);
    if (edge_offset_ns > -1.0) begin
      real next_edge;
      @(posedge clk_smp);
      next_edge = smp_period;
      #(next_edge + edge_offset_ns);
    end
    if (smp) drive_reset(0, 1'b0);
    if (mac) drive_reset(1, 1'b0);
    if (ring) drive_reset(2, 1'b0);
    #(length_ns);
    if (ring) drive_reset(2, 1'b1);
    if (mac) drive_reset(1, 1'b1);
    if (smp) begin
      drive_reset(0, 1'b1);
      align_count();
      west_beats.delete();
    end
  endtask

  // Offer a grant in the first clk_mac cycle after the release
  task automatic grant_after_release(bit mac_was_reset);
    longint lead;
    Grant   grant;
    lead = mac_was_reset ? 500 : 120;
    grant = make_grant(free_onu(), count_now() + lead, count_now() - 1, MASK_DONE, "after reset");
    offers.push_front(grant);
    queue_beats(count_now() + lead, 60, 0, -1);
  endtask

  // Reset in mid-traffic, then a grant at once, then exact traffic
  task automatic reset_in_traffic(bit smp, bit mac, bit ring, string label);
    int before_aborted;
    before_aborted = status_counts[STATUS_ABORTED];
    queue_traffic(6, BURST_SPACING, 15);
    wait_smp(80 + random_below(300));
    $display("%s: reset (smp %0d mac %0d ring %0d) at %.1f ns with %0d grants outstanding", label, smp, mac, ring,
             $realtime, outstanding.size());
    withdraw_offers();
    apply_resets(smp, mac, ring, reset_length_of(smp, mac, ring), -2.0);
    if (ring) begin
      ring_known = 1'b1;
      ring_model = ring_default;
    end
    grant_after_release(mac);
    drain(label);
    $display("%s: %0d aborted reports", label, status_counts[STATUS_ABORTED] - before_aborted);
  endtask

  function automatic real reset_length_of(bit smp, bit mac, bit ring);
    real length;
    length = 0.0;
    if (smp) length = reset_length[0];
    if (mac && reset_length[1] > length) length = reset_length[1];
    if (ring && reset_length[2] > length) length = reset_length[2];
    return length;
  endfunction

  // Runs

  // Mutants that no run catches
  // Seven drawn mutants pass every run. The port traces of make
  // mutant_traces match the unmutated RTL in every cycle of all twelve runs,
  // except for the two noted below, which differ only in port values that the
  // interface leaves undefined. No check here stands for them, and the
  // specification's verification section lists them as weaknesses.
  //
  // The select of result_hold field 13 stuck at 1 on bit 1 of unused lag 11
  // is equivalent. Every select copy takes zero during a solver reset, a scan
  // index below LAGS, the peak (itself a scan index), or the first lag of the
  // tap window plus at most 4, which is at most LAGS - 1. No input makes a
  // copy read lag 11.
  //
  // The correlator valid stages without their reset are equivalent. The
  // stages only enable the accumulators, so a stage left high after a link
  // reset adds into sums that the next window clears in its first cycle,
  // before rep 1 is captured or the result is held.
  //
  // The ring link reset held low in func mode is equivalent while each reset
  // keeps its minimum length. It only returns the update toggle to zero,
  // which then happens while lambda_request masks the clk_mac side, and the
  // copy follows changes of the toggle, which a constant offset leaves as
  // they are.
  //
  // The abort end without its waiting term, and the grant queue read pointer
  // moving on an empty queue, need a status that arrives with no queued
  // grant. Every status belongs to a queued grant, because every reset that
  // empties the queue also clears the status FIFO and the framer, and a
  // waiting done status keeps its grant at the head. The read pointer mutant
  // also changes the report entries that the power-up state writes before the
  // first reset acts, so mac_report_data differs while mac_report_valid is
  // low, up to the first report after reset.
  //
  // The blend weight result loading one clk_mac cycle late (cycle 18 of a
  // solve, read from cycle LAGS + 13), and the test enable of the result_hold
  // gate of lag 0 field 0 tied low, differ only after a shift edge. In the
  // netlist that edge loads the chains, and in the RTL it loads every
  // register through an open gate, so no port value after it is defined. The
  // second shows on east_tap_data while east_tap_valid is low, after the
  // shifts of the capture test.

  task automatic run_test();
    reset_length[0] = smp_reset_minimum_ns;
    reset_length[1] = mac_reset_minimum_ns;
    reset_length[2] = ring_reset_minimum_ns;
    reset_all(mac_reset_minimum_ns);
    case (test_name)
      "workload":       run_workload();
      "cases":          run_cases();
      "errors":         run_errors();
      "backpressure": begin
        run_backpressure();
        run_grant_wait();
      end
      "reset_smp": begin
        run_reset_alone(1'b1, 1'b0, 1'b0, "rst_smp_n alone");
        run_solve_end_reset();
      end
      "reset_mac":      run_reset_mac();
      "reset_ring":     run_reset_ring();
      "reset_all":      run_reset_all();
      "reset_transfer": run_reset_transfer();
      "reset_edge":     run_reset_edge();
      "after_reset":    run_after_reset();
      default: fail({"unknown test ", test_name});
    endcase
  endtask

  // Sustained bursts every 64 cycles, with the hold invariant checked
  // result_hold is rewritten no earlier than 48 cycles after its toggle and
  // must be read within 24 clk_mac cycles; at 64-cycle spacing a late read or
  // an early rewrite gives the solver the next burst's sums, so every tap set
  // and report equal to the model's, with accepted starts at least 64 apart,
  // shows that the invariant held.
  task automatic run_workload();
    int spacing;
    int exact_before;
    exact_before = exact_tap_sets;
    run_case("workload", 1'b1);
    spacing = 0;
    for (int g = 1; g < case_size; g++) begin
      int step;
      step = int'(case_grants[g][23:8]) - int'(case_grants[g - 1][23:8]);
      spacing = step > spacing ? step : spacing;
    end
    $display("workload: %0d bursts, widest start spacing %0d cycles, %0d tap sets equal to the model's", case_size,
             spacing, exact_tap_sets - exact_before);
    if (!backpressure && exact_tap_sets - exact_before != case_size) begin
      fail($sformatf("workload: %0d of %0d bursts fully processed", exact_tap_sets - exact_before, case_size));
    end
    if (!backpressure) begin
      $display("FIGURE burst_cycles %0d", spacing);
    end
  endtask

  // Every functional case back to back; no two share an ONU
  task automatic run_cases();
    string names [5];
    names = '{"phase", "window_edges", "offsets", "loud_soft", "timing_shift"};
    foreach (names[i]) begin
      run_case(names[i], 1'b1);
    end
    run_near_ties();
  endtask

  // Two rays one symbol apart with nearly equal lag metrics
  // Only pol X is driven, the early ray in I and the late one in Q, so that
  // path XX holds the signal and both rays saturate its magnitudes. The
  // metrics of the two lags differ by 3 in the first burst and tie exactly in
  // the second, where the earlier lag must win. The reports and tap sets are
  // the reference model's for these bursts with no valid record.
  localparam logic [63:0]  TIE_REPORT_CLOSE = 64'h0100005900002090;
  localparam logic [63:0]  TIE_REPORT_EQUAL = 64'h0100005900002091;
  localparam logic [511:0] TIE_TAPS_CLOSE   = {128'h20900059000000000000000000000000, 128'h00000000000000000000000000000000,
                                               128'h0000000004000000ffc000000000008f, 128'hfc411ff7000000000401000000000ffc};
  localparam logic [511:0] TIE_TAPS_EQUAL   = {128'h20910059000000000000000000000000, 128'h00000000000000000000000000000000,
                                               128'h0000000004000000ffc000000000008f, 128'hfc421ff7000000000421000000000ffc};

  task automatic queue_two_rays(longint start_count, int lag, int amplitude_i, int amplitude_q);
    for (int b = 0; b < beats_per_grant; b++) begin
      logic [515:0] beat;
      beat = {3'b000, 1'b1, 512'd0};
      for (int k = 0; k < samples_per_beat; k++) begin
        int early;
        int late;
        early = 16 * (b - 1) + k - lag;
        late  = early - 2;
        if (early >= 0 && early < 512 && early % 2 == 0) begin
          beat[16*k +: 8] = 8'(amplitude_i * symbol(1'b0, (early / 2) % 128));
        end
        if (late >= 0 && late < 512 && late % 2 == 0) begin
          beat[16*k + 8 +: 8] = 8'(amplitude_q * symbol(1'b0, (late / 2) % 128));
        end
      end
      west_beats[start_count - 1 + b] = beat;
    end
  endtask

  task automatic run_near_ties();
    longint start_count;
    Grant   grant;
    start_count = count_now() + 80;

    grant = make_grant(8'h90, start_count, start_count - 60, MASK_DONE, "near tie, metrics 3 apart");
    grant.exact    = 1'b1;
    grant.report   = {16'(start_count), TIE_REPORT_CLOSE[47:0]};
    grant.has_taps = 1'b1;
    grant.taps     = TIE_TAPS_CLOSE;
    offers.push_back(grant);
    queue_two_rays(start_count, -3, 64, 65);

    start_count += BURST_SPACING;
    grant = make_grant(8'h91, start_count, start_count - 60, MASK_DONE, "exact tie");
    grant.exact    = 1'b1;
    grant.report   = {16'(start_count), TIE_REPORT_EQUAL[47:0]};
    grant.has_taps = 1'b1;
    grant.taps     = TIE_TAPS_EQUAL;
    offers.push_back(grant);
    queue_two_rays(start_count, -3, 66, 66);

    drain("near ties");
  endtask

  // Dropped grants, and a table handed over during traffic
  task automatic run_errors();
    longint start_count;
    Grant   grant;
    int     drops;

    // Late, overlapping and incomplete grants of the model
    run_case("errors", 1'b1);

    // Late: start already past, and start too close
    start_count = count_now() + 60;
    offers.push_back(make_grant(8'd200, count_now() - 5, count_now(), MASK_LATE, "start passed"));
    offers.push_back(make_grant(8'd201, count_now() + 3, count_now(), MASK_LATE, "start 3 ahead"));
    drain("late grants");

    // Starts 40 apart: the second pops after the first pushes its status, so it is late
    start_count = count_now() + 80;
    queue_burst(8'd202, start_count, start_count - 60, -1, "first of a pair");
    offers.push_back(make_grant(8'd203, start_count + 40, start_count - 60, MASK_LATE, "40 after"));
    queue_beats(start_count + 40 + 24, 30, 0, -1);
    offers.push_back(make_grant(8'd204, start_count + 52, start_count - 60, MASK_OVERLAP, "52 after"));
    offers.push_back(make_grant(8'd205, start_count + 63, start_count - 60, MASK_OVERLAP, "63 after"));
    queue_burst(8'd206, start_count + 64, start_count - 60, -1, "64 after");
    drain("starts 40, 52, 63 and 64 apart");

    // Incomplete at the first and last checked beats
    start_count = count_now() + 60;
    queue_burst(8'd207, start_count, start_count - 40, 0, "invalid beat S - 1");
    queue_burst(8'd208, start_count + 64, start_count - 40, BEATS_PER_GRANT - 1, "invalid beat S + 32");
    queue_burst(8'd209, start_count + 128, start_count - 40, 17, "invalid beat S + 16");
    queue_burst(8'd210, start_count + 192, start_count - 40, -1, "after incomplete");
    drain("incomplete bursts");

    // Many drops among bursts: the status path must return every credit
    drops = 0;
    start_count = count_now() + 60;
    for (int i = 0; i < 12; i++) begin
      queue_burst(8'(211 + i), start_count, start_count - 50, -1, "between drops");
      offers.push_back(make_grant(8'(230 + i), start_count + 48, start_count - 50, MASK_LATE | MASK_OVERLAP,
                                  "dropped"));
      offers.push_back(make_grant(8'(240 + i % 8), start_count - 30, start_count - 50, MASK_LATE, "dropped late"));
      drops += 2;
      start_count += 128;
    end
    drain($sformatf("%0d drops among 12 bursts", drops));
    if (mac_grant_ready !== 1'b1) begin
      fail("mac_grant_ready low after the drops");
    end

    // Offer eight grants at once, far ahead, to fill the grant FIFO
    start_count = count_now() + 400;
    for (int i = 0; i < OUTSTANDING_LIMIT + 2; i++) begin
      queue_burst(8'(180 + i), start_count + BURST_SPACING * i, count_now(), -1, "offered at once");
    end
    drain("ten grants offered at once");

    // Hand a table over during traffic, and read the chain back meanwhile
    run_with_update();
  endtask

  // The workload with its table handed over while its first bursts run
  task automatic run_with_update();
    logic [255:0] table_value;
    read_case("workload");
    table_value = case_ring[0];
    ring_handover_table(ring_default);
    ring_shift_in(table_value);
    $display("ring: workload table shifted in, the solver still holds the reset table");
    fork
      run_case_as_is("workload");
      begin
        wait_smp(300);
        $display("ring: handover during traffic at %.1f ns", $realtime);
        ring_handover();
        ring_read_back();
        $display("ring: chain read back and refilled during traffic");
      end
    join
    if (ring_model !== table_value) begin
      fail("ring chain changed by a full turn of read-back");
    end
  endtask

  task automatic ring_handover_table(logic [255:0] table_value);
    if (ring_model !== table_value || !ring_known) begin
      ring_load(table_value);
    end else begin
      ring_handover();
    end
    copy_table = table_value;
  endtask

  // Run a case with whatever table the solver holds
  task automatic run_case_as_is(string name);
    longint base;
    read_case(name);
    $display("case %s: %0d grants", name, case_size);
    base = count_now() + 64;
    queue_case(name, base, 0, 1'b1);
    drain($sformatf("case %s", name));
  endtask

  // Report back-pressure, the outstanding limit, and rst_smp_n with reports held
  int full_cycles;

  always @(negedge clk_mac) begin
    if (outstanding.size() >= OUTSTANDING_LIMIT && mac_grant_ready === 1'b0) begin
      full_cycles++;
    end
  end

  task automatic run_backpressure();
    longint start_count;
    int     before_aborted;
    int     before_reports;
    int     held;

    read_case("post_reset");
    reserve_case_onus();

    // Long stretches of ready low under sustained traffic
    backpressure = 1'b1;
    start_count = count_now() + 80;
    for (int i = 0; i < 40; i++) begin
      Grant grant;
      grant = make_grant(free_onu(), start_count, start_count - 70, MASK_DONE | MASK_LATE, "back-pressure");
      offers.push_back(grant);
      queue_beats(start_count, 30 + random_below(80), random_below(LAGS) - LAGS / 2, -1);
      start_count += BURST_SPACING;
    end
    drain("back-pressure");
    $display("back-pressure: %0d clk_mac cycles at 8 outstanding with mac_grant_ready low", full_cycles);
    if (full_cycles == 0) begin
      fail("back-pressure never filled the outstanding limit");
    end

    // Fill the limit with ready low, then rst_smp_n alone
    backpressure = 1'b0;
    force_ready_low = 1'b1;
    start_count = count_now() + 80;
    for (int i = 0; i < 10; i++) begin
      queue_burst(free_onu(), start_count, start_count - 70, -1, "held reports");
      start_count += BURST_SPACING;
    end
    wait_smp(8 * BURST_SPACING + 60);
    held = outstanding.size();
    before_aborted = status_counts[STATUS_ABORTED];
    before_reports = reports_taken;
    $display("back-pressure: rst_smp_n with %0d grants outstanding and reports held", held);
    withdraw_offers();
    apply_resets(1'b1, 1'b0, 1'b0, reset_length[0], -2.0);
    wait_smp(200);
    force_ready_low = 1'b0;
    drain("reset with reports held");
    $display("back-pressure: %0d reports after the reset, %0d aborted", reports_taken - before_reports,
             status_counts[STATUS_ABORTED] - before_aborted);
    if (reports_taken - before_reports != held || held != OUTSTANDING_LIMIT) begin
      fail($sformatf("%0d reports for %0d outstanding grants", reports_taken - before_reports, held));
    end
    if (status_counts[STATUS_ABORTED] == before_aborted) begin
      fail("no aborted report after rst_smp_n with grants outstanding");
    end
    run_case("post_reset", 1'b1);
  endtask

  // Reset alone in mid-traffic, several times, then exact traffic
  task automatic run_reset_alone(bit smp, bit mac, bit ring, string label);
    read_case("post_reset");
    reserve_case_onus();
    for (int i = 0; i < 4; i++) begin
      reset_in_traffic(smp, mac, ring, label);
    end
    run_case("post_reset", 1'b1);
  endtask

  // rst_mac_n alone, with a popped grant left in clk_smp
  task automatic run_reset_mac();
    longint start_count;
    Grant   grant;
    read_case("post_reset");
    reserve_case_onus();
    for (int i = 0; i < 3; i++) begin
      reset_in_traffic(1'b0, 1'b1, 1'b0, "rst_mac_n alone");
    end
    for (int i = 0; i < 3; i++) begin
      start_count = count_now() + 150 + 20 * i;
      grant = make_grant(free_onu(), start_count, count_now(), MASK_DONE, "popped, then rst_mac_n");
      offers.push_back(grant);
      queue_beats(start_count, 60, 0, -1);
      while (grant.taken_cycle == 0 && !finished) @(negedge clk_mac);
      wait_smp(20 + 40 * i);
      $display("popped grant: rst_mac_n %0d cycles after the grant was taken, %0d before its start",
               smp_cycle() - grant.taken_cycle, grant.start_cycle - smp_cycle());
      apply_resets(1'b0, 1'b1, 1'b0, reset_length[1], -1.0);
      wait_smp(100);
      drain("popped grant and rst_mac_n");
    end
    run_case("post_reset", 1'b1);
  endtask

  // rst_ring_n alone: traffic goes on exactly, and a reset in each cycle of a handover
  task automatic run_reset_ring();
    logic [255:0] table_value;

    // A blend case keeps its table through rst_ring_n
    read_case("loud_soft");
    table_value = case_ring[0];
    ring_handover_table(table_value);
    fork
      run_case_as_is("loud_soft");
      begin
        wait_smp(400);
        $display("ring: rst_ring_n alone during traffic at %.1f ns", $realtime);
        apply_resets(1'b0, 1'b0, 1'b1, reset_length[2], -1.0);
        ring_known = 1'b0;
        repeat (SETTLE_RING_CYCLES) @(negedge clk_ring);
        ring_model = ring_default;
        ring_known = 1'b1;
      end
    join

    // Reset the ring or clk_mac in each clk_mac cycle of a handover
    for (int which = 0; which < 2; which++) begin
      for (int offset = 0; offset < 10; offset++) begin
        ring_handover_reset(which == 0, offset);
      end
    end

    // Exact traffic after the loop, on a table handed over afresh
    read_case("timing_shift");
    ring_handover_table(case_ring[0]);
    run_case_as_is("timing_shift");
  endtask

  task automatic ring_handover_reset(bit ring, int offset);
    logic [255:0] table_value;
    for (int i = 0; i < 16; i++) begin
      table_value[16*i +: 16] = 16'(random64());
    end
    if (ring) begin
      ring_shift_in(table_value);
    end
    fork
      ring_handover();
      begin
        @(negedge clk_ring);
        @(posedge clk_ring);
        #(mac_period * real'(offset) + 0.3);
        if (ring) begin
          ring_known = 1'b0;
        end
        apply_resets(1'b0, !ring, ring, reset_length[ring ? 2 : 1], -2.0);
      end
    join
    if (ring) begin
      repeat (SETTLE_RING_CYCLES) @(negedge clk_ring);
      ring_model = ring_default;
      ring_known = 1'b1;
    end
    repeat (4) @(negedge clk_ring);
    wait_grant_ready();
    queue_traffic(2, BURST_SPACING, 0);
    drain($sformatf("%s %0d clk_mac cycles into a handover", ring ? "rst_ring_n" : "rst_mac_n", offset));
    copy_table = 256'd1;
  endtask

  // All resets together from random states, in random order
  task automatic run_reset_all();
    read_case("post_reset");
    reserve_case_onus();
    for (int i = 0; i < 4; i++) begin
      queue_traffic(6, BURST_SPACING, 15);
      wait_smp(100 + random_below(400));
      $display("all resets: round %0d at %.1f ns with %0d outstanding", i, $realtime, outstanding.size());
      withdraw_offers();
      fork
        apply_resets(1'b1, 1'b0, 1'b0, reset_length[0] + real'(random_below(2000)) / 1000.0, -1.0);
        begin
          #(real'(random_below(3000)) / 1000.0);
          apply_resets(1'b0, 1'b1, 1'b0, reset_length[1] + real'(random_below(2000)) / 1000.0, -1.0);
        end
        begin
          #(real'(random_below(3000)) / 1000.0);
          apply_resets(1'b0, 1'b0, 1'b1, reset_length[2], -1.0);
        end
      join
      ring_known = 1'b1;
      ring_model = ring_default;
      copy_table = ring_default;
      grant_after_release(1'b1);
      drain("all resets");
    end
    run_case("post_reset", 1'b1);
  endtask

  // Each reset alone in every cycle of each crossing transfer
  task automatic run_reset_transfer();
    int latency;
    read_case("post_reset");
    reserve_case_onus();

    // Find this phase's tap latency first
    queue_traffic(1, BURST_SPACING, 0);
    drain("calibration");
    latency = last_tap_latency;
    $display("reset_transfer: tap latency %0d cycles", latency);

    for (int which = 0; which < 2; which++) begin
      // Grant transfer: from the handshake into the framer
      for (int offset = 0; offset < 8; offset++) begin
        transfer_reset(which == 0, "grant", 0, offset);
      end

      // Status transfer of a late grant into clk_mac
      for (int offset = 0; offset < 14; offset++) begin
        transfer_reset(which == 0, "status", 1, offset);
      end

      // Correlation, result, solve and tap transfers, from beat S - 2 to the last tap beat
      for (int offset = -33; offset <= latency + 2; offset++) begin
        transfer_reset(which == 0, "result and tap", 2, offset);
      end
    end
    run_case("post_reset", 1'b1);
  endtask

  int last_tap_latency;

  task automatic transfer_reset(bit smp, string transfer, int anchor, int offset);
    longint start_count;
    Grant   grant;
    start_count = count_now() + 60;
    if (anchor == 1) begin
      grant = make_grant(free_onu(), count_now() + 2, count_now(), MASK_LATE, "late");
      offers.push_back(grant);
    end else begin
      grant = make_grant(free_onu(), start_count, count_now(), MASK_DONE, transfer);
      offers.push_back(grant);
      queue_beats(start_count, 40 + random_below(60), random_below(LAGS) - LAGS / 2, -1);

      // Queue two more grants behind it, so that a reset meets grants waiting in both FIFOs
      queue_burst(free_onu(), start_count + 64, count_now(), -1, "queued");
      queue_burst(free_onu(), start_count + 128, count_now(), -1, "queued");
    end
    while (grant.taken_cycle == 0 && !finished) @(negedge clk_mac);
    if (anchor == 2) begin
      while (smp_cycle() < grant.start_cycle + 31 + offset) begin
        @(negedge clk_smp);
      end
      #(real'(random_below(1000)) / 1000.0 * smp_period);
    end else begin
      repeat (offset) @(posedge clk_mac);
      #(real'(random_below(1000)) / 1000.0 * mac_period);
    end
    withdraw_offers();
    apply_resets(smp, !smp, 1'b0, reset_length[smp ? 0 : 1], -1.0);
    grant_after_release(!smp);
    drain($sformatf("%s %s transfer, offset %0d", smp ? "rst_smp_n" : "rst_mac_n", transfer, offset));
  endtask

  // Test mode: each capture gives its domain exactly two pulses
  // Once the chains are stitched, a shift edge loads them, so no register of
  // the netlist holds a known value after one. The pulses are therefore
  // counted with scan_clk held low, and shifts come only in the last part,
  // where a capture is checked against the other domains' shifted values.
  task automatic scan_pulses(int pulses);
    for (int i = 0; i < pulses; i++) begin
      #(scan_period / 2.0);
      scan_clk = 1'b1;
      #(scan_period / 2.0);
      scan_clk = 1'b0;
    end
  endtask

  // Capture by the tester rules, scan_en low for at least 10 ns
  // The select changes only while scan_en is high and both pulse counters
  // are idle, so every capture is a test of its own.
  task automatic tester_capture(bit select_mac);
    test_occ_select = select_mac;
    #(1.0 + real'(random_below(4000)) / 1000.0);
    scan_en = 1'b0;
    #(10.0 + real'(random_below(6000)) / 1000.0);
    scan_en = 1'b1;
    #(5.0 + real'(random_below(2000)) / 1000.0);
  endtask

  // Registers that no capture may move
  function automatic logic [644:0] held_outputs(bit select_mac);
    if (select_mac) begin
      return {ring_out, east_valid, east_start, east_tap_valid, east_tap_last, east_tap_data, east_data};
    end
    return {ring_out, 628'd0, mac_time};
  endfunction

  // mac_time shows the count through a Gray register in clk_smp and three
  // clk_mac stages. After captures of clk_mac flush those stages, round r of
  // one clk_smp capture and one clk_mac capture must leave mac_time still in
  // the first and at the flushed value plus 2r after the second. One pulse
  // more or less in either controller moves a later value off that count.
  task automatic capture_pulses();
    logic [15:0]  flushed;
    logic [15:0]  before_capture;
    logic [15:0]  expected;
    logic [644:0] held_before;
    bit           select_mac;

    // Enter test mode with scan_clk held low
    checks_off      = 1'b1;
    scan_free       = 1'b0;
    #(scan_period);
    scan_clk        = 1'b0;
    test_occ_select = 1'b1;
    #(scan_period);
    scan_en         = 1'b1;
    test_mode       = 1'b1;
    #(5.0);

    // Flush the clk_mac stages
    for (int capture = 0; capture < 3; capture++) begin
      tester_capture(1'b1);
    end
    flushed = mac_time;

    // Alternate the two controllers
    for (int round = 0; round < 6; round++) begin
      before_capture = mac_time;
      tester_capture(1'b0);
      if (mac_time !== before_capture) begin
        fail($sformatf("capture of clk_smp in round %0d: mac_time moved from %04h to %04h, expected no move", round,
                       before_capture, mac_time));
      end
      tester_capture(1'b1);
      expected = flushed + 16'(2 * round);
      if (mac_time !== expected) begin
        fail($sformatf("capture of clk_mac in round %0d: mac_time %04h, expected %04h from %04h after the flush",
                       round, mac_time, expected, flushed));
      end
    end
    $display("capture: six rounds of clk_smp and clk_mac, two pulses each seen through mac_time from %04h", flushed);

    // Shift before each capture
    for (int capture = 0; capture < 6; capture++) begin
      select_mac = capture % 2 == 1;
      scan_pulses(6);
      held_before = held_outputs(select_mac);
      tester_capture(select_mac);
      if (held_outputs(select_mac) !== held_before) begin
        fail($sformatf("capture of %s after a shift moved %s", select_mac ? "clk_mac" : "clk_smp",
                       select_mac ? "a clk_smp or clk_ring output" : "mac_time or ring_out"));
      end
    end
    $display("capture: six captures after shifts left the other domains' outputs still");

    // Leave test mode
    scan_en   = 1'b0;
    #(scan_period);
    test_mode = 1'b0;
    scan_free = 1'b1;
  endtask

  task automatic run_capture_pulses();
    capture_pulses();
    reset_all(mac_reset_minimum_ns);
    tap_beat       = 0;
    report_waiting = 1'b0;
    checks_off     = 1'b0;
    capture_solve();
    reset_all(mac_reset_minimum_ns);
    clear_scoreboard();
    tap_beat       = 0;
    report_waiting = 1'b0;
    checks_off     = 1'b0;
  endtask

  // Forget every grant and tap set after a run in test mode
  task automatic clear_scoreboard();
    offers.delete();
    offered   = null;
    withdrawn = null;
    outstanding.delete();
    done_waiting.delete();
    taps_seen.delete();
    start_due.delete();
    start_allowed.delete();
    starts_seen.delete();
  endtask

  // One capture of the selected domain, with no shift edge around it
  task automatic capture_once();
    scan_en = 1'b0;
    #(12.0 + real'(random_below(3000)) / 1000.0);
    scan_en = 1'b1;
    #(5.0);
  endtask

  // Finish a solve and send its tap set by capture pulses alone
  // A burst is framed in func mode, and the block enters test mode while its
  // solve runs. Captures of clk_mac finish the solve and queue the report,
  // then captures of clk_smp carry the tap set across and out east, so both
  // must equal the model's exactly as in func mode.
  task automatic capture_solve();
    Grant         grant;
    longint       base;
    logic [511:0] taps;
    logic [127:0] last_data;
    bit           last_valid;
    int           beats;

    read_case("post_reset");
    case_size = 1;
    base = count_now() + 64;
    queue_case("post_reset", base, 0, 1'b1);
    grant = offers[0];
    while (grant.taken_cycle == 0 && !finished) @(negedge clk_mac);
    while (smp_cycle() < grant.start_cycle + 51 && !finished) @(negedge clk_smp);

    // Stop both fast clocks in the middle of the solve
    checks_off      = 1'b1;
    force_ready_low = 1'b1;
    scan_free       = 1'b0;
    #(scan_period);
    scan_clk        = 1'b0;
    test_occ_select = 1'b1;
    test_mode       = 1'b1;
    #(5.0);
    scan_en         = 1'b1;
    #(5.0);
    $display("capture solve: test mode entered %0d cycles after beat S + 31 of ONU %0d", smp_cycle() - grant.start_cycle
             - 31, grant.onu);

    // Finish the solve in clk_mac
    for (int capture = 0; capture < 30; capture++) begin
      capture_once();
    end
    if (mac_report_valid !== 1'b1) begin
      fail("capture solve: no report after 60 clk_mac capture pulses");
    end else if (mac_report_data !== grant.report) begin
      fail($sformatf("capture solve: report %016h, model %016h", mac_report_data, grant.report));
    end else begin
      exact_reports++;
    end

    // Send the tap set in clk_smp
    // Each beat is told from the last by its content, because both pulses of
    // a capture may fall between two samples of the port.
    test_occ_select = 1'b0;
    #(5.0);
    beats      = 0;
    last_valid = 1'b0;
    last_data  = 128'd0;
    taps       = 512'd0;
    fork
      begin
        for (int capture = 0; capture < 10; capture++) begin
          capture_once();
        end
      end
      begin
        for (int cycle = 0; cycle < 10 * 24; cycle++) begin
          @(negedge clk_smp);
          if (east_tap_valid === 1'b1 && (!last_valid || east_tap_data !== last_data)) begin
            if (beats < 4) begin
              taps[128*beats +: 128] = east_tap_data;
            end
            if (east_tap_last !== (beats == 3)) begin
              fail($sformatf("capture solve: east_tap_last %b on beat %0d", east_tap_last, beats));
            end
            beats++;
          end
          last_valid = east_tap_valid === 1'b1;
          last_data  = east_tap_data;
        end
      end
    join
    if (beats != 4) begin
      fail($sformatf("capture solve: %0d tap beats after 20 clk_smp capture pulses", beats));
    end else if (taps !== grant.taps) begin
      fail($sformatf("capture solve: tap set differs from the model:\n  seen  %0128h\n  model %0128h", taps,
                     grant.taps));
    end else begin
      exact_tap_sets++;
      $display("capture solve: report and tap set equal the model's");
    end

    // Leave test mode
    scan_en = 1'b0;
    #(scan_period);
    test_mode       = 1'b0;
    scan_free       = 1'b1;
    force_ready_low = 1'b0;
  endtask

  // Release rst_mac_n at several phases of clk_mac
  // The release takes four clk_mac edges wherever the pin rises inside the
  // period, so mac_grant_ready must rise the same number of edges after the
  // pin in every case; an edge gained or lost shows a synchronizer stage on
  // the wrong clock edge.
  task automatic release_timing();
    int  first_delay;
    real fractions [4];
    fractions = '{0.2, 0.45, 0.7, 0.9};
    first_delay = -1;
    foreach (fractions[i]) begin
      longint rise_edges;
      int     delay;
      withdraw_offers();
      drive_reset(1, 1'b0);
      #(reset_length[1]);
      @(posedge clk_mac);
      #(mac_period * fractions[i]);
      drive_reset(1, 1'b1);
      rise_edges = mac_edges;
      @(negedge clk_mac);
      while (mac_grant_ready !== 1'b1 && mac_edges < rise_edges + 400) begin
        @(negedge clk_mac);
      end
      delay = int'(mac_edges - rise_edges);
      $display("release timing: mac_grant_ready rises %0d clk_mac edges after rst_mac_n rises at %.2f of the period",
               delay, fractions[i]);
      if (delay < 4 + SWEEP_CYCLES) begin
        fail($sformatf("mac_grant_ready rose %0d clk_mac edges after rst_mac_n, before the release and the sweep", delay));
      end
      if (first_delay < 0) begin
        first_delay = delay;
      end else if (delay != first_delay) begin
        fail($sformatf("mac_grant_ready rose %0d clk_mac edges after rst_mac_n at %.2f of the period, %0d at %.2f",
                       delay, fractions[i], first_delay, fractions[0]));
      end
    end
    copy_table = ring_default;
  endtask

  // Resets asserted within picoseconds of a clock edge
  task automatic run_reset_edge();
    read_case("post_reset");
    reserve_case_onus();
    for (int i = 0; i < 12; i++) begin
      bit  smp;
      real offset;
      smp    = i % 2 == 0;
      offset = real'(i / 2 - 3) / 1000.0;
      queue_traffic(3, BURST_SPACING, 0);
      wait_smp(60 + random_below(200));
      withdraw_offers();
      if (smp) begin
        apply_resets(1'b1, 1'b0, 1'b0, reset_length[0], offset);
      end else begin
        @(posedge clk_mac);
        #(mac_period + offset);
        apply_resets(1'b0, 1'b1, 1'b0, reset_length[1], -2.0);
      end
      grant_after_release(!smp);
      drain($sformatf("%s %.0f ps from an edge", smp ? "rst_smp_n" : "rst_mac_n", offset * 1000.0));
    end
    release_timing();
    run_capture_pulses();
    run_case("post_reset", 1'b1);
  endtask

  // An access in the first cycle after each reset ends
  task automatic run_after_reset();
    read_case("post_reset");
    reserve_case_onus();
    for (int which = 0; which < 4; which++) begin
      queue_traffic(3, BURST_SPACING, 0);
      wait_smp(100 + random_below(100));
      withdraw_offers();
      first_cycle_access = 1'b1;
      case (which)
        0: apply_resets(1'b1, 1'b0, 1'b0, reset_length[0], -1.0);
        1: apply_resets(1'b0, 1'b1, 1'b0, reset_length[1], -1.0);
        2: apply_resets(1'b1, 1'b1, 1'b0, reset_length[1], -1.0);
        default: apply_resets(1'b0, 1'b0, 1'b1, reset_length[2], -1.0);
      endcase
      if (which == 3) begin
        ring_first_shift();
      end else begin
        grant_after_release(which != 0);
      end
      drain($sformatf("first cycle after %s", which == 0 ? "rst_smp_n" : which == 1 ? "rst_mac_n" :
                                              which == 2 ? "both fast resets" : "rst_ring_n"));
      first_cycle_access = 1'b0;
    end
    run_case("post_reset", 1'b1);
  endtask

  // Shift from the first clk_ring cycle after rst_ring_n ends
  // Shifts in the release edges are not taken, and ring_out shows that the
  // chain moved exactly as the bench's copy of it.
  task automatic ring_first_shift();
    logic [255:0] table_value;
    for (int i = 0; i < 16; i++) begin
      table_value[16*i +: 16] = 16'(random64());
    end
    ring_known = 1'b0;
    @(negedge clk_ring);
    ring_model = ring_default;
    ring_known = 1'b1;
    ring_shift_in(table_value);
    ring_read_back();
    ring_shift_in(ring_default);
    ring_handover();
    copy_table = ring_default;
  endtask

  // rst_smp_n around the last cycle of a solve
  // The pin falls at swept times after beat S + 31 of a second burst of one
  // ONU, so that the crossing reset meets the solve's end in some step. The
  // third burst of the ONU reads the record back, and its tap set shows
  // whether the second burst wrote it. Every step starts from swept history
  // and the same first burst, and the second burst keeps one clk_mac phase.
  localparam logic [7:0] SWEEP_ONU   = 8'h5c;
  localparam real        SWEEP_STEP  = 0.25;
  localparam real        SWEEP_WIDTH = 16.0;

  logic [515:0] sweep_beats [3][BEATS_PER_GRANT];

  task automatic place_sweep_beats(int burst, longint start_count);
    for (int b = 0; b < beats_per_grant; b++) begin
      west_beats[start_count - 1 + b] = sweep_beats[burst][b];
    end
  endtask

  task automatic solve_end_step(bit second, bit with_reset, real offset_ns, output Grant first, output Grant middle,
                                output Grant last, output int tap_sets);
    longint start_count;
    int     ends_before;

    // Clear every record
    apply_resets(1'b0, 1'b1, 1'b0, reset_length[1], -2.0);
    wait_grant_ready();
    ends_before = tap_ends[SWEEP_ONU];

    // First burst, and the second on a fixed clk_mac phase
    // Five clk_smp cycles take exactly four clk_mac cycles, so cycle S + 31
    // meets clk_mac at the same phase in every step.
    start_count = count_now() + 60;
    first = make_grant(SWEEP_ONU, start_count, count_now(), MASK_DONE, "first burst");
    offers.push_back(first);
    place_sweep_beats(0, start_count);
    middle = null;
    if (second) begin
      start_count += BURST_SPACING;
      while (cycle_of_count(start_count + 31) % 5 != 0) begin
        start_count++;
      end
      middle = make_grant(SWEEP_ONU, start_count, count_now(), MASK_DONE, "second burst");
      offers.push_back(middle);
      place_sweep_beats(1, start_count);
    end

    // Drop rst_smp_n at the offset from the edge that begins cycle S + 31
    if (with_reset) begin
      while (smp_cycle() < middle.start_cycle + 31 && !finished) begin
        @(negedge clk_smp);
      end
      @(posedge clk_smp);
      #(offset_ns);
      apply_resets(1'b1, 1'b0, 1'b0, reset_length[0], -2.0);
      start_count = count_now() + 120;
    end else begin
      start_count += BURST_SPACING;
    end

    // Read the record back
    last = make_grant(SWEEP_ONU, start_count, count_now(), MASK_DONE, "third burst");
    offers.push_back(last);
    place_sweep_beats(2, start_count);
    drain(with_reset ? $sformatf("rst_smp_n %.2f ns after S + 31", offset_ns) : "no reset");
    tap_sets = tap_ends[SWEEP_ONU] - ends_before;
  endtask

  task automatic run_solve_end_reset();
    Grant         first;
    Grant         middle;
    Grant         last;
    Grant         reference_first;
    logic [511:0] old_taps;
    logic [63:0]  old_report;
    logic [511:0] new_taps;
    logic [63:0]  new_report;
    logic [511:0] done_taps;
    logic [63:0]  done_report;
    real          centre;
    int           steps;
    int           tap_sets;
    int           done_steps;
    int           aborted_steps;

    // Same beats for every step
    $display("solve_end_reset: three bursts of ONU %0d per step, every record cleared by rst_mac_n first", SWEEP_ONU);
    for (int b = 0; b < beats_per_grant; b++) begin
      sweep_beats[0][b] = preamble_beat(b, 50, -2, -1);
      sweep_beats[1][b] = preamble_beat(b, 90, 1, -1);
      sweep_beats[2][b] = preamble_beat(b, 40, 0, -1);
    end

    // Third burst after the first alone, so the record as it was
    solve_end_step(1'b0, 1'b0, 0.0, first, middle, last, tap_sets);
    reference_first = first;
    old_taps   = last.seen_taps;
    old_report = last.seen_report;
    if (!first.paired || !last.paired || last.seen_report[27] !== 1'b1) begin
      fail("solve_end_reset: no tap set, or no valid record, after the first burst alone");
    end

    // Third burst after both, so the blended record
    solve_end_step(1'b1, 1'b0, 0.0, first, middle, last, tap_sets);
    new_taps    = last.seen_taps;
    new_report  = last.seen_report;
    done_taps   = middle.seen_taps;
    done_report = middle.seen_report;
    if (!last.paired || !middle.paired || !middle.reported || middle.seen_report[10:8] !== 3'(STATUS_DONE)) begin
      fail("solve_end_reset: the second burst is not done without a reset");
    end
    if (first.seen_taps !== reference_first.seen_taps) begin
      fail("solve_end_reset: the first burst gives different tap sets from the same history");
    end
    if (new_taps === old_taps) begin
      fail("solve_end_reset: the third tap set does not tell the blended record from the first");
    end
    $display("solve_end_reset: third tap set taken from the first record and from the blended record");

    // Centre the sweep where link_reset meets the solve's end
    // The result event comes about 8 ns after cycle S + 31 begins, the solve
    // ends LAGS + 26 clk_mac cycles later, and link_reset rises about 5 ns
    // after the pin.
    centre = 8.0 + 1.25 * real'(LAGS + 26) - 5.0;
    steps  = int'(SWEEP_WIDTH / SWEEP_STEP);
    done_steps    = 0;
    aborted_steps = 0;
    for (int step = 0; step <= steps && !finished; step++) begin
      real   offset;
      int    status;
      string source;
      offset = centre - SWEEP_WIDTH / 2.0 + SWEEP_STEP * real'(step);
      solve_end_step(1'b1, 1'b1, offset, first, middle, last, tap_sets);
      status = middle.reported ? int'(middle.seen_report[10:8]) : -1;
      source = "neither record";
      if (last.seen_taps === new_taps) begin
        source = "the blended record";
      end else if (last.seen_taps === old_taps) begin
        source = "the first record";
      end
      $display("solve_end_reset: rst_smp_n %.2f ns after S + 31: status %0d, third tap set from %s, %0d tap sets of the ONU",
               offset, status, source, tap_sets);
      if (first.seen_taps !== reference_first.seen_taps) begin
        fail($sformatf("solve_end_reset %.2f ns: the first burst's tap set differs from the reference", offset));
      end
      if (!last.paired) begin
        fail($sformatf("solve_end_reset %.2f ns: no tap set for the third burst", offset));
      end
      if (status == STATUS_DONE) begin
        done_steps++;
        if (middle.seen_report[47:0] !== done_report[47:0]) begin
          fail($sformatf("solve_end_reset %.2f ns: done report %016h, without the reset %016h", offset,
                         middle.seen_report, done_report));
        end
        if (middle.paired && middle.seen_taps !== done_taps) begin
          fail($sformatf("solve_end_reset %.2f ns: the second burst's tap set differs from the one without the reset",
                         offset));
        end
        if (last.seen_taps !== new_taps || last.seen_report[47:0] !== new_report[47:0]) begin
          fail($sformatf("solve_end_reset %.2f ns: the second burst is done, but the third does not read its record",
                         offset));
        end
        if (tap_sets < 2 || tap_sets > 3) begin
          fail($sformatf("solve_end_reset %.2f ns: %0d tap sets for three bursts", offset, tap_sets));
        end
      end else if (status == STATUS_ABORTED) begin
        aborted_steps++;
        if (last.seen_taps !== old_taps || last.seen_report[47:0] !== old_report[47:0]) begin
          fail($sformatf("solve_end_reset %.2f ns: the second burst is aborted, but its record was written", offset));
        end
        if (tap_sets != 2) begin
          fail($sformatf("solve_end_reset %.2f ns: %0d tap sets, so one left for the aborted burst", offset, tap_sets));
        end
      end else begin
        fail($sformatf("solve_end_reset %.2f ns: second burst status %0d, expected done or aborted", offset, status));
      end
      if (last.seen_report[27] !== 1'b1) begin
        fail($sformatf("solve_end_reset %.2f ns: the third report shows no valid record", offset));
      end
    end
    $display("solve_end_reset: %0d steps, %0d done with the record written, %0d aborted with the record as it was",
             steps + 1, done_steps, aborted_steps);
    if (done_steps == 0 || aborted_steps == 0) begin
      fail("solve_end_reset: the sweep does not reach both outcomes");
    end
  endtask

  // A grant that waits at the port past its start
  // The port is held shut by eight outstanding grants with their reports
  // held, while a ninth grant waits until its start lies more than 2^15
  // cycles behind the count. It must be reported late, and the grants behind
  // it framed as usual. A start 2^15 + 1 ahead of the count at the offer is
  // legal, because the pop comes at least two cycles after the offer.
  localparam int       WAIT_PAST_START = 34771;
  localparam bit [7:0] WAIT_ONU        = 8'd30;

  task automatic run_grant_wait();
    longint start_count;
    longint offer_count;
    longint behind;
    Grant   far;
    Grant   waiting;
    Grant   probe;
    Grant   later [3];
    int     errors_before;
    int     tap_sets_before;

    // Clear every record
    // The run's earlier traffic may have left a record of WAIT_ONU, and the
    // later burst of that ONU must show that the held grant wrote none.
    $display("grant_wait: rst_mac_n to clear every record");
    apply_resets(1'b0, 1'b1, 1'b0, reset_length[1], -2.0);
    wait_grant_ready();
    tap_sets_before = tap_ends[WAIT_ONU];

    // Far start
    offer_count = count_now() + 10;
    far = make_grant(8'd20, offer_count + 32769, offer_count, MASK_DONE, "far start");
    offers.push_back(far);
    queue_beats(offer_count + 32769, 60, 0, -1);
    while (far.taken_cycle == 0 && !finished) begin
      @(negedge clk_mac);
    end
    $display("grant_wait: far start taken %0d cycles ahead of the count", far.start_cycle - far.taken_cycle);
    drain("far start");
    if (!far.reported || far.seen_report[10:8] !== 3'(STATUS_DONE) || !far.paired) begin
      fail("grant_wait: the far start is not framed and done with a tap set");
    end

    // Fill the outstanding limit with reports held
    force_ready_low = 1'b1;
    start_count = count_now() + 80;
    for (int i = 0; i < OUTSTANDING_LIMIT; i++) begin
      queue_burst(8'(21 + i), start_count, count_now(), -1, "report held");
      start_count += BURST_SPACING;
    end
    while (smp_cycle() < cycle_of_count(start_count + 40) && !finished) begin
      @(negedge clk_smp);
    end
    if (outstanding.size() != OUTSTANDING_LIMIT || mac_grant_ready !== 1'b0) begin
      fail($sformatf("grant_wait: %0d grants outstanding, mac_grant_ready %b", outstanding.size(), mac_grant_ready));
    end

    // Offer a ninth grant 300 cycles ahead of mac_time and hold it past its start
    @(negedge clk_mac);
    behind      = (count_now() - longint'(mac_time)) & 64'hFFFF;
    start_count = count_now() - behind + 300;
    waiting = make_grant(WAIT_ONU, start_count, count_now(), MASK_LATE, "held past its start");
    offers.push_back(waiting);
    queue_beats(start_count, 60, 0, -1);
    while (count_now() < start_count + WAIT_PAST_START && !finished) begin
      @(negedge clk_smp);
    end
    if (waiting.taken_cycle != 0) begin
      fail("grant_wait: the ninth grant was taken with eight outstanding");
    end
    $display("grant_wait: ninth grant offered at mac_time + 300, held until %0d cycles after its start",
             count_now() - start_count);
    force_ready_low = 1'b0;

    // Grants behind it, then its ONU once more
    start_count = count_now() + 150;
    for (int i = 0; i < 3; i++) begin
      later[i] = make_grant(8'(31 + i), start_count, count_now(), MASK_DONE, "behind the held grant");
      offers.push_back(later[i]);
      queue_beats(start_count, 40 + 20 * i, i - 1, -1);
      start_count += BURST_SPACING;
    end
    probe = make_grant(WAIT_ONU, start_count, count_now(), MASK_DONE, "held grant's ONU");
    offers.push_back(probe);
    queue_beats(start_count, 70, 0, -1);
    drain("grant held past its start");

    // Judge the held grant and the grants behind it
    errors_before = error_count;
    if (!waiting.reported || waiting.seen_report[10:8] !== 3'(STATUS_LATE)) begin
      fail($sformatf("grant_wait: held grant reported %016h, expected status %0d", waiting.seen_report, STATUS_LATE));
    end
    // No start where the held grant was due, nor one wrap of the count later
    if (east_start_at.exists(waiting.start_cycle + STREAM_DELAY)
        || east_start_at.exists(waiting.start_cycle + 65536 + STREAM_DELAY)) begin
      fail("grant_wait: east_start for the held grant");
    end
    if (tap_ends[WAIT_ONU] - tap_sets_before != 1 || !probe.paired) begin
      fail($sformatf("grant_wait: %0d tap sets of ONU %0d, expected the later burst's alone",
                     tap_ends[WAIT_ONU] - tap_sets_before, WAIT_ONU));
    end
    if (!probe.reported || probe.seen_report[10:8] !== 3'(STATUS_DONE) || probe.seen_report[27] !== 1'b0) begin
      fail($sformatf("grant_wait: later burst of ONU %0d reported %016h, expected done with no valid record", WAIT_ONU,
                     probe.seen_report));
    end
    foreach (later[i]) begin
      if (!later[i].reported || later[i].seen_report[10:8] !== 3'(STATUS_DONE) || !later[i].paired) begin
        fail($sformatf("grant_wait: grant %0d behind the held grant reported %016h", i, later[i].seen_report));
      end
    end
    if (error_count == errors_before) begin
      $display("grant_wait: held grant late with no start or tap set, the three behind it done, ONU %0d has no record",
               WAIT_ONU);
    end

    // Starts far behind mac_time
    hold_start_behind(BEHIND_ONU, BEHIND_START, WAIT_PAST_START, 8'd40);
    hold_start_behind(EDGE_ONU, WINDOW_EDGE, 32768 + 64, 8'd50);
  endtask

  // A grant that waits with its start far behind mac_time
  // Each grant is taken more than 2^15 cycles after its start, where the
  // framer alone would read it as a far start, so only the port's mark makes
  // it late. The second start lies on the last count of the mark window.
  // Neither ONU has had a burst since the records were cleared.
  localparam int       BEHIND_START = 19995;
  localparam int       WINDOW_EDGE  = 32752;
  localparam bit [7:0] BEHIND_ONU   = 8'd9;
  localparam bit [7:0] EDGE_ONU     = 8'd10;

  task automatic hold_start_behind(bit [7:0] onu, int distance, int held_past, bit [7:0] first_onu);
    longint             start_count;
    longint             limit;
    logic signed [15:0] lead;
    int                 errors_before;
    int                 tap_sets_before;
    Grant               held;
    Grant               probe;

    tap_sets_before = tap_ends[onu];

    // Fill the outstanding limit with late grants, reports held
    force_ready_low = 1'b1;
    start_count = count_now() - 300;
    for (int i = 0; i < OUTSTANDING_LIMIT; i++) begin
      offers.push_back(make_grant(first_onu + 8'(i), start_count + i, count_now(), MASK_LATE, "late, report held"));
    end
    limit = smp_cycle() + 1000;
    while ((offers.size() > 0 || offered != null) && smp_cycle() < limit && !finished) begin
      @(negedge clk_smp);
    end
    wait_smp(40);
    if (outstanding.size() != OUTSTANDING_LIMIT || mac_grant_ready !== 1'b0) begin
      fail($sformatf("grant_wait: %0d grants outstanding, mac_grant_ready %b", outstanding.size(), mac_grant_ready));
    end

    // Offer a ninth grant with its start the distance behind mac_time
    // The start is taken from mac_time just after a clk_mac edge and goes on
    // the port at the falling edge that follows, so the port's first compare
    // sees that same mac_time.
    @(posedge clk_mac);
    #(0.1);
    start_count = count_now() - ((count_now() - longint'(mac_time)) & 64'hFFFF) - distance;
    held = make_grant(onu, start_count, count_now(), MASK_LATE, "held far behind mac_time");
    offers.push_back(held);

    // Place a preamble one wrap of the count later
    // A grant framed as a far start would then be done, with a tap set and a
    // record write that the later burst of the ONU would show.
    queue_beats(start_count + 65536, 60, 0, -1);

    // Read the lead at the first compare
    @(negedge clk_mac);
    #(mac_period / 2.0 - 0.01);
    lead = mac_grant_start - mac_time;
    if (mac_grant_valid !== 1'b1 || mac_grant_start !== held.start || int'(lead) != -distance) begin
      fail($sformatf("grant_wait: ninth grant valid %b start %04h, %0d behind mac_time at its first compare, not %0d",
                     mac_grant_valid, mac_grant_start, -int'(lead), distance));
    end
    $display("grant_wait: eight late grants outstanding, ninth grant offered for ONU %0d with its start %0d behind mac_time",
             onu, -int'(lead));

    // Hold it past its start
    while (count_now() < start_count + held_past && !finished) begin
      @(negedge clk_smp);
    end
    if (held.taken_cycle != 0) begin
      fail("grant_wait: the ninth grant was taken with eight outstanding");
    end
    force_ready_low = 1'b0;

    // Later burst of the same ONU
    start_count = count_now() + 150;
    probe = make_grant(onu, start_count, count_now(), MASK_DONE, "held grant's ONU");
    offers.push_back(probe);
    queue_beats(start_count, 70, 0, -1);
    drain($sformatf("start %0d behind mac_time", distance));
    $display("grant_wait: ninth grant taken %0d cycles after its start", held.taken_cycle - held.start_cycle);

    // Judge the held grant and the later burst
    errors_before = error_count;
    if (!held.reported || held.seen_report[10:8] !== 3'(STATUS_LATE)) begin
      fail($sformatf("grant_wait: grant held with its start %0d behind mac_time reported %016h, expected status %0d",
                     distance, held.seen_report, STATUS_LATE));
    end
    if (east_start_at.exists(held.start_cycle + STREAM_DELAY)
        || east_start_at.exists(held.start_cycle + 65536 + STREAM_DELAY)) begin
      fail($sformatf("grant_wait: east_start for the grant held with its start %0d behind mac_time", distance));
    end
    if (tap_ends[onu] - tap_sets_before != 1 || !probe.paired) begin
      fail($sformatf("grant_wait: %0d tap sets of ONU %0d, expected the later burst's alone",
                     tap_ends[onu] - tap_sets_before, onu));
    end
    if (!probe.reported || probe.seen_report[10:8] !== 3'(STATUS_DONE) || probe.seen_report[27] !== 1'b0) begin
      fail($sformatf("grant_wait: later burst of ONU %0d reported %016h, expected done with no valid record", onu,
                     probe.seen_report));
    end
    if (error_count == errors_before) begin
      $display("grant_wait: start %0d behind mac_time late with no start or tap set, ONU %0d has no record", distance,
               onu);
    end
  endtask

endmodule
