// Burlap-LPM top-level testbench

`timescale 1ns / 1ps

module lpm_tb;

  localparam int LATENCY = 36;
  localparam int LATENCY_LIMIT = 40;
  localparam int STIMULUS_DEPTH = 32768;
  localparam int EXPECT_DEPTH = 16384;
  localparam int REPORT_LIMIT = 20;
  localparam int STALL_LIMIT = 100;
  localparam int DRAIN_CYCLES = 60;

  localparam logic [7:0] RECORD_END = 8'h00;
  localparam logic [7:0] RECORD_REQUEST = 8'h01;
  localparam logic [7:0] RECORD_IDLE = 8'h02;
  localparam logic [7:0] RECORD_RESET = 8'h03;
  localparam logic [7:0] RECORD_LABEL = 8'h04;
  localparam logic [7:0] RECORD_WINDOW = 8'h05;
  localparam logic [7:0] RECORD_TEST_MODE = 8'h06;
  localparam logic [7:0] RECORD_STOPPED_RESET = 8'h07;
  localparam logic [7:0] RECORD_HEADER = 8'h7f;
  localparam logic [63:0] CASE_MAGIC = 64'h4c50_4d5f_4341_5345;

  logic clk;
  logic rst_n;
  logic req_valid;
  logic req_ready;
  logic [127:0] req_data;
  logic res_valid;
  logic [63:0] res_data;
  logic scan_en;
  logic test_mode;
  logic [5:0] scan_in;
  logic [5:0] scan_out;

  lpm_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .res_valid(res_valid),
    .res_data(res_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  logic [135:0] stimulus [STIMULUS_DEPTH];
  logic [63:0] expect_words [EXPECT_DEPTH];

  string test_name;
  int seed;
  real period_ns;

  int edges;
  int record;
  int idle_left;
  bit offer_taken;
  bit finished;
  int stall_cycles;
  int cycle_limit;

  int reset_count;
  int first_reset;
  int reset_edge;
  int release_edge;
  int reset_offset;
  int reset_width;
  bit reset_stopped;
  bit clk_hold;

  // Hold the lookups in flight as parallel queues, one field each, because
  // Icarus takes neither unpacked structs nor queues of packed ones
  int pending_number [$];
  int pending_accepted [$];
  logic [63:0] pending_expected [$];
  bit pending_measured [$];

  int lookups_accepted;
  int lookups_expected;
  int delivered_expected;
  int results_seen;
  int lookups_dropped;
  int writes_accepted;
  int others_accepted;
  int errors;
  int latency_min;
  int latency_max;
  logic [63:0] held_result;

  bit window_open;
  int window_results;
  int window_first;
  int window_last;
  realtime steady_start;
  realtime steady_end;
  realtime quiet_start;
  realtime quiet_end;
  event never;

  // Clock. While clk_hold is set, clk stays low, and it rises half a period after clk_hold clears.
  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    clk_hold = 1'b0;
    fork
      begin
        #(period_ns * 2.0e6);
        fail_now("watchdog: the run did not finish within two million cycles");
      end
    join_none
    forever begin
      #(period_ns / 2.0);
      if (clk_hold) begin
        wait (!clk_hold);
        #(period_ns / 2.0);
      end
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk) edges <= edges + 1;

  task automatic report(string text);
    errors++;
    if (errors <= REPORT_LIMIT) $display("[%0d] MISMATCH %s", edges, text);
  endtask

  // Stop the caller too, because $finish takes effect only at the end of the time step
  task automatic fail_now(string text);
    $display("[%0d] %s", edges, text);
    $display("%0d errors", errors + 1);
    $display("BENCH FAIL");
    $finish;
    @(never);
  endtask

  // Load one run's case files
  task automatic load_case();
    string stem;
    string stimulus_file;
    string expect_file;

    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    stem = test_name;
    if ($value$plusargs("seed=%d", seed)) stem = $sformatf("%s_seed%0d", test_name, seed);
    stimulus_file = $sformatf("tests/cases/%s_stim.hex", stem);
    expect_file = $sformatf("tests/cases/%s_expect.hex", stem);

    foreach (stimulus[index]) stimulus[index] = '0;
    foreach (expect_words[index]) expect_words[index] = '0;
    $readmemh(stimulus_file, stimulus);
    $readmemh(expect_file, expect_words);

    if (stimulus[0][135:128] != RECORD_HEADER || stimulus[0][127:64] != CASE_MAGIC)
      fail_now($sformatf("%s is missing or has no case header", stimulus_file));
    lookups_expected = int'(stimulus[0][63:32]);
    cycle_limit = int'(stimulus[0][31:0]);
    if (expect_words[0][63:32] != 32'(lookups_expected))
      fail_now($sformatf("%s does not belong to %s", expect_file, stimulus_file));
    delivered_expected = int'(expect_words[0][31:0]);
    if (lookups_expected >= EXPECT_DEPTH)
      fail_now($sformatf("%s has %0d lookups, more than the bench holds", expect_file, lookups_expected));
    $display("[%0d] run %s: %0d lookups, %0d results expected, period %0.3f ns",
             edges, stem, lookups_expected, delivered_expected, period_ns);
  endtask

  // Retire the oldest lookup in flight
  task automatic pop_lookup();
    void'(pending_number.pop_front());
    void'(pending_accepted.pop_front());
    void'(pending_expected.pop_front());
    void'(pending_measured.pop_front());
  endtask

  // Check the outputs after the latest edge
  task automatic check_outputs();
    int number;
    int latency;
    logic [63:0] expected;
    bit measured;
    bit ready_expected;

    if (reset_count == 0 || edges < first_reset + 1) return;

    // In mission mode req_ready is low from edge R+2 to the third edge after release; in test mode on every
    // edge at which rst_n is low.
    if (reset_stopped)
      ready_expected = !(edges >= reset_edge && edges <= release_edge - 2);
    else
      ready_expected = !(edges >= reset_edge + 1 && edges <= release_edge + 2);
    if (req_ready !== ready_expected)
      report($sformatf("req_ready is %b, expected %b (reset edge %0d, release edge %0d)",
                       req_ready, ready_expected, reset_edge, release_edge));

    if (edges < first_reset + 2) return;

    // res_data holds the last result, and reset clears it
    if (edges == (reset_stopped ? reset_edge : reset_edge + 2)) held_result = '0;
    if (res_valid === 1'b0 && res_data !== held_result)
      report($sformatf("res_data is %016h while res_valid is low, expected %016h", res_data, held_result));
    if (res_valid === 1'b1) held_result = res_data;

    if (res_valid === 1'b1) begin
      if (pending_number.size() == 0) begin
        report($sformatf("result %016h with no lookup pending", res_data));
      end else begin
        number = pending_number[0];
        latency = edges - pending_accepted[0];
        expected = pending_expected[0];
        measured = pending_measured[0];
        pop_lookup();
        results_seen++;
        if (latency < latency_min) latency_min = latency;
        if (latency > latency_max) latency_max = latency;
        if (latency != LATENCY)
          report($sformatf("lookup %0d: latency %0d cycles, expected %0d", number, latency, LATENCY));
        if (res_data !== expected)
          report($sformatf("lookup %0d: result %016h, expected %016h", number, res_data, expected));
        if (measured) begin
          if (window_results == 0) window_first = edges;
          window_last = edges;
          window_results++;
        end
      end
    end else if (res_valid !== 1'b0) begin
      report($sformatf("res_valid is %b", res_valid));
    end

    while (pending_number.size() > 0 && edges >= pending_accepted[0] + LATENCY_LIMIT) begin
      report($sformatf("lookup %0d accepted on edge %0d: no result within %0d cycles",
                       pending_number[0], pending_accepted[0], LATENCY_LIMIT));
      pop_lookup();
    end
  endtask

  // Forget lookups that the reset drops
  task automatic drop_lookups();
    lookups_dropped += pending_number.size();
    if (pending_number.size() > 0)
      $display("[%0d] reset drops %0d lookups in flight", edges, pending_number.size());
    pending_number.delete();
    pending_accepted.delete();
    pending_expected.delete();
    pending_measured.delete();
  endtask

  // Start a reset pulse inside the next clock cycle
  task automatic start_reset(logic [127:0] payload);
    int late;

    reset_offset = int'(payload[15:0]);
    reset_width = int'(payload[47:16]);
    reset_edge = edges + 1;
    late = reset_offset + reset_width - 50;
    release_edge = late < 0 ? reset_edge : reset_edge + late / 100 + 1;
    if (reset_count == 0) first_reset = reset_edge;
    reset_count++;
    $display("[%0d] reset %0d: rst_n low for %0.2f cycles, reset edge %0d, release edge %0d",
             edges, reset_count, reset_width / 100.0, reset_edge, release_edge);
    fork
      begin
        #(period_ns * reset_offset / 100.0);
        rst_n = 1'b0;
        #(period_ns * reset_width / 100.0);
        rst_n = 1'b1;
      end
    join_none
  endtask

  // Stop the clock after the latest falling edge, drive rst_n and test_mode, and run the clock again, as a
  // tester does in test mode
  task automatic set_stopped(logic reset_n, logic test);
    clk_hold = 1'b1;
    #(period_ns);
    rst_n = reset_n;
    test_mode = test;
    #(period_ns);
    clk_hold = 1'b0;
  endtask

  // Reset in test mode: rst_n low for the given number of edges, changed only while the clock is stopped. The
  // logic takes its reset value on the first of them, edge E, which drops every lookup in flight, and
  // req_ready must be low for each of them, E included.
  task automatic start_stopped_reset(logic [127:0] payload);
    int low_edges;

    low_edges = int'(payload[31:0]);
    if (test_mode !== 1'b1) fail_now("a reset with the clock stopped outside test mode");
    if (low_edges < 1) fail_now("a reset with the clock stopped for no edge");
    reset_stopped = 1'b1;
    reset_edge = edges + 1;
    release_edge = reset_edge + low_edges;
    if (reset_count == 0) first_reset = reset_edge;
    reset_count++;
    $display("[%0d] reset %0d in test mode: rst_n low for edges %0d to %0d", edges, reset_count, reset_edge,
             release_edge - 1);
    set_stopped(1'b0, test_mode);
    drop_lookups();
    if (reset_count > 1 && req_ready !== 1'b0)
      report($sformatf("req_ready is %b for edge %0d, at which rst_n holds the logic in reset", req_ready, reset_edge));
  endtask

  // Note a transfer on the coming edge
  task automatic take_transfer();
    case (req_data[127:125])
      3'd1: begin
        pending_number.push_back(lookups_accepted);
        pending_accepted.push_back(edges + 1);
        pending_expected.push_back(expect_words[1 + lookups_accepted]);
        pending_measured.push_back(window_open);
        if (window_open && steady_start == 0.0)
          steady_start = $realtime + LATENCY * period_ns;
        if (window_open) steady_end = $realtime;
        lookups_accepted++;
      end
      3'd2: writes_accepted++;
      default: others_accepted++;
    endcase
  endtask

  // Drive the request port for the coming edge
  task automatic drive_next();
    logic [135:0] item;
    bit driving;

    if (offer_taken) begin
      record++;
      offer_taken = 1'b0;
    end

    if (idle_left > 0) begin
      idle_left--;
      req_valid = 1'b0;
      return;
    end

    driving = 1'b0;
    while (!driving && !finished) begin
      if (record >= STIMULUS_DEPTH) fail_now("stimulus runs past the end of its memory");
      item = stimulus[record];
      case (item[135:128])
        RECORD_REQUEST: begin
          req_valid = 1'b1;
          req_data = item[127:0];
          driving = 1'b1;
        end
        RECORD_IDLE: begin
          req_valid = 1'b0;
          idle_left = int'(item[31:0]) - 1;
          record++;
          driving = 1'b1;
        end
        RECORD_RESET: begin
          if (test_mode !== 1'b0) fail_now("a reset with the clock running in test mode");
          reset_stopped = 1'b0;
          start_reset(item[127:0]);
          record++;
        end
        RECORD_STOPPED_RESET: begin
          start_stopped_reset(item[127:0]);
          record++;
        end
        RECORD_TEST_MODE: begin
          if (reset_count > 0 && !(rst_n === 1'b1 && edges >= release_edge + 3))
            fail_now("test_mode changes before rst_n has been high for four edges");
          set_stopped(rst_n, item[0]);
          $display("[%0d] test_mode %b", edges, test_mode);
          record++;
        end
        RECORD_LABEL: begin
          $display("[%0d] %0s: %0d lookups, %0d results so far", edges, item[127:0], lookups_accepted, results_seen);
          record++;
        end
        RECORD_WINDOW: begin
          if (!item[1])
            window_open = item[0];
          else if (item[0])
            quiet_start = $realtime;
          else
            quiet_end = $realtime;
          record++;
        end
        RECORD_HEADER: record++;
        RECORD_END: begin
          req_valid = 1'b0;
          finished = 1'b1;
        end
        default: fail_now($sformatf("record %0d has unknown kind %02h", record, item[135:128]));
      endcase
    end

    if (req_valid && req_ready === 1'b1) begin
      offer_taken = 1'b1;
      stall_cycles = 0;
      take_transfer();
    end else if (req_valid) begin
      stall_cycles++;
      if (stall_cycles > STALL_LIMIT) fail_now($sformatf("req_ready low for %0d cycles", stall_cycles));
    end
  endtask

  // Sum up the run
  task automatic finish_run();
    $display("[%0d] %0d lookups, %0d writes, %0d other packets accepted", edges, lookups_accepted,
             writes_accepted, others_accepted);
    $display("[%0d] %0d results checked, %0d lookups dropped by reset, latency %0d to %0d cycles",
             edges, results_seen, lookups_dropped, latency_min, latency_max);
    if (lookups_accepted != lookups_expected)
      report($sformatf("%0d lookups accepted, the case has %0d", lookups_accepted, lookups_expected));
    if (results_seen != delivered_expected)
      report($sformatf("%0d results seen, the reset timing gives %0d", results_seen, delivered_expected));
    if (results_seen > 0) $display("FIGURE latency_cycles %0d", latency_max);
    if (window_results > 0) begin
      $display("FIGURE lookups_per_cycle %0.2f", real'(window_results) / real'(window_last - window_first + 1));
      $display("FIGURE steady_start_ns %0.1f", steady_start);
      $display("FIGURE steady_end_ns %0.1f", steady_end);
    end
    if (quiet_end > quiet_start) begin
      $display("FIGURE quiet_start_ns %0.1f", quiet_start);
      $display("FIGURE quiet_end_ns %0.1f", quiet_end);
    end
    $display("FIGURE cycles %0d", edges);
    if (errors > 0) begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // Run the case
  initial begin
    edges = 0;
    record = 0;
    idle_left = 0;
    offer_taken = 1'b0;
    finished = 1'b0;
    stall_cycles = 0;
    reset_count = 0;
    first_reset = 0;
    reset_edge = 0;
    release_edge = 0;
    reset_stopped = 1'b0;
    lookups_accepted = 0;
    results_seen = 0;
    lookups_dropped = 0;
    writes_accepted = 0;
    others_accepted = 0;
    errors = 0;
    latency_min = 1 << 30;
    latency_max = 0;
    held_result = '0;
    window_open = 1'b0;
    window_results = 0;
    window_first = 0;
    window_last = 0;
    steady_start = 0.0;
    steady_end = 0.0;
    quiet_start = 0.0;
    quiet_end = 0.0;

    rst_n = 1'b1;
    req_valid = 1'b0;
    req_data = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    load_case();

    while (!finished) begin
      @(negedge clk);
      // End a reset in test mode with the clock stopped after its last edge.
      if (reset_stopped && rst_n === 1'b0 && edges == release_edge - 1) set_stopped(1'b1, test_mode);
      check_outputs();
      if (reset_count > 0 && !reset_stopped && edges == reset_edge + 1) drop_lookups();
      drive_next();
      if (edges > cycle_limit) fail_now($sformatf("watchdog: still running after %0d cycles", edges));
    end

    $display("[%0d] stimulus done, draining", edges);
    while (pending_number.size() > 0) begin
      @(negedge clk);
      check_outputs();
    end
    repeat (DRAIN_CYCLES) begin
      @(negedge clk);
      check_outputs();
    end
    finish_run();
  end

endmodule
