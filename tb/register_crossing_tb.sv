// ============================================================================
// register_crossing_tb.sv: crossing handshake under asynchronous clocks and resets
// ============================================================================

`timescale 1ns/1ps

// ============================================================================
// Crossing behind the top's reset path
// ============================================================================

module register_crossing_harness #(
  parameter int                      CONFIG_WIDTH = 21,
  parameter logic [CONFIG_WIDTH-1:0] CONFIG_RESET = '0,
  parameter int                      STATUS_WIDTH = 65
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    ring_clk,
  input  logic                    ring_rst_n,
  input  logic [CONFIG_WIDTH-1:0] config_in,
  output logic                    config_load,
  output logic [STATUS_WIDTH-1:0] status_out,
  output logic [CONFIG_WIDTH-1:0] config_out,
  output logic                    config_update,
  input  logic [STATUS_WIDTH-1:0] status_in,
  output logic                    reset_n,
  output logic                    ring_reset_n
);

  logic main_reset_n;
  logic ring_reset_sync_n;

  reset_sync u_main_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (1'b0),
    .reset_out_n (main_reset_n)
  );

  reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .reset_in_n  (ring_rst_n),
    .test_mode   (1'b0),
    .reset_out_n (ring_reset_sync_n)
  );

  // Registered copies
  always_ff @(posedge clk) begin
    reset_n <= main_reset_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_reset_n <= ring_reset_sync_n;
  end

  register_crossing #(
    .CONFIG_WIDTH (CONFIG_WIDTH),
    .CONFIG_RESET (CONFIG_RESET),
    .STATUS_WIDTH (STATUS_WIDTH)
  ) u_crossing (
    .scan_en       (1'b0),
    .ring_clk      (ring_clk),
    .ring_reset_n  (ring_reset_n),
    .config_in     (config_in),
    .config_load   (config_load),
    .status_out    (status_out),
    .clk           (clk),
    .reset_n       (reset_n),
    .config_out    (config_out),
    .config_update (config_update),
    .status_in     (status_in)
  );

endmodule

// ============================================================================
// Testbench
// ============================================================================

module register_crossing_tb;

  // ==========================================================================
  // Limits
  // ==========================================================================

  localparam int                CONFIG_WIDTH    = 21;
  localparam logic [20:0]       CONFIG_RESET    = {1'b0, 3'b000, 16'd4096, 1'b1};
  localparam int                STATUS_WIDTH    = 65;
  localparam int                COUNT_WIDTH     = 32;
  localparam int                MAIN_RESET_MIN  = 16;
  localparam int                RING_RESET_MIN  = 8;
  localparam int                RESET_ORDER_MIN = 8;
  localparam int                SNAPSHOT_AGE    = 24;
  localparam int                CONFIG_DELAY    = 16;
  localparam int                REPORT_LIMIT    = 8;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  int  test_case;
  real clk_period;
  real ring_period;
  int  trials;
  int  seed;
  bit  bad_order;

  task automatic read_settings();
    if (!$value$plusargs("case=%d", test_case)) test_case = 1;
    if (!$value$plusargs("clk_ps=%f", clk_period)) clk_period = 855.6;
    if (!$value$plusargs("ring_ns=%f", ring_period)) ring_period = 10.0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    bad_order = $test$plusargs("bad_order");
    clk_period = clk_period / 1000.0;
    if (!$value$plusargs("trials=%d", trials)) begin
      case (test_case)
        1:       trials = 1000;
        2:       trials = 30;
        3:       trials = 300;
        default: trials = 6;
      endcase
    end
  endtask

  // ==========================================================================
  // Unit under test
  // ==========================================================================

  logic                    clk = 1'b0;
  logic                    rst_n = 1'b1;
  logic                    ring_clk = 1'b0;
  logic                    ring_rst_n = 1'b1;
  logic [CONFIG_WIDTH-1:0] config_in;
  logic                    config_load;
  logic [STATUS_WIDTH-1:0] status_out;
  logic [CONFIG_WIDTH-1:0] config_out;
  logic                    config_update;
  logic [STATUS_WIDTH-1:0] status_in;
  logic                    reset_n;
  logic                    ring_reset_n;

  register_crossing_harness #(
    .CONFIG_WIDTH (CONFIG_WIDTH),
    .CONFIG_RESET (CONFIG_RESET),
    .STATUS_WIDTH (STATUS_WIDTH)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .config_in     (config_in),
    .config_load   (config_load),
    .status_out    (status_out),
    .config_out    (config_out),
    .config_update (config_update),
    .status_in     (status_in),
    .reset_n       (reset_n),
    .ring_reset_n  (ring_reset_n)
  );

  // ==========================================================================
  // Failures
  // ==========================================================================

  int failures = 0;
  int reported [string];

  function automatic void fail(string kind, string message);
    failures++;
    if (!reported.exists(kind)) begin
      reported[kind] = 0;
    end
    reported[kind]++;
    if (reported[kind] <= REPORT_LIMIT) begin
      $display("FAIL %s at %0.3f ns: %s", kind, $realtime, message);
    end
  endfunction

  function automatic real random_real(real low, real high);
    return low + (high - low) * ($urandom / 4294967296.0);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Edges are placed on the ideal grid and rounded to 1 ps, so the mean
  // period is exact (855.6 ps alternates 855 and 856 ps).
  bit  clocks_ready = 0;
  real clk_phase;
  real ring_phase;

  initial begin : main_clock
    real edge_time;
    wait (clocks_ready);
    edge_time = clk_phase;
    forever begin
      #(edge_time - $realtime) clk = 1'b1;
      #(edge_time + clk_period / 2.0 - $realtime) clk = 1'b0;
      edge_time += clk_period;
    end
  end

  initial begin : ring_clock
    real edge_time;
    wait (clocks_ready);
    edge_time = ring_phase;
    forever begin
      #(edge_time - $realtime) ring_clk = 1'b1;
      #(edge_time + ring_period / 2.0 - $realtime) ring_clk = 1'b0;
      edge_time += ring_period;
    end
  end

  // ==========================================================================
  // Ring register bank
  // ==========================================================================

  // config_in is a ring register reset by the crossing's own ring reset copy,
  // as in the spine. Every value it takes from its first reset on is written.
  bit                      written [logic [CONFIG_WIDTH-1:0]];
  bit                      write_pending = 0;
  logic [CONFIG_WIDTH-1:0] write_value;
  real                     write_time;
  int                      writes = 0;

  always @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      config_in <= CONFIG_RESET;
    end else if (write_pending) begin
      config_in     <= write_value;
      written[write_value] = 1;
      write_time    = $realtime;
      write_pending = 0;
      writes++;
    end
  end

  // Values that a start state holds and no write may repeat
  logic [CONFIG_WIDTH-1:0] unwritten [$];

  function automatic logic [CONFIG_WIDTH-1:0] fresh_value();
    logic [CONFIG_WIDTH-1:0] value;
    do begin
      value = CONFIG_WIDTH'($urandom);
    end while (value == CONFIG_RESET || value == config_in || written.exists(value)
               || (value inside {unwritten}));
    return value;
  endfunction

  task automatic write_config(logic [CONFIG_WIDTH-1:0] value);
    write_value   = value;
    write_pending = 1;
    wait (!write_pending);
  endtask

  // ==========================================================================
  // Status source
  // ==========================================================================

  // Each word carries its count and a check field, so a word mixed from two
  // neighbours is no word.
  logic [COUNT_WIDTH-1:0] status_count;
  logic [COUNT_WIDTH-1:0] first_count;

  function automatic logic [STATUS_WIDTH-1:0] status_word(logic [COUNT_WIDTH-1:0] count);
    logic [63:0] mix;
    mix = {32'd0, count} * 64'h9E37_79B9_7F4A_7C15;
    return {count, mix[63:31]};
  endfunction

  always @(posedge clk) begin
    status_count <= status_count + 1'b1;
  end

  assign status_in = status_word(status_count);

  function automatic bit is_word(logic [STATUS_WIDTH-1:0] word);
    logic [COUNT_WIDTH-1:0] count;
    count = word[STATUS_WIDTH-1 -: COUNT_WIDTH];
    return word === status_word(count) && COUNT_WIDTH'(count - first_count) <= COUNT_WIDTH'(status_count - first_count);
  endfunction

  // ==========================================================================
  // Reload and snapshot edges
  // ==========================================================================

  bit                      snapshot_armed = 0;
  int                      reloads = 0;
  int                      snapshots = 0;
  int                      window_hits = 0;
  int                      torn_words = 0;
  real                     last_reload = -1.0e9;
  real                     last_snapshot = -1.0e9;
  real                     closest = 1.0e9;
  logic [STATUS_WIDTH-1:0] in_flight = '0;
  logic [STATUS_WIDTH-1:0] snapshot_expected;
  bit                      snapshot_pending = 0;

  task automatic window_fault(real age, logic [STATUS_WIDTH-1:0] changing);
    window_hits++;
    fail("window", $sformatf("snapshot edge %0.0f ps after a reload of status_held (clk period %0.1f ps)",
                             age * 1000.0, clk_period * 1000.0));
    if (changing != '0) begin
      torn_words++;
      fail("torn", $sformatf("snapshot taken while %0d bits of status_held settle, so it holds no one status_in word",
                             $countones(changing)));
    end
  endtask

  always @(posedge dut.u_crossing.status_held_clock) begin
    reloads++;
    last_reload = $realtime;
    in_flight   = dut.u_crossing.status_held ^ status_in;
    // A snapshot edge of the same time step may have been seen first.
    if (snapshot_armed && last_snapshot == $realtime) begin
      closest = 0.0;
      window_fault(0.0, in_flight);
    end
  end

  always @(posedge dut.u_crossing.status_out_clock) begin
    if (ring_reset_n && snapshot_armed) begin
      real age;
      snapshots++;
      last_snapshot = $realtime;
      age = $realtime - last_reload;
      if (age < closest) begin
        closest = age;
      end
      if (age < clk_period) begin
        window_fault(age, in_flight);
      end
      snapshot_expected = dut.u_crossing.status_held;
      snapshot_pending  = 1;
    end
  end

  // ==========================================================================
  // Snapshot values and spacing
  // ==========================================================================

  int                     snapshot_distance = 0;
  int                     longest_distance = 0;
  int                     longest_in_reset = 0;
  int                     snapshots_in_reset = 0;
  bit                     distance_valid = 0;
  bit                     gap_in_reset = 0;
  bit                     newest_valid = 0;
  logic [COUNT_WIDTH-1:0] newest_count;
  real                    ring_release_time = -1.0;
  bit                     first_pending = 0;
  real                    first_after_ring_reset = 0.0;

  always @(negedge ring_clk) begin
    if (!ring_reset_n) begin
      distance_valid    = snapshot_armed;
      snapshot_distance = 0;
      gap_in_reset      = 0;
      first_pending     = snapshot_armed;
    end else if (snapshot_pending) begin
      snapshot_pending = 0;
      if (status_out !== snapshot_expected) begin
        fail("value", $sformatf("status_out %h differs from status_held %h at the snapshot edge", status_out, snapshot_expected));
      end
      if (!is_word(status_out)) begin
        fail("value", $sformatf("snapshot %h is no status_in word", status_out));
      end else begin
        if (newest_valid && COUNT_WIDTH'(status_out[STATUS_WIDTH-1 -: COUNT_WIDTH] - newest_count) == 0) begin
          fail("stale", "snapshot repeats the word of the one before");
        end
        newest_count = status_out[STATUS_WIDTH-1 -: COUNT_WIDTH];
        newest_valid = 1;
      end
      if (distance_valid) begin
        if (snapshot_distance + 1 > longest_distance) begin
          longest_distance = snapshot_distance + 1;
        end
        if ((gap_in_reset || !reset_n) && snapshot_distance + 1 > longest_in_reset) begin
          longest_in_reset = snapshot_distance + 1;
        end
      end
      if (!reset_n) begin
        snapshots_in_reset++;
      end
      if (first_pending && ring_release_time >= 0.0) begin
        real cycles;
        cycles = ($realtime - ring_release_time) / ring_period;
        if (cycles > first_after_ring_reset) begin
          first_after_ring_reset = cycles;
        end
      end
      first_pending     = 0;
      distance_valid    = 1;
      snapshot_distance = 0;
      gap_in_reset      = !reset_n;
    end else if (snapshot_armed) begin
      snapshot_distance++;
      if (!reset_n) begin
        gap_in_reset = 1;
      end
      if (distance_valid && snapshot_distance == SNAPSHOT_AGE) begin
        fail("refresh", $sformatf("status_out not refreshed for %0d ring_clk cycles (main reset %s)",
                                  SNAPSHOT_AGE, reset_n ? "inactive" : "active"));
      end
    end
  end

  // ==========================================================================
  // Handshake period
  // ==========================================================================

  int ring_edges = 0;
  int last_load_edge = 0;
  bit load_seen = 0;
  int longest_period = 0;
  int shortest_period = 1 << 30;
  int handshakes = 0;

  always @(posedge ring_clk) begin
    ring_edges++;
    if (!ring_reset_n) begin
      load_seen      = 0;
      snapshot_armed = 1;
    end else if (config_load) begin
      if (load_seen && snapshot_armed) begin
        handshakes++;
        if (ring_edges - last_load_edge > longest_period) longest_period = ring_edges - last_load_edge;
        if (ring_edges - last_load_edge < shortest_period) shortest_period = ring_edges - last_load_edge;
      end
      load_seen      = 1;
      last_load_edge = ring_edges;
    end
  end

  // ==========================================================================
  // Shadows and update pulse
  // ==========================================================================

  bit                      config_armed = 0;
  bit                      config_loaded = 0;
  logic                    reset_previous = 1'b1;
  logic                    reset_before = 1'b1;
  int                      releases = 0;
  int                      release_loads = 0;
  int                      shadow_loads = 0;
  int                      updates = 0;
  int                      reset_entry_updates = 0;
  int                      unwritten_releases = 0;
  real                     main_release_time = -1.0;
  logic [CONFIG_WIDTH-1:0] release_value;

  always @(posedge dut.u_crossing.config_out_clock) begin
    if (reset_n) begin
      config_loaded = 1;
    end
  end

  // Checks run in the middle of each clk cycle, where every value is settled.
  // reset_previous is the crossing's reset_n in the cycle before, the one in
  // which a load that began this cycle was decided.
  always @(negedge clk) begin
    if (!reset_previous) begin
      config_armed = 1;
    end
    if (config_armed) begin
      if (config_loaded) begin
        shadow_loads++;
      end
      if (config_update) begin
        updates++;
      end
      if (!reset_previous && config_out !== CONFIG_RESET) begin
        fail("reset value", $sformatf("config_out %h during a main reset", config_out));
      end
      if (config_out !== CONFIG_RESET && !written.exists(config_out)) begin
        fail("unwritten", $sformatf("config_out holds %h, which was never written", config_out));
      end
      if (config_update && !reset_previous) begin
        fail("update in reset", "config_update during a main reset");
      end else if (config_update !== config_loaded) begin
        fail("update", $sformatf("config_update %b after a cycle %s a load of the shadows",
                                 config_update, config_loaded ? "with" : "without"));
      end
      if (config_update && !reset_n) begin
        reset_entry_updates++;
      end
      if (!reset_before && reset_previous) begin
        releases++;
        if (config_loaded) begin
          release_loads++;
        end else begin
          fail("release", "shadows not loaded in the first clk cycle after a main reset");
        end
        release_value = config_out;
        if (config_out !== CONFIG_RESET && !written.exists(config_out)) begin
          unwritten_releases++;
        end
      end
    end
    config_loaded  = 0;
    reset_before   = reset_previous;
    reset_previous = reset_n;
  end

  // ==========================================================================
  // Resets and start states
  // ==========================================================================

  int main_resets = 0;

  task automatic main_reset(real low_time);
    rst_n = 1'b0;
    main_resets++;
    #(low_time);
    main_release_time = $realtime;
    rst_n = 1'b1;
  endtask

  // Both resets fall together, and ring_rst_n is held for its minimum. rst_n
  // rises at least the order time after it, or at its own minimum in the bad
  // order.
  task automatic both_resets();
    real ring_low;
    real order;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    main_resets++;
    ring_low = RING_RESET_MIN * ring_period;
    if (bad_order) begin
      #(MAIN_RESET_MIN * clk_period);
      main_release_time = $realtime;
      rst_n = 1'b1;
      #(ring_low - MAIN_RESET_MIN * clk_period);
      ring_release_time = $realtime;
      ring_rst_n = 1'b1;
    end else begin
      order = random_real(RESET_ORDER_MIN, RESET_ORDER_MIN + 4) * ring_period;
      #(ring_low);
      ring_release_time = $realtime;
      ring_rst_n = 1'b1;
      #(order);
      main_release_time = $realtime;
      rst_n = 1'b1;
    end
  endtask

  // Start state of a pending request whose held data was never written: the
  // request is high, the main side has not yet seen it, and config_held
  // holds a value that no write gives.
  logic [CONFIG_WIDTH-1:0] garbage;

  task automatic pending_start(bit whole);
    force dut.u_crossing.request = 1'b1;
    if (whole) begin
      garbage = fresh_value();
      unwritten.push_back(garbage);
      force dut.u_crossing.config_held                    = garbage;
      force dut.u_crossing.u_request_sync.first_stage     = 1'b0;
      force dut.u_crossing.u_request_sync.data_out        = 1'b0;
      force dut.u_crossing.request_seen                   = 1'b0;
      force dut.u_crossing.acknowledge                    = 1'b0;
      force dut.u_crossing.u_acknowledge_sync.first_stage = 1'b0;
      force dut.u_crossing.u_acknowledge_sync.data_out    = 1'b0;
    end
    #0;
    release dut.u_crossing.request;
    if (whole) begin
      release dut.u_crossing.config_held;
      release dut.u_crossing.u_request_sync.first_stage;
      release dut.u_crossing.u_request_sync.data_out;
      release dut.u_crossing.request_seen;
      release dut.u_crossing.acknowledge;
      release dut.u_crossing.u_acknowledge_sync.first_stage;
      release dut.u_crossing.u_acknowledge_sync.data_out;
    end
  endtask

  // ==========================================================================
  // Writer
  // ==========================================================================

  bit writer_on = 0;

  initial begin : writer
    wait (clocks_ready);
    forever begin
      repeat ($urandom_range(3, 40)) @(posedge ring_clk);
      #(ring_period / 4.0);
      if (writer_on && ring_rst_n && ring_reset_n) begin
        write_config(fresh_value());
      end
    end
  end

  // ==========================================================================
  // Cases
  // ==========================================================================

  // 1: minimum main resets at random points of the handshake
  task automatic case_reset_points();
    writer_on = 1;
    repeat (trials) begin
      #(random_real(1.0, 30.0) * ring_period);
      main_reset(MAIN_RESET_MIN * clk_period);
    end
  endtask

  // 2: both resets from a pending request with unwritten held data
  int  pending_trials = 0;
  real order_shortest = 1.0e9;

  task automatic case_pending_start();
    repeat (trials) begin
      if (pending_trials > 0) begin
        #(random_real(20.0, 40.0) * ring_period);
        if (bad_order) begin
          @(posedge ring_clk);
          #(ring_period / 20.0);
        end
        // Only values written from this ring reset on are legal.
        written.delete();
        config_armed = 0;
        pending_start(1);
      end
      pending_trials++;
      fork
        both_resets();
        begin
          wait (ring_reset_n === 1'b0);
          wait (ring_reset_n === 1'b1);
          repeat ($urandom_range(1, 3)) begin
            repeat ($urandom_range(0, 12)) @(posedge ring_clk);
            #(ring_period / 4.0);
            write_config(fresh_value());
          end
        end
      join
      if (main_release_time - ring_release_time < order_shortest) begin
        order_shortest = main_release_time - ring_release_time;
      end
    end
    #(30.0 * ring_period);
  endtask

  // 3: a write during a long main reset, at a random age before the release
  int  copy_trials = 0;
  int  ages_old_enough = 0;
  int  copies_old_enough = 0;
  int  copies_young = 0;
  int  misses_young = 0;
  real longest_missed = -1.0;
  real shortest_copied = 1.0e9;

  task automatic case_copy_at_release();
    repeat (trials) begin
      real low_time;
      real age;
      real fall_time;
      real write_at;
      real actual_age;
      int  seen;
      logic [CONFIG_WIDTH-1:0] value;
      #(random_real(5.0, 30.0) * ring_period);
      low_time  = random_real(2 * CONFIG_DELAY + 8, 2 * CONFIG_DELAY + 24) * ring_period;
      // Half of the ages fall where a write can still miss the copy.
      age       = $urandom_range(0, 1) ? random_real(0.0, 2.0 * CONFIG_DELAY) : random_real(0.0, CONFIG_DELAY / 2);
      rst_n     = 1'b0;
      main_resets++;
      fall_time = $realtime;
      write_at  = low_time - age * ring_period;
      #(write_at);
      value         = fresh_value();
      write_value   = value;
      write_pending = 1;
      #(fall_time + low_time - $realtime);
      seen          = releases;
      main_release_time = $realtime;
      rst_n = 1'b1;
      wait (!write_pending);
      actual_age = (main_release_time - write_time) / ring_period;
      wait (releases > seen);
      copy_trials++;
      if (actual_age >= CONFIG_DELAY) ages_old_enough++;
      if (release_value === value) begin
        if (actual_age < shortest_copied) shortest_copied = actual_age;
        if (actual_age >= CONFIG_DELAY) copies_old_enough++;
        else copies_young++;
      end else if (actual_age >= CONFIG_DELAY) begin
        fail("copy", $sformatf("config_out %h after the reset, but %h was written %0.2f ring_clk cycles before the release",
                               release_value, value, actual_age));
      end else begin
        misses_young++;
        if (actual_age > longest_missed) longest_missed = actual_age;
      end
    end
  endtask

  // 4: snapshots during long main resets
  task automatic case_long_resets();
    writer_on = 1;
    repeat (trials) begin
      #(random_real(10.0, 30.0) * ring_period);
      main_reset(random_real(250.0, 350.0) * ring_period);
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : run
    read_settings();
    process::self().srandom(seed);
    clk_phase  = random_real(0.05, 0.95) * clk_period + 0.002;
    ring_phase = random_real(0.05, 0.95) * ring_period + 0.002;
    // The bad order wants the ring reset to act after the main release.
    if (test_case == 2 && bad_order) begin
      ring_phase = (MAIN_RESET_MIN + 5) * clk_period + random_real(0.0, 0.5) * clk_period;
      if (ring_phase > ring_period) begin
        $display("FAIL setup: ring_clk period %0.1f ns too short for the bad order", ring_period);
        $fatal(1, "bad setting");
      end
    end
    config_in    = CONFIG_WIDTH'($urandom);
    status_count = COUNT_WIDTH'($urandom_range(0, 32'h3FFF_FFFF));
    first_count  = status_count;
    unwritten.push_back(config_in);
    $display("case %0d  clk %0.1f ps  ring_clk %0.1f ns  seed %0d  trials %0d%s",
             test_case, clk_period * 1000.0, ring_period, seed, trials, bad_order ? "  bad reset order" : "");

    // Power-up: every flop of the unit starts from the simulator's random
    // state, and case 2 adds its pending request.
    if (test_case == 2) begin
      pending_start(0);
      if (dut.u_crossing.config_held == CONFIG_RESET) begin
        force dut.u_crossing.config_held = ~CONFIG_RESET;
        #0;
        release dut.u_crossing.config_held;
      end
      unwritten.push_back(dut.u_crossing.config_held);
      if (dut.u_crossing.request !== 1'b1) begin
        fail("setup", "start state without a pending request");
      end
    end
    clocks_ready = 1;
    #0.001;

    if (test_case == 2) begin
      case_pending_start();
    end else begin
      both_resets();
      #(20.0 * ring_period);
      case (test_case)
        1:       case_reset_points();
        3:       case_copy_at_release();
        4:       case_long_resets();
        default: fail("setup", $sformatf("no case %0d", test_case));
      endcase
      writer_on = 0;
      #(40.0 * ring_period);
    end
    report();
    $finish;
  end

  // ==========================================================================
  // Report
  // ==========================================================================

  task automatic report();
    $display("  main resets           %0d", main_resets);
    $display("  reloads               %0d of status_held", reloads);
    $display("  snapshots             %0d, %0d during a main reset", snapshots, snapshots_in_reset);
    $display("  closest approach      %0.0f ps from a reload to a snapshot edge (%0.2f clk periods)",
             closest * 1000.0, closest / clk_period);
    $display("  in window             %0d snapshot edges within one clk period after a reload, %0d torn words",
             window_hits, torn_words);
    $display("  snapshot distance     %0d ring_clk cycles at most, %0d over a main reset (limit %0d)",
             longest_distance, longest_in_reset, SNAPSHOT_AGE);
    $display("  handshake period      %0d to %0d ring_clk cycles over %0d handshakes",
             handshakes > 0 ? shortest_period : 0, longest_period, handshakes);
    $display("  releases              %0d, %0d with a load in the first cycle, %0d to an unwritten value",
             releases, release_loads, unwritten_releases);
    $display("  shadow loads          %0d, update pulses %0d, %0d of them in the first cycle of a reset",
             shadow_loads, updates, reset_entry_updates);
    $display("  writes                %0d", writes);
    if (test_case == 2) begin
      $display("  pending starts        %0d, shortest order %0.1f ring_clk cycles", pending_trials, order_shortest / ring_period);
      $display("  first snapshot        %0.1f ring_clk cycles after ring_rst_n rose, at most", first_after_ring_reset);
    end
    if (test_case == 3) begin
      $display("  copies                %0d trials, %0d at %0d or more cycles, %0d copied and %0d missed younger",
               copy_trials, ages_old_enough, CONFIG_DELAY, copies_young, misses_young);
      $display("  copy age              %s ring_clk cycles longest missed, %s shortest copied (bound %0d)",
               misses_young > 0 ? $sformatf("%0.2f", longest_missed) : "none",
               copies_young + copies_old_enough > 0 ? $sformatf("%0.2f", shortest_copied) : "none", CONFIG_DELAY);
    end

    // Checks that saw nothing have not run.
    if (snapshots < 10 && !(test_case == 2 && bad_order)) fail("coverage", "too few snapshots");
    if (releases != main_resets) fail("coverage", $sformatf("%0d main releases seen for %0d resets", releases, main_resets));
    if (test_case == 3 && (ages_old_enough == 0 || ages_old_enough == copy_trials)) fail("coverage", "write ages do not bracket the bound");
    if (test_case == 4 && snapshots_in_reset == 0 && longest_in_reset == 0) fail("coverage", "no snapshot over a main reset");

    case (test_case)
      1: $display("summary: %0d resets, %0d reloads, %0d snapshots, closest %0.0f ps, %0d in window, %0d torn",
                  main_resets, reloads, snapshots, closest * 1000.0, window_hits, torn_words);
      2: $display("summary: %0d pending starts, %0d releases to an unwritten value, %0d unwritten cycles, %0d updates in reset",
                  pending_trials, unwritten_releases, reported.exists("unwritten") ? reported["unwritten"] : 0,
                  reported.exists("update in reset") ? reported["update in reset"] : 0);
      3: $display("summary: %0d writes, handshake period at most %0d, longest missed age %s, %0d late copies (bound %0d)",
                  copy_trials, longest_period, misses_young > 0 ? $sformatf("%0.2f", longest_missed) : "none",
                  reported.exists("copy") ? reported["copy"] : 0, CONFIG_DELAY);
      default: $display("summary: %0d long resets, %0d snapshots during them, distance at most %0d over a reset (limit %0d)",
                        main_resets - 1, snapshots_in_reset, longest_in_reset, SNAPSHOT_AGE);
    endcase
    foreach (reported[kind]) begin
      $display("  failures              %0d of kind %s", reported[kind], kind);
    end
    if (failures == 0) begin
      $display("CROSSING PASS case %0d", test_case);
    end else begin
      $display("CROSSING FAIL case %0d: %0d failures", test_case, failures);
      $error("register crossing checks failed");
    end
  endtask

  // Watchdog
  initial begin
    #(5.0e7);
    $display("CROSSING FAIL case %0d: watchdog", test_case);
    $fatal(1, "time limit");
  end

endmodule
