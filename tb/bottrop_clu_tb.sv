// Bottrop-CLU testbench

`timescale 1ns / 1ps

module bottrop_clu_tb;

  localparam int LANES = 5;

  localparam int STIMULUS_DEPTH = 32768;
  localparam int EXPECTED_DEPTH = 32768;
  localparam int SCRIPT_DEPTH = 16384;
  localparam int GROUPS = 64;
  localparam int COUNTERS = 6;
  localparam int SLOTS = 16;
  localparam int FRAME = 25;
  localparam int WINDOW_OFFSET = 75;
  localparam int ACCESS_TIMEOUT = 400;
  localparam int ACCESS_EDGES = 16;

  // An access pending at a core reset is answered by the fifth rising pclk edge after rst_n rises. The core
  // leaves reset within three clk edges, and its answer or ready flag crosses two pclk flops into a registered
  // response. That takes four edges, and one more is allowed for the core to answer.
  localparam int RESET_RESPONSE_EDGES = 5;
  localparam int ERROR_LIMIT = 20;
  localparam real PCLK_PHASE_NS = 3.333;
  localparam real PCLK_HALF_NS = 5.0;

  // Script operations, as written by tests/cases/generate.py
  localparam byte OP_WRITE = 1;
  localparam byte OP_READ = 2;
  localparam byte OP_READ_COUNTER = 3;
  localparam byte OP_WAIT_UNTIL = 4;
  localparam byte OP_DEADLINE = 5;
  localparam byte OP_RELEASE = 6;
  localparam byte OP_WAIT_PCLK = 7;
  localparam byte OP_CORE_RESET_WRITE = 8;
  localparam byte OP_CORE_RESET_READ = 9;
  localparam byte OP_CORE_RESET_PULSE = 10;
  localparam byte OP_APB_RESET_WRITE = 11;
  localparam byte OP_APB_RESET_PULSE = 12;
  localparam byte OP_READ_ID = 13;
  localparam byte OP_NOTE = 14;
  localparam byte OP_APB_RESET_READ = 15;
  localparam byte OP_TEST_MODE = 16;
  localparam byte OP_READ_UNLIKE = 17;
  localparam byte OP_SHORT_RESET_WRITE = 18;
  localparam byte OP_SHORT_RESET_READ = 19;
  localparam byte OP_RESET_THEN_WRITE = 20;
  localparam byte OP_RESET_THEN_READ = 21;
  localparam byte OP_RECOVER = 22;
  localparam byte OP_READ_EITHER = 23;
  localparam byte OP_END = 8'hFF;

  // Ports
  logic clk;
  logic rst_n;
  logic [LANES-1:0] lane_valid;
  logic [32*LANES-1:0] lane_word;
  logic lane_bx_start;
  logic cluster_valid;
  logic cluster_first;
  logic [71:0] cluster_word;
  logic pclk;
  logic presetn;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  logic stimulus_rst_n;
  logic override_rst_n;

  assign rst_n = stimulus_rst_n & override_rst_n;

  bottrop_clu dut (
    .clk(clk),
    .rst_n(rst_n),
    .lane_valid(lane_valid),
    .lane_word(lane_word),
    .lane_bx_start(lane_bx_start),
    .cluster_valid(cluster_valid),
    .cluster_first(cluster_first),
    .cluster_word(cluster_word),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Vectors
  logic [287:0] stimulus [STIMULUS_DEPTH];
  logic [127:0] expected [EXPECTED_DEPTH];
  logic [159:0] script [SCRIPT_DEPTH];

  // Every variable starts defined: gate-level runs fill the rest at random
  string test_name;
  real period_ns = 0.998;
  bit loaded = 1'b0;
  int unsigned stimulus_lines = 0;
  int unsigned script_lines = 0;
  longint unsigned check_from = 0;
  longint unsigned watchdog_us = 0;

  int window_line [$];
  longint unsigned clear_cycle [$];

  // Bench state
  longint unsigned cycle = 0;
  longint unsigned driven_cycle = 0;
  int errors = 0;
  bit stimulus_done = 1'b0;
  bit apb_done = 1'b0;
  bit windows_done = 1'b0;
  bit barrier_released [256] = '{default: 1'b0};
  bit apb_busy = 1'b0;
  int unsigned counter_value [COUNTERS] = '{default: 0};
  bit group_switched [GROUPS] = '{default: 1'b0};
  longint unsigned group_start [GROUPS] = '{default: '1};
  longint unsigned group_done [GROUPS] = '{default: '1};
  int switches = 0;
  int id_lanes = 0;
  int max_latency = 0;
  longint unsigned windows_checked = 0;
  longint unsigned measured_windows = 0;
  longint unsigned measured_accepted = 0;
  longint unsigned measured_words = 0;
  real measured_first_ns = 0.0;
  real measured_last_ns = 0.0;
  longint unsigned accesses = 0;

  // Short core resets driven by the APB script
  longint unsigned pclk_edges = 0;
  longint unsigned reset_fall_edge = 0;
  longint unsigned reset_rise_edge = 0;
  longint unsigned response_edge = 0;
  bit reset_pulse_done = 1'b1;
  bit last_failed = 1'b0;
  bit last_either_new = 1'b0;
  int reset_trials = 0;
  int reset_failed = 0;
  int reset_served = 0;
  int reset_after_response = 0;
  int latest_response = -100;
  int either_outcome [2][2] = '{'{0, 0}, '{0, 0}};

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("Stopping after %0d errors", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #(PCLK_PHASE_NS);
    forever begin
      pclk = 1'b1;
      #(PCLK_HALF_NS);
      pclk = 1'b0;
      #(PCLK_HALF_NS);
    end
  end

  // Load and index the vectors
  initial begin
    stimulus_rst_n = 1'b0;
    override_rst_n = 1'b1;
    presetn = 1'b0;
    lane_valid = '0;
    lane_word = '0;
    lane_bx_start = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("No +test=NAME given");
      $display("BENCH FAIL");
      $finish;
    end
    void'($value$plusargs("period_ns=%f", period_ns));
    $display("Run %s, clk period %0.3f ns, LANES %0d", test_name, period_ns, LANES);
    $readmemh($sformatf("tests/cases/%s_stimulus.hex", test_name), stimulus);
    $readmemh($sformatf("tests/cases/%s_expected.hex", test_name), expected);
    $readmemh($sformatf("tests/cases/%s_apb.hex", test_name), script);

    if (stimulus[0][287:272] != 16'h5354 || expected[0][127:112] != 16'h4558 || script[0][159:144] != 16'h4150) begin
      $display("Vector files of run %s are missing or damaged", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    if (stimulus[0][39:32] != LANES || expected[0][39:32] != LANES || script[0][39:32] != LANES) begin
      $display("Vectors were generated for %0d lanes, the bench has %0d", stimulus[0][39:32], LANES);
      $display("BENCH FAIL");
      $finish;
    end
    stimulus_lines = stimulus[0][31:0];
    script_lines = script[0][31:0];
    check_from = stimulus[0][71:40];
    watchdog_us = script[0][95:64];

    // Index the window and clear records
    begin
      int line;
      line = 1;
      while (expected[line][127:120] != 8'd0) begin
        if (expected[line][127:120] == 8'd3) begin
          clear_cycle.push_back(expected[line][47:0]);
          line += 1;
        end else begin
          window_line.push_back(line);
          line += expected[line][112] ? 36 : 18;
        end
      end
    end
    $display("Loaded %0d stimulus lines, %0d window records, %0d APB operations",
             stimulus_lines, window_line.size(), script_lines);
    loaded = 1'b1;
  end

  // Watchdog
  initial begin
    wait (loaded);
    #(real'(watchdog_us) * 1000.0);
    $display("ERROR watchdog: run %s still going after %0d us (stimulus done %0d, APB done %0d, windows done %0d)",
             test_name, watchdog_us, stimulus_done, apb_done, windows_done);
    $display("BENCH FAIL");
    $finish;
  end

  // Counters kept from the expected increments
  task automatic clear_counters();
    for (int number = 0; number < COUNTERS; number++)
      counter_value[number] = 0;
  endtask

  task automatic add_counters(input logic [95:0] increments);
    for (int number = 0; number < COUNTERS; number++) begin
      counter_value[number] += increments[16*number +: 16];
      if (counter_value[number] > 32'hFFFF)
        counter_value[number] = 32'hFFFF;
    end
  endtask

  // Crossing tracker: cluster_first exactly 75 cycles after each crossing's cycle 0
  longint unsigned crossing_zero [$];
  bit tracker_synced = 1'b0;
  int tracker_position = 0;
  bit rst_n_1 = 1'b0;
  bit rst_n_2 = 1'b0;

  always @(posedge clk) begin
    if (loaded) begin
      if (!rst_n_2) begin
        tracker_synced <= 1'b0;
        crossing_zero.delete();
      end else if (!tracker_synced) begin
        if (lane_bx_start) begin
          tracker_synced <= 1'b1;
          tracker_position <= 0;
          crossing_zero.push_back(driven_cycle);
        end
      end else begin
        tracker_position <= (tracker_position + 1) % FRAME;
        if (tracker_position == FRAME - 1)
          crossing_zero.push_back(driven_cycle);
      end
      rst_n_2 <= rst_n_1;
      rst_n_1 <= rst_n;
    end
  end

  // Check the first window after a core reset. The cluster outputs stay 0 from the reset to cycle 75 of the
  // first accepted crossing, and cluster_first rises exactly then.
  bit previous_low = 1'b0;
  int edges_from_low = 3;
  int high_edges = 0;
  bit first_armed = 1'b0;
  bit first_known = 1'b0;
  longint unsigned first_zero = 0;
  int first_windows = 0;

  always @(posedge clk) begin
    if (loaded) begin
      if (!rst_n && !previous_low)
        edges_from_low = 0;
      else if (edges_from_low < 3)
        edges_from_low++;
      previous_low = !rst_n;

      // Outputs take their reset values at the third edge from the first low sample
      if (edges_from_low == 2)
        first_armed = 1'b1;

      // Words are accepted from the first pulse at or after the third edge that samples rst_n high
      if (!rst_n) begin
        high_edges = 0;
        first_known = 1'b0;
      end else if (high_edges < 3)
        high_edges++;
      if (first_armed && !first_known && high_edges >= 3 && lane_bx_start) begin
        first_known = 1'b1;
        first_zero = driven_cycle;
      end
    end
  end

  task automatic check_first_window(input longint unsigned now);
    if (!first_armed)
      return;
    if (first_known && now == first_zero + WINDOW_OFFSET) begin
      if (cluster_first !== 1'b1)
        fail($sformatf("no cluster_first in cycle 75 of the first crossing after the reset (cycle 0 at %0d)",
                       first_zero));
      $display("cycle %0d: first window after the core reset, cycle 75 of the crossing from %0d", now, first_zero);
      first_windows++;
      first_armed = 1'b0;
    end else if ({cluster_first, cluster_valid, cluster_word} !== '0) begin
      if (first_known)
        fail($sformatf("cluster outputs %0d cycles after cycle 0 of the first crossing after the reset (at %0d): %s",
                       now - first_zero, first_zero, describe({cluster_first, cluster_valid, cluster_word})));
      else
        fail($sformatf("cluster outputs after a core reset, before the first accepted crossing: %s",
                       describe({cluster_first, cluster_valid, cluster_word})));
    end
  endtask

  task automatic check_crossing_timing(input longint unsigned now);
    if (cluster_first) begin
      if (crossing_zero.size() == 0)
        fail("cluster_first with no crossing in flight");
      else begin
        longint unsigned zero;
        zero = crossing_zero.pop_front();
        if (now - zero != WINDOW_OFFSET)
          fail($sformatf("cluster_first %0d cycles after cycle 0 of the crossing at %0d, not 75", now - zero, zero));
        if (int'(now + SLOTS - 1 - zero) > max_latency)
          max_latency = int'(now + SLOTS - 1 - zero);
      end
    end else if (crossing_zero.size() != 0 && crossing_zero[0] + WINDOW_OFFSET <= now) begin
      fail($sformatf("no cluster_first for the crossing whose cycle 0 was %0d", crossing_zero[0]));
      void'(crossing_zero.pop_front());
    end
  endtask

  // Output comparison in every cycle
  int window_pointer = 0;
  int window_instance = 0;
  bit match_primary = 1'b1;
  bit match_alternative = 1'b1;
  string mismatch_primary;
  string mismatch_alternative;
  int clear_pointer = 0;

  function automatic string describe(input logic [73:0] value);
    return $sformatf("first %0d valid %0d E %0d Ex %0d Ey %0d (word %018h)", value[73], value[72], value[19:0],
                     $signed(value[45:20]), $signed(value[71:46]), value[71:0]);
  endfunction

  function automatic longint unsigned now_cycle();
    return cycle;
  endfunction

  task automatic finish_window(input int line, input longint unsigned start);
    int chosen;
    int group;
    longint unsigned sample;
    chosen = 0;
    group = int'(expected[line][111:96]);
    sample = start - WINDOW_OFFSET + 1;
    if (expected[line][112]) begin
      if (match_primary && match_alternative)
        chosen = 0;
      else if (match_primary) begin
        if (group_switched[group])
          fail($sformatf("crossing at %0d went back to the old configuration of write %0d", sample - 1, group));
        if (sample > group_done[group])
          fail($sformatf("crossing at %0d used the old configuration after write %0d completed at cycle %0d",
                         sample - 1, group, group_done[group]));
        chosen = 0;
      end else if (match_alternative) begin
        if (sample < group_start[group])
          fail($sformatf("crossing at %0d used the new configuration of write %0d before it began",
                         sample - 1, group));
        if (!group_switched[group]) begin
          switches++;
          $display("cycle %0d: write %0d (cycles %0d to %0d) takes effect from the crossing at %0d", now_cycle(),
                   group, group_start[group], group_done[group], sample - 1);
        end
        group_switched[group] = 1'b1;
        chosen = 1;
      end else begin
        fail($sformatf("window from cycle %0d matches neither configuration of write %0d", start, group));
        $display("  old configuration: %s", mismatch_primary);
        $display("  new configuration: %s", mismatch_alternative);
      end
    end
    add_counters(expected[line + 18 * chosen + 17][95:0]);
    if (expected[line + 18 * chosen][114]) begin
      measured_windows++;
      measured_accepted += expected[line + 18 * chosen][95:80];
    end
    windows_checked++;
    match_primary = 1'b1;
    match_alternative = 1'b1;
  endtask

  task automatic check_outputs(input longint unsigned now);
    logic [73:0] seen;
    bit in_window;
    seen = {cluster_first, cluster_valid, cluster_word};
    in_window = 1'b0;

    while (clear_pointer < clear_cycle.size() && clear_cycle[clear_pointer] <= now) begin
      clear_counters();
      clear_pointer++;
    end

    if (window_pointer < window_line.size()) begin
      int line;
      longint unsigned start;
      line = window_line[window_pointer];
      start = expected[line][47:0] + FRAME * window_instance;
      if (now >= start && now < start + SLOTS) begin
        int slot;
        logic [73:0] primary;
        in_window = 1'b1;
        slot = int'(now - start);
        primary = expected[line + 1 + slot][73:0];
        if (expected[line][112]) begin
          logic [73:0] alternative;
          alternative = expected[line + 19 + slot][73:0];
          if (seen !== primary && match_primary) begin
            match_primary = 1'b0;
            mismatch_primary = $sformatf("slot %0d expected %s, seen %s", slot, describe(primary), describe(seen));
          end
          if (seen !== alternative && match_alternative) begin
            match_alternative = 1'b0;
            mismatch_alternative = $sformatf("slot %0d expected %s, seen %s", slot, describe(alternative),
                                             describe(seen));
          end
        end else if (seen !== primary)
          fail($sformatf("window from cycle %0d slot %0d: expected %s, seen %s", start, slot, describe(primary),
                         describe(seen)));
        if (slot == SLOTS - 1) begin
          int count;
          finish_window(line, start);
          count = int'(expected[line + 17][127:96]);
          if (count == 0)
            window_instance++;
          else if (window_instance + 1 < count)
            window_instance++;
          else begin
            window_pointer++;
            window_instance = 0;
          end
        end
      end
    end
    windows_done = window_pointer >= window_line.size() ||
                   (expected[window_line[window_pointer] + 17][127:96] == 0);

    if (!in_window && seen !== '0)
      fail($sformatf("outputs outside a window: %s", describe(seen)));
    check_first_window(now);
    check_crossing_timing(now);
  endtask

  // Stimulus and output check, both at the falling edge of clk
  initial begin
    int line;
    longint unsigned repeats;
    wait (loaded);
    match_primary = 1'b1;
    match_alternative = 1'b1;
    line = 1;
    repeats = 0;
    cycle = 0;
    forever begin
      logic [287:0] value;
      @(negedge clk);
      if (line > stimulus_lines) begin
        value = '0;
        value[232] = 1'b1;
        stimulus_done = 1'b1;
      end else
        value = stimulus[line];

      // Hold a barrier line until the APB script releases it
      if (line <= stimulus_lines && value[235] && !barrier_released[value[255:240]]) begin
        if (cycle >= check_from && {cluster_first, cluster_valid, cluster_word} !== '0)
          fail("outputs while the stimulus waits at a barrier");
        lane_word = value[32*LANES-1:0];
        lane_valid = value[224 +: LANES];
        stimulus_rst_n = value[232];
        lane_bx_start = value[233];
        driven_cycle = cycle;
        continue;
      end

      if (cycle >= check_from)
        check_outputs(cycle);
      lane_word = value[32*LANES-1:0];
      lane_valid = value[224 +: LANES];
      stimulus_rst_n = value[232];
      lane_bx_start = value[233];
      driven_cycle = cycle;
      if (value[234]) begin
        measured_words += $countones(value[224 +: LANES]);
        if (measured_first_ns == 0.0)
          measured_first_ns = $realtime;
        measured_last_ns = $realtime;
      end
      if (cycle % 20000 == 0)
        $display("cycle %0d: %0d windows checked, %0d errors", cycle, windows_checked, errors);
      cycle++;
      if (line <= stimulus_lines) begin
        repeats++;
        if (repeats >= stimulus[line][287:256]) begin
          line++;
          repeats = 0;
        end
      end
    end
  end

  // APB master
  task automatic apb_setup(input logic write, input logic [11:0] address, input logic [31:0] data);
    apb_busy = 1'b1;
    accesses++;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : $urandom;
  endtask

  task automatic apb_complete(output logic [31:0] read_data, output logic error_response);
    int waited;
    @(posedge pclk);
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    while (!apb_pready) begin
      @(negedge pclk);
      waited++;
      if (waited > ACCESS_TIMEOUT) begin
        fail($sformatf("no PREADY for the access to %03h", apb_paddr));
        break;
      end
    end
    read_data = apb_prdata;
    error_response = apb_pslverr;
    response_edge = pclk_edges;
    @(posedge pclk);
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (apb_pready)
      fail("PREADY high for more than one cycle");
    apb_busy = 1'b0;
  endtask

  // APB reset asserted now and held for 3 + width falling edges; outputs idle once it has acted
  task automatic apb_reset_hold(input int width);
    presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    for (int edge_count = 1; edge_count <= 3 + width; edge_count++) begin
      @(negedge pclk);
      if (edge_count >= 4 && (apb_pready || apb_pslverr || apb_prdata != 0))
        fail("APB outputs not idle during the APB reset");
    end
    presetn = 1'b1;
    apb_busy = 1'b0;
  endtask

  // Core reset some time after the next rising pclk edge, which samples the setup phase
  task automatic core_reset_after_setup(input real delay_ns, input int width);
    fork
      begin
        @(posedge pclk);
        #(delay_ns);
        @(negedge clk);
        override_rst_n = 1'b0;
        clear_counters();
        repeat (width) @(negedge clk);
        override_rst_n = 1'b1;
      end
    join_none
  endtask

  always @(posedge pclk)
    pclk_edges <= pclk_edges + 1;

  // Core reset some time after the next rising pclk edge, of width_ns or of a number of clk cycles
  task automatic short_reset(input real delay_ns, input real width_ns, input int cycles);
    @(posedge pclk);
    #(delay_ns);
    if (cycles != 0)
      @(negedge clk);
    override_rst_n = 1'b0;
    reset_fall_edge = pclk_edges;
    clear_counters();
    if (cycles != 0)
      repeat (cycles) @(negedge clk);
    else
      #(width_ns);
    override_rst_n = 1'b1;
    reset_rise_edge = pclk_edges;
  endtask

  function automatic string pulse_name(input logic [7:0] flags, input int width);
    if (flags[6])
      return $sformatf("%0d clk cycle", width);
    return $sformatf("%0.1f ns", real'(width) / 1000.0);
  endfunction

  // Judge an access around a short core reset
  task automatic judge_reset_access(input bit write, input logic [11:0] address, input logic [31:0] read_data,
                                    input logic error_response, input logic [31:0] expect_data,
                                    input longint unsigned setup_edge, input string label);
    int after_rise;
    bit pending;
    reset_trials++;
    pending = response_edge > reset_fall_edge;
    after_rise = int'(response_edge) - int'(reset_rise_edge);
    if (!pending)
      reset_after_response++;
    else if (after_rise > latest_response)
      latest_response = after_rise;
    $display("%0.3f ns: %s: %s of %03h %s, response %0d pclk edges after rst_n rose", $realtime, label,
             access_name(write), address, error_response ? "failed" : "served", after_rise);

    // An access taken after the reset may be served in the usual time, any other answer follows the reset
    if (setup_edge > reset_rise_edge && !error_response) begin
      if (response_edge - setup_edge > ACCESS_EDGES)
        fail($sformatf("%s of %03h served %0d pclk edges after its setup phase, more than %0d", access_name(write),
                       address, response_edge - setup_edge, ACCESS_EDGES));
    end else if (pending && after_rise > RESET_RESPONSE_EDGES)
      fail($sformatf("%s of %03h answered %0d pclk edges after rst_n rose, more than %0d", access_name(write),
                     address, after_rise, RESET_RESPONSE_EDGES));

    if ((write || error_response) && read_data != 0)
      fail($sformatf("PRDATA %08h on a write or error response at %03h", read_data, address));
    if (error_response)
      reset_failed++;
    else begin
      reset_served++;
      if (!write && read_data != expect_data)
        fail($sformatf("read of %03h around a core reset returned %08h, expected %08h", address, read_data,
                       expect_data));
    end
    last_failed = error_response;
  endtask

  function automatic string access_name(input bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  function automatic bit counter_address(input logic [11:0] address);
    return address[11:2] >= 10'h008 && address[11:2] < 10'h008 + COUNTERS;
  endfunction

  task automatic run_operation(input logic [159:0] operation, output bit finished);
    byte kind;
    logic [7:0] flags;
    int parameter_value;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] expect_data;
    logic [31:0] mask;
    logic [31:0] read_data;
    logic error_response;
    kind = operation[159:152];
    flags = operation[151:144];
    parameter_value = int'(operation[143:128]);
    address = operation[107:96];
    data = operation[95:64];
    expect_data = operation[63:32];
    mask = operation[31:0];
    finished = 1'b0;

    if (flags[1]) begin
      @(posedge rst_n);
      #0.2;
    end

    case (kind)
      OP_WRITE, OP_READ, OP_READ_COUNTER, OP_READ_ID, OP_READ_UNLIKE: begin
        logic write;
        write = kind == OP_WRITE;
        if (write && parameter_value != 0)
          group_start[parameter_value] = cycle;
        apb_setup(write, address, data);
        apb_complete(read_data, error_response);
        if (write && parameter_value != 0)
          group_done[parameter_value] = cycle;
        if (!flags[2] && error_response != flags[0])
          fail($sformatf("%s of %03h ended with PSLVERR %0d, expected %0d", access_name(write), address,
                         error_response, flags[0]));
        if ((write || error_response) && read_data != 0)
          fail($sformatf("PRDATA %08h on a write or error response at %03h", read_data, address));
        if (write && !error_response && counter_address(address))
          counter_value[address[4:2]] = 0;
        if (kind == OP_READ && ((read_data ^ expect_data) & mask) != 0)
          fail($sformatf("read of %03h returned %08h, expected %08h", address, read_data, expect_data));
        if (kind == OP_READ_UNLIKE && ((read_data ^ expect_data) & mask) == 0)
          fail($sformatf("read of %03h returned %08h, a half that test mode must not have fetched", address,
                         read_data));
        if (kind == OP_READ_COUNTER && read_data != counter_value[data])
          fail($sformatf("counter at %03h reads %0d, expected %0d", address, read_data, counter_value[data]));
        if (kind == OP_READ_ID) begin
          id_lanes = int'(read_data[7:0]);
          if (read_data != expect_data)
            fail($sformatf("ID reads %08h, expected %08h", read_data, expect_data));
          $display("FIGURE lanes %0d", id_lanes);
        end
      end

      OP_WAIT_UNTIL:
        while (cycle < data)
          @(negedge pclk);

      OP_DEADLINE:
        if (cycle > data)
          fail($sformatf("APB script behind its schedule: cycle %0d passed the bound %0d", cycle, data));

      OP_RELEASE:
        barrier_released[data[7:0]] = 1'b1;

      OP_WAIT_PCLK:
        repeat (data) @(negedge pclk);

      OP_TEST_MODE: begin
        @(negedge clk);
        test_mode = data[0];
        repeat (4) @(negedge pclk);
      end

      OP_CORE_RESET_WRITE, OP_CORE_RESET_READ: begin
        $display("%0.3f ns: core reset of %0d cycles %0.1f ns into the %s of %03h", $realtime, parameter_value,
                 real'(mask) / 1000.0, access_name(kind == OP_CORE_RESET_WRITE), address);
        apb_setup(kind == OP_CORE_RESET_WRITE, address, data);
        core_reset_after_setup(real'(mask) / 1000.0, parameter_value);
        apb_complete(read_data, error_response);
        if (!error_response || read_data != 0)
          fail($sformatf("access during a core reset ended with PSLVERR %0d PRDATA %08h, expected 1 and 0",
                         error_response, read_data));
      end

      OP_CORE_RESET_PULSE: begin
        @(negedge clk);
        override_rst_n = 1'b0;
        clear_counters();
        repeat (data) @(negedge clk);
        override_rst_n = 1'b1;
        #0.2;
      end

      OP_SHORT_RESET_WRITE, OP_SHORT_RESET_READ: begin
        bit write;
        longint unsigned setup_edge;
        write = kind == OP_SHORT_RESET_WRITE;
        apb_setup(write, address, data);
        setup_edge = pclk_edges + 1;
        reset_pulse_done = 1'b0;
        fork
          begin
            short_reset(real'(mask) / 1000.0, real'(parameter_value) / 1000.0, flags[6] ? parameter_value : 0);
            reset_pulse_done = 1'b1;
          end
        join_none
        apb_complete(read_data, error_response);
        wait (reset_pulse_done);
        judge_reset_access(write, address, read_data, error_response, expect_data, setup_edge,
                           $sformatf("reset of %s %0.1f ns after the setup edge", pulse_name(flags, parameter_value),
                                     real'(mask) / 1000.0));
      end

      OP_RESET_THEN_WRITE, OP_RESET_THEN_READ: begin
        bit write;
        write = kind == OP_RESET_THEN_WRITE;
        short_reset(real'(mask) / 1000.0, real'(parameter_value) / 1000.0, flags[6] ? parameter_value : 0);

        // Setup phase sampled by the first rising pclk edge after the reset
        #0.5;
        apb_setup(write, address, data);
        apb_complete(read_data, error_response);
        judge_reset_access(write, address, read_data, error_response, expect_data, reset_rise_edge + 1,
                           $sformatf("first pclk cycle after a reset of %s", pulse_name(flags, parameter_value)));
      end

      // Wait until the next setup phase falls on the given pclk edge after rst_n rose or after the error response
      OP_RECOVER: begin
        longint unsigned target;
        target = reset_rise_edge + data;
        if (!flags[7] && last_failed && response_edge + data > target)
          target = response_edge + data;
        while (pclk_edges + 1 < target)
          @(negedge pclk);
        $display("%0.3f ns: next setup phase at pclk edge %0d after rst_n rose, %0d after the response", $realtime,
                 pclk_edges + 1 - reset_rise_edge, pclk_edges + 1 - response_edge);
      end

      OP_READ_EITHER: begin
        bit is_old;
        bit is_new;
        apb_setup(1'b0, address, 0);
        apb_complete(read_data, error_response);
        is_old = ((read_data ^ expect_data) & mask) == 0;
        is_new = ((read_data ^ data) & mask) == 0;
        if (error_response)
          fail($sformatf("read of %03h after the recovery ended with PSLVERR", address));
        else if (!is_old && !is_new)
          fail($sformatf("read of %03h returned %08h, neither the old %08h nor the new %08h", address, read_data,
                         expect_data, data));
        else if (flags[3] && !last_failed && !is_new)
          fail($sformatf("read of %03h returned the old %08h after the write of %08h ended without error", address,
                         read_data, data));
        else if (flags[4] && last_failed && !is_old)
          fail($sformatf("read of %03h returned %08h from a write that failed", address, read_data));
        else if (flags[5] && is_new != last_either_new)
          fail($sformatf("read of %03h returned the %s half of a word whose other half was %s", address,
                         is_new ? "new" : "old", last_either_new ? "new" : "old"));
        if (!flags[5])
          either_outcome[last_failed][is_new]++;
        last_either_new = is_new;
        $display("%0.3f ns: read of %03h returned the %s value %08h after a %s access", $realtime, address,
                 is_new ? "new" : "old", read_data, last_failed ? "failed" : "served");
      end

      OP_APB_RESET_WRITE, OP_APB_RESET_READ: begin
        $display("%0.3f ns: APB reset during the %s of %03h", $realtime,
                 access_name(kind == OP_APB_RESET_WRITE), address);
        if (parameter_value != 0)
          group_start[parameter_value] = cycle;
        apb_setup(kind == OP_APB_RESET_WRITE, address, data);
        @(posedge pclk);
        #0.3;
        apb_reset_hold(int'(mask));
        if (parameter_value != 0)
          group_done[parameter_value] = cycle;
      end

      OP_APB_RESET_PULSE: begin
        apb_busy = 1'b1;
        apb_reset_hold(int'(data));
      end

      OP_NOTE: begin
        string text;
        text = "";
        for (int position = 17; position >= 0; position--)
          if (operation[8*position +: 8] != 0)
            text = $sformatf("%s%c", text, operation[8*position +: 8]);
        $display("%0.3f ns, cycle %0d: %s", $realtime, cycle, text);
      end

      OP_END:
        finished = 1'b1;

      default:
        fail($sformatf("unknown script operation %0d", kind));
    endcase
  endtask

  initial begin
    bit finished;
    wait (loaded);

    // Bus in reset for five cycles; the first access comes in the first cycle after
    repeat (5) @(negedge pclk);
    presetn = 1'b1;
    for (int line = 1; line <= script_lines; line++) begin
      run_operation(script[line], finished);
      if (finished)
        break;
    end
    $display("%0.3f ns, cycle %0d: APB script done, %0d accesses", $realtime, cycle, accesses);
    apb_done = 1'b1;
  end

  // PREADY only answers an access
  always @(posedge pclk)
    if (loaded && presetn && !apb_busy && apb_pready)
      fail("PREADY outside an access");

  // End of run
  initial begin
    wait (loaded);
    wait (apb_done && stimulus_done && windows_done);
    repeat (2 * SLOTS + FRAME) @(negedge clk);
    for (int group = 1; group < GROUPS; group++)
      if (group_start[group] != '1 && group_done[group] == '1)
        fail($sformatf("write %0d never completed", group));
    if (max_latency == 0)
      fail("no output window seen");
    $display("%0d cycles, %0d windows checked, %0d configuration switches seen, %0d APB accesses", cycle,
             windows_checked, switches, accesses);
    $display("FIGURE latency_cycles %0d", max_latency);
    $display("%0d first windows after a core reset checked", first_windows);
    if (reset_trials != 0) begin
      $display("%0d accesses around a short core reset: %0d failed, %0d served, %0d answered before the reset",
               reset_trials, reset_failed, reset_served, reset_after_response);
      $display("Latest answer to a pending access %0d pclk edges after rst_n rose", latest_response);
    end
    if (either_outcome[0][0] + either_outcome[0][1] + either_outcome[1][0] + either_outcome[1][1] != 0)
      $display("Values read after them: %0d old and %0d new after an error, %0d new and %0d old after none",
               either_outcome[1][0], either_outcome[1][1], either_outcome[0][1], either_outcome[0][0]);
    if (measured_windows != 0) begin
      if (measured_words != measured_accepted)
        fail($sformatf("%0d words sent in the measured crossings, the model accepted %0d", measured_words,
                       measured_accepted));
      if (measured_accepted % measured_windows != 0)
        fail("measured crossings carry different numbers of words");
      $display("FIGURE cells_per_crossing %0d", measured_accepted / measured_windows);
      $display("FIGURE traffic_start_ns %0d", int'(measured_first_ns));
      $display("FIGURE traffic_end_ns %0d", int'(measured_last_ns));
    end
    if (errors != 0)
      $display("BENCH FAIL");
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
