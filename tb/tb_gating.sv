// Clock gating testbench

`timescale 1ns/1ps

module tb_gating;

  import ribs_bench_pkg::*;

  // Design ports
  logic        clk_core = 1'b0;
  logic        clk_rx = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_rx_n = 1'b0;
  logic        rst_hclk_n = 1'b0;
  logic [11:0] rx_i = 12'd0;
  logic [11:0] rx_q = 12'd0;
  logic        rx_valid = 1'b0;
  logic [31:0] evt_offset;
  logic [3:0]  evt_source;
  logic        evt_valid;
  logic        div_sync = 1'b0;
  logic [31:0] dpll_steer;
  logic [3:0]  dpll_stratum;
  logic        dpll_holdover;
  logic        dpll_lock = 1'b1;
  logic [23:0] dpll_phase_err = 24'h5A3C96;
  logic        ahb_hsel = 1'b0;
  logic [12:0] ahb_haddr = 13'd0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = 32'd0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  logic [7:0]  scan_out;

  iasi_ribs dut (
    .clk_core       (clk_core),
    .clk_rx         (clk_rx),
    .hclk           (hclk),
    .rst_core_n     (rst_core_n),
    .rst_rx_n       (rst_rx_n),
    .rst_hclk_n     (rst_hclk_n),
    .rx_i           (rx_i),
    .rx_q           (rx_q),
    .rx_valid       (rx_valid),
    .evt_offset     (evt_offset),
    .evt_source     (evt_source),
    .evt_valid      (evt_valid),
    .div_sync       (div_sync),
    .dpll_steer     (dpll_steer),
    .dpll_stratum   (dpll_stratum),
    .dpll_holdover  (dpll_holdover),
    .dpll_lock      (dpll_lock),
    .dpll_phase_err (dpll_phase_err),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ------------------------------------------------------------------
  // Run options and reporting

  string       test_name = "reset_first_access";
  string       case_name = "path";
  int unsigned seed = 1;
  bit          options_ready = 1'b0;

  initial begin : options
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    options_ready = 1'b1;
  end

  int    fail_count = 0;
  int    check_count = 0;
  string first_fail = "";

  function automatic void note(string message);
    $display("[%9.3f us] %s", $realtime / 1000.0, message);
  endfunction

  function automatic void fail(string message);
    fail_count++;
    if (fail_count == 1)
      first_fail = $sformatf("%s (at %0.3f us)", message, $realtime / 1000.0);
    if (fail_count <= 40)
      $display("[%9.3f us] FAIL %s", $realtime / 1000.0, message);
  endfunction

  function automatic void check(bit ok, string message);
    check_count++;
    if (!ok)
      fail(message);
  endfunction

  task automatic finish_run();
    note($sformatf("run %s: %0d checks, %0d failed", test_name, check_count, fail_count));
    if (fail_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failed checks, first: %s", fail_count, first_fail);
      $error("testbench run %s failed", test_name);
    end
    $finish;
  endtask

  // ------------------------------------------------------------------
  // Clocks

  // Start clk_core on a multiple of 4 ps and clk_rx 2 ps off that grid. Both periods are multiples of
  // 4 ps, so a clk_rx edge never meets a clk_core edge and every stamp is exact.
  real core_period = 12.5;
  localparam real CORE_OFFSET = 1.300;
  localparam real RX_OFFSET = 4.702;
  localparam real HCLK_OFFSET = 7.913;
  localparam real RX_PERIOD = 32.552;
  localparam real HCLK_PERIOD = 20.0;

  initial begin : clock_core_gen
    #(CORE_OFFSET);
    forever begin
      longint whole;
      whole = longint'(core_period * 1000.0);
      clk_core = 1'b1;
      #((whole / 2) / 1000.0);
      clk_core = 1'b0;
      #((whole - whole / 2) / 1000.0);
    end
  end

  initial begin : clock_rx_gen
    #(RX_OFFSET);
    forever begin
      clk_rx = 1'b1;
      #(16.276);
      clk_rx = 1'b0;
      #(16.276);
    end
  end

  // Stopping hclk holds it low from the end of its current period
  bit hclk_stop = 1'b0;

  initial begin : clock_hclk_gen
    #(HCLK_OFFSET);
    forever begin
      if (hclk_stop)
        wait (!hclk_stop);
      hclk = 1'b1;
      #(HCLK_PERIOD / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD / 2.0);
    end
  end

  // Bus clock: hclk, or clk_core while scan_mode moves the slave onto it
  bit   bus_on_core = 1'b0;
  logic bus_clock;

  assign bus_clock = bus_on_core ? clk_core : hclk;

  // Count clk_core edges, and those since rst_core_n rose. Local time is k - 2 after the k-th edge.
  longint core_cycle = 0;
  longint core_edges = 0;
  int     core_generation = 0;

  always @(posedge clk_core) begin
    core_cycle++;
    if (rst_core_n)
      core_edges++;
    else
      core_edges = 0;
  end

  task automatic wait_core(longint cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_until(longint cycle);
    while (core_cycle < cycle)
      @(posedge clk_core);
  endtask

  // ------------------------------------------------------------------
  // Case vectors and the table written by the bench

  logic [31:0] case_info [0:5];
  logic [47:0] setup_words [0:4095];
  logic [23:0] rx_vector [0:1023];
  logic [31:0] expect_first [0:255];
  logic [31:0] expect_phase [0:4095];
  logic [31:0] case_table [0:255];
  logic [31:0] case_replica [0:511];
  int          lanes = 0;
  int          window_samples;
  int          search_cycles;
  int          round_passes;

  // Table state that the next round will use, and that each round used
  logic [31:0] table_control [16];
  logic [31:0] table_threshold [16];
  logic [31:0] table_delay [16];
  logic [31:0] table_period [16];
  bit [15:0]   active_sources;

  // Thresholds at or above 1.5 x 130,048 are never exceeded
  localparam logic [31:0] THRESHOLD_NEVER = 32'h0003_FFFF;

  task automatic load_case();
    string folder;
    int count;
    folder = {"tests/cases/", case_name, "/"};
    $readmemh({folder, "info.hex"}, case_info);
    count = case_info[2];
    $readmemh({folder, "setup.hex"}, setup_words, 0, count - 1);
    $readmemh({folder, "rx_period.hex"}, rx_vector);
    $readmemh({folder, "expect_first.hex"}, expect_first);
    $readmemh({folder, "expect_phase.hex"}, expect_phase);
    window_samples = case_info[4];
    for (int i = 0; i < count; i++) begin
      int addr;
      addr = int'(setup_words[i][47:32]);
      if (addr >= 'h400 && addr < 'h800)
        case_table[(addr - 'h400) >> 2] = setup_words[i][31:0];
      else if (addr >= 'h800 && addr < 'h1000)
        case_replica[(addr - 'h800) >> 2] = setup_words[i][31:0];
    end

    // Keep the sources that the model finds in most windows, and block the rest
    active_sources = 16'd0;
    for (int s = 0; s < 16; s++) begin
      int found;
      found = 0;
      for (int p = 0; p < 256; p++)
        found += int'(expect_phase[16 * p + s][31]);
      active_sources[s] = found > 128;
    end
    note($sformatf("case %s: LANES %0d, window %0d samples, active sources %04h", case_name, case_info[0], window_samples, active_sources));
  endtask

  // Search result of source s in a window from decimated sample j0: {found, 15'b0, pos}
  function automatic logic [31:0] vector_result(int j0, int s);
    if (j0 < 16)
      return expect_first[16 * j0 + s];
    return expect_phase[16 * (j0 % 256) + s];
  endfunction

  // ------------------------------------------------------------------
  // Sample input and local time of each sample

  localparam int RING = 1 << 18;
  localparam int SAMPLES = 1 << 16;

  bit     rx_run = 1'b0;
  int     rx_k = 0;
  int     rx_guard = 0;
  longint rx_edge = 0;
  int     edge_count [RING];
  int     edge_generation [RING];
  longint stamp_edge [SAMPLES];

  // Take the local time first, then drive the next input, which the following edge captures
  always @(posedge clk_rx) begin : rx_driver
    int e;
    rx_edge++;
    e = int'(rx_edge % RING);
    edge_count[e] = int'(core_edges);
    edge_generation[e] = rst_core_n ? core_generation : -1;
    #1;
    if (!rst_rx_n) begin
      rx_k = 0;
      rx_guard = 8;
    end else if (rx_guard > 0) begin
      rx_guard--;
    end
    if (rst_rx_n && rx_run && rx_guard == 0) begin
      rx_valid <= 1'b1;
      rx_i <= rx_vector[rx_k % 1024][23:12];
      rx_q <= rx_vector[rx_k % 1024][11:0];

      // Decimated sample j ends with input 4j + 3. Its stamp, floor(l(c + 4 T_rx)) - 1, is k - 3 at edge c + 4.
      if (rx_k % 4 == 3 && rx_k / 4 < SAMPLES)
        stamp_edge[rx_k / 4] = rx_edge + 5;
      rx_k++;
    end else begin
      rx_valid <= 1'b0;
      rx_i <= 12'($urandom);
      rx_q <= 12'($urandom);
    end
  end

  function automatic int samples_taken();
    return rx_k / 4;
  endfunction

  // Stamp of decimated sample j, if taken in this run of core_time from a settled count
  function automatic bit sample_stamp(int j, output logic [31:0] stamp);
    longint e;
    stamp = 32'd0;
    if (j < 0 || j >= samples_taken() || j >= SAMPLES)
      return 1'b0;
    e = stamp_edge[j];
    if (e > rx_edge || rx_edge - e >= RING)
      return 1'b0;
    if (edge_generation[e % RING] != core_generation || edge_count[e % RING] < 3)
      return 1'b0;
    stamp = 32'(edge_count[e % RING] - 3);
    return 1'b1;
  endfunction

  // Find the window, from first sample low to high, whose local time reads ts
  function automatic int match_window(logic [31:0] ts, int low, int high, output int hits);
    int found;
    logic [31:0] stamps [256];
    found = -1;
    hits = 0;
    for (int j0 = low; j0 <= high; j0++) begin
      bit known;

      // The average moves t_window only a few units from 16 stamp(0), so skip far starts
      known = sample_stamp(j0, stamps[0]);
      if (!known || ts - (stamps[0] << 4) + 32'd4096 > 32'd8192)
        continue;
      for (int i = 1; i < 256 && known; i++)
        known = sample_stamp(j0 + i, stamps[i]);
      if (known && window_time(stamps) == ts) begin
        hits++;
        if (found < 0)
          found = j0;
      end
    end
    return found;
  endfunction

  // ------------------------------------------------------------------
  // Events

  typedef struct packed {
    logic [3:0]  source;
    logic [31:0] offset;
  } event_t;

  event_t      events [$];
  int          event_total = 0;
  logic [31:0] hold_offset;
  logic [3:0]  hold_source;
  bit          hold_known = 1'b0;

  always @(negedge clk_core) begin
    if (!rst_core_n) begin
      if (evt_valid !== 1'b0)
        fail("evt_valid is not low during rst_core_n");
      hold_known = 1'b0;
    end else if (evt_valid === 1'b1) begin
      event_t entry;
      if ($isunknown({evt_source, evt_offset}))
        fail("event outputs unknown with evt_valid");
      entry.source = evt_source;
      entry.offset = evt_offset;
      events.push_back(entry);
      event_total++;
      hold_offset = evt_offset;
      hold_source = evt_source;
      hold_known = 1'b1;
    end else if (evt_valid !== 1'b0) begin
      fail("evt_valid unknown");
    end else if (hold_known && (evt_offset !== hold_offset || evt_source !== hold_source)) begin
      fail($sformatf("event outputs moved to source %0d offset %08h without evt_valid", evt_source, evt_offset));
      hold_offset = evt_offset;
      hold_source = evt_source;
    end
  end

  // ------------------------------------------------------------------
  // DPLL outputs

  typedef struct packed {
    longint      edges;
    logic [36:0] value;
  } dpll_change_t;

  dpll_change_t dpll_changes [$];
  logic [36:0]  dpll_last = 37'd0;

  function automatic logic [36:0] dpll_now();
    return {dpll_steer, dpll_stratum, dpll_holdover};
  endfunction

  // Note each change with the clk_core edge that made it
  always @(negedge clk_core) begin
    logic [36:0] value;
    value = dpll_now();
    if (!rst_core_n) begin
      if (value !== 37'd0)
        fail($sformatf("DPLL outputs %010h during rst_core_n", value));
      dpll_last = 37'd0;
    end else if ($isunknown(value)) begin
      fail("DPLL outputs unknown");
    end else if (value != dpll_last) begin
      dpll_change_t entry;
      entry.edges = core_edges;
      entry.value = value;
      dpll_changes.push_back(entry);
      dpll_last = value;
    end
  end

  // ------------------------------------------------------------------
  // AHB master, one transfer at a time

  assign ahb_hready = ahb_hreadyout;

  int  transfers = 0;
  real address_time = 0.0;
  real transfer_end = 0.0;

  // The slave's outputs change on rising edges, so they are read at the falling edge
  task automatic bus_transfer(bit write, logic [12:0] addr, logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error);
    int waits;
    rdata = 32'd0;
    error = 1'b0;
    transfers++;

    // Hold the address phase until the bus is ready
    @(posedge bus_clock);
    #1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    forever begin
      @(negedge bus_clock);
      if (ahb_hreadyout === 1'b1)
        break;
    end
    @(posedge bus_clock);
    #1;
    address_time = $realtime - 1.0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 13'($urandom);
    ahb_hwdata = write ? wdata : $urandom;

    // Data phase: wait cycles, then OKAY or a two-cycle ERROR
    waits = 0;
    forever begin
      @(negedge bus_clock);
      if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
        fail($sformatf("AHB response unknown at %04h", addr));
        error = 1'b1;
        break;
      end
      if (!ahb_hreadyout && ahb_hresp) begin
        @(negedge bus_clock);
        check(ahb_hreadyout && ahb_hresp, $sformatf("ERROR at %04h without its second cycle", addr));
        error = 1'b1;
        break;
      end
      if (ahb_hreadyout && ahb_hresp) begin
        fail($sformatf("ERROR at %04h without its first cycle", addr));
        error = 1'b1;
        break;
      end
      if (ahb_hreadyout) begin
        if (write)
          check(ahb_hrdata === 32'd0, $sformatf("HRDATA %08h in the last cycle of a write", ahb_hrdata));
        else
          rdata = ahb_hrdata;
        break;
      end
      check(ahb_hrdata === 32'd0, $sformatf("HRDATA %08h during wait cycles at %04h", ahb_hrdata, addr));
      waits++;
      if (waits > 100) begin
        fail($sformatf("transfer at %04h waited more than 100 cycles", addr));
        error = 1'b1;
        break;
      end
    end
    @(posedge bus_clock);
    #1;
    ahb_hwdata = $urandom;
    transfer_end = $realtime;
  endtask

  task automatic read_reg(logic [12:0] addr, output logic [31:0] value, output bit ok);
    bit error;
    bus_transfer(1'b0, addr, 32'd0, value, error);
    ok = !error;
  endtask

  // Read and require OKAY
  task automatic read_ok(logic [12:0] addr, output logic [31:0] value);
    bit ok;
    read_reg(addr, value, ok);
    check(ok, $sformatf("read of %04h ended with ERROR", addr));
  endtask

  task automatic write_ok(logic [12:0] addr, logic [31:0] data);
    logic [31:0] unused;
    bit error;
    bus_transfer(1'b1, addr, data, unused, error);
    check(!error, $sformatf("write of %08h to %04h ended with ERROR", data, addr));
  endtask

  task automatic expect_read(logic [12:0] addr, logic [31:0] expected, string what);
    logic [31:0] value;
    bit ok;
    read_reg(addr, value, ok);
    if (!ok)
      fail($sformatf("%s: read of %04h ended with ERROR", what, addr));
    else
      check(value === expected, $sformatf("%s: %04h read %08h, expected %08h", what, addr, value, expected));
  endtask

  // Slave reset response: HREADYOUT low and HRESP high in reset, then one cycle of both high
  bit leaving_reset = 1'b0;
  int leave_cycles = 0;

  always @(negedge hclk) begin
    if (!bus_on_core && !scan_mode) begin
      if (!rst_hclk_n) begin
        check(ahb_hreadyout === 1'b0 && ahb_hresp === 1'b1,
              $sformatf("AHB response %b/%b during rst_hclk_n, expected 0/1", ahb_hreadyout, ahb_hresp));
        leaving_reset = 1'b1;
        leave_cycles = 0;
      end else if (leaving_reset) begin
        if (ahb_hreadyout === 1'b0 && ahb_hresp === 1'b1) begin
          leave_cycles++;
          if (leave_cycles > 4) begin
            fail("slave still answers as in reset four cycles after rst_hclk_n rose");
            leaving_reset = 1'b0;
          end
        end else begin
          check(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b1,
                $sformatf("AHB response %b/%b on leaving rst_hclk_n, expected one cycle of 1/1", ahb_hreadyout, ahb_hresp));
          leaving_reset = 1'b0;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Resets

  // Round in this run of core_time, its window and the table that it used
  int          round_index = 0;
  logic [31:0] round_ts;
  int          round_first = -1;
  longint      round_seen = 0;
  logic [31:0] round_control [16];
  logic [31:0] round_threshold [16];
  logic [31:0] round_delay [16];
  logic [31:0] round_period [16];
  logic [31:0] last_ts = 32'd0;
  int          next_low = 0;

  int core_resets_count = 0;

  task automatic core_reset_assert();
    rst_core_n = 1'b0;
    core_generation++;
  endtask

  // Release in the low phase of clk_core, far from a rising edge
  task automatic core_reset_release();
    @(negedge clk_core);
    #2;
    rst_core_n = 1'b1;
    dpll_changes.delete();
    events.delete();
    round_index = 0;
    last_ts = 32'd0;
    core_resets_count = (core_resets_count + 1) % 16;
  endtask

  // Each reset at the specification's minimum length
  task automatic pulse_core_reset();
    @(negedge clk_core);
    #2;
    core_reset_assert();
    #(32 * 12.5 - 3.0);
    core_reset_release();
  endtask

  task automatic pulse_rx_reset();
    rst_rx_n = 1'b0;
    #(16 * RX_PERIOD);
    rst_rx_n = 1'b1;
  endtask

  task automatic pulse_hclk_reset();
    @(posedge hclk);
    #2;
    rst_hclk_n = 1'b0;
    repeat (16) @(posedge hclk);
    #2;
    rst_hclk_n = 1'b1;
    core_resets_count = 1;
  endtask

  task automatic pulse_div_sync();
    @(posedge clk_core);
    #1;
    div_sync = 1'b1;
    repeat (2) @(posedge clk_core);
    #1;
    div_sync = 1'b0;
    wait_core(20);
  endtask

  // ------------------------------------------------------------------
  // Selection model, release 2.1 rules

  int          hyst = 1;
  int          min_count = 4;
  int          sel_source;
  bit          sel_valid;
  bit          holdover;
  int          streak_source;
  int          streak;
  int          quiet;
  logic [31:0] drift;
  logic [31:0] steer;
  logic [3:0]  steer_stratum;
  int          switch_count;
  logic [4:0]  slot_select [4];
  logic [31:0] slot_time [4];
  bit          slot_time_known [4];
  logic [31:0] arrivals [16][$];
  int          event_expected_total;

  function automatic void selection_reset();
    sel_source = 0;
    sel_valid = 1'b0;
    holdover = 1'b1;
    streak_source = -1;
    streak = 0;
    quiet = 0;
    drift = 32'd0;
    steer = 32'd0;
    steer_stratum = 4'd0;
    switch_count = 0;
    event_expected_total = 0;
    for (int k = 0; k < 4; k++) begin
      slot_select[k] = 5'd0;
      slot_time[k] = 32'd0;
      slot_time_known[k] = 1'b1;
    end
    for (int s = 0; s < 16; s++)
      arrivals[s].delete();
  endfunction

  // Update at the end of a round, and tell whether the selection changed
  function automatic bit select_round(bit [15:0] qualified, logic [31:0] controls [16], logic [31:0] round_arrival [16],
                                      logic [31:0] periods [16], output bit update);
    int effective;
    int candidate;
    bit was_valid;
    int was_source;
    bit taken;
    effective = hyst == 0 ? 1 : hyst;
    was_valid = sel_valid;
    was_source = sel_source;

    // Candidate: qualified source of lowest stratum, lowest number among equals
    candidate = -1;
    for (int s = 0; s < 16; s++)
      if (qualified[s] && (candidate < 0 || controls[s][7:4] < controls[candidate][7:4]))
        candidate = s;

    // Consecutive rounds of one challenger
    if (candidate >= 0 && (!sel_valid || candidate != sel_source)) begin
      streak = (streak > 0 && streak_source == candidate) ? streak + 1 : 1;
      streak_source = candidate;
    end else begin
      streak = 0;
    end
    taken = candidate >= 0 && (!sel_valid || candidate != sel_source) && streak >= effective;
    if (taken) begin
      sel_source = candidate;
      sel_valid = 1'b1;
      holdover = 1'b0;
      streak = 0;
    end
    update = taken || (sel_valid && qualified[sel_source]);

    // Holdover after HYST rounds without a steering update
    if (update) begin
      quiet = 0;
    end else begin
      if (quiet < 15)
        quiet++;
      if (sel_valid && quiet >= effective) begin
        sel_valid = 1'b0;
        holdover = 1'b1;
      end
    end

    // Steering word and fit of the selected source over its last entries in age order
    if (update) begin
      logic [31:0] entries [64];
      logic signed [127:0] denominator;
      logic [31:0] fitted;
      int count;
      steer = round_arrival[sel_source];
      steer_stratum = controls[sel_source][7:4];
      count = arrivals[sel_source].size() > 64 ? 64 : arrivals[sel_source].size();
      for (int i = 0; i < count; i++)
        entries[i] = arrivals[sel_source][arrivals[sel_source].size() - count + i];
      if (count >= min_count && drift_fit(entries, count, periods[sel_source], fitted, denominator))
        drift = fitted;
    end else if (holdover) begin
      steer = drift;
    end
    return (sel_valid != was_valid) || (sel_valid && was_valid && sel_source != was_source);
  endfunction

  // ------------------------------------------------------------------
  // Bring-up and table

  logic [31:0] ctrl_value = CTRL_RESET;

  function automatic logic [31:0] config_value();
    return {8'd0, 8'd64, 8'd16, 8'(lanes)};
  endfunction

  // Power-on: every reset at once, released hclk first, then the core, then clk_rx
  task automatic bring_up();
    logic [31:0] value;
    rx_run = 1'b1;
    selection_reset();
    core_generation = 1;
    repeat (20) @(posedge hclk);
    #3;
    rst_hclk_n = 1'b1;
    repeat (40) @(posedge clk_core);
    core_reset_release();
    core_resets_count = 1;
    repeat (24) @(posedge clk_rx);
    #5;
    rst_rx_n = 1'b1;
    repeat (30) @(posedge hclk);
    expect_read(REG_ID, ID_VALUE, "power-on");
    read_ok(REG_CONFIG, value);
    lanes = value[7:0];
    search_cycles = 4 * (512 + lanes);
    round_passes = 64 * (512 + lanes);
    check(lanes == int'(case_info[0]), $sformatf("CONFIG gives LANES %0d, the vectors were made for %0d", lanes, case_info[0]));
    check(window_samples == 512 + 4 * lanes, $sformatf("case window of %0d samples at LANES %0d", window_samples, lanes));
    check(value == config_value(), $sformatf("CONFIG read %08h", value));
    note($sformatf("resets released, CONFIG %08h", value));
  endtask

  // Write the table words 0 to 3 of every source and the replicas of the active sources. A blocked
  // source takes source 0's replica and the never-exceeded threshold, so that no unwritten replica is read.
  task automatic write_table();
    bit [15:0] replicas;
    int writes;
    replicas = 16'd0;
    writes = 0;
    for (int s = 0; s < 16; s++) begin
      table_control[s] = case_table[16 * s];
      table_threshold[s] = case_table[16 * s + 1];
      table_delay[s] = case_table[16 * s + 2];
      table_period[s] = case_table[16 * s + 3];
      if (active_sources[s]) begin
        replicas[table_control[s][11:8]] = 1'b1;
      end else begin
        table_control[s][11:8] = case_table[16 * 0][11:8];
        table_threshold[s] = THRESHOLD_NEVER;
      end
      write_ok(SRCTAB_BASE + 13'(64 * s), table_control[s]);
      write_ok(SRCTAB_BASE + 13'(64 * s + 4), table_threshold[s]);
      write_ok(SRCTAB_BASE + 13'(64 * s + 8), table_delay[s]);
      write_ok(SRCTAB_BASE + 13'(64 * s + 12), table_period[s]);
      writes += 4;
    end
    replicas[case_table[0][11:8]] = 1'b1;
    for (int r = 0; r < 16; r++) begin
      if (!replicas[r])
        continue;
      for (int w = 0; w < 32; w++)
        write_ok(REPLICA_BASE + 13'(128 * r + 4 * w), case_replica[32 * r + w]);
      writes += 32;
    end
    note($sformatf("table and replicas %04h written, %0d writes", replicas, writes));
  endtask

  function automatic logic [31:0] ctrl_word(bit run);
    return {9'd0, 7'(min_count), 4'd0, 4'(hyst), 7'd0, run};
  endfunction

  task automatic write_ctrl(bit run);
    ctrl_value = ctrl_word(run);
    write_ok(REG_CTRL, ctrl_value);
  endtask

  task automatic write_control(int s, logic [31:0] value);
    table_control[s] = value;
    write_ok(SRCTAB_BASE + 13'(64 * s), value);
  endtask

  task automatic write_threshold(int s, logic [31:0] value);
    table_threshold[s] = value;
    write_ok(SRCTAB_BASE + 13'(64 * s + 4), value);
  endtask

  // ------------------------------------------------------------------
  // Rounds

  // Wait for WINDOW_TS to move, which marks the start of a round, and find its window
  task automatic wait_round_start();
    logic [31:0] value;
    bit ok;
    int hits;
    int high;
    forever begin
      read_reg(REG_WINDOW_TS, value, ok);
      if (ok && value != last_ts)
        break;
      #(1000.0);
    end
    round_index++;
    round_seen = core_cycle;
    round_ts = value;
    last_ts = value;
    for (int s = 0; s < 16; s++) begin
      round_control[s] = table_control[s];
      round_threshold[s] = table_threshold[s];
      round_delay[s] = table_delay[s];
      round_period[s] = table_period[s];
    end
    high = samples_taken() - 256;
    round_first = match_window(value, next_low, high, hits);
    note($sformatf("round %0d started, WINDOW_TS %08h, window from sample %0d (samples %0d to %0d searched)",
                   round_index, value, round_first, next_low, high));
    check(hits == 1, $sformatf("round %0d: WINDOW_TS %08h hits %0d windows of samples %0d to %0d, expected one",
                               round_index, value, hits, next_low, high));
    if (round_first >= 0) begin
      check(samples_taken() >= round_first + window_samples,
            $sformatf("round %0d started before its window from sample %0d was full", round_index, round_first));
      next_low = round_first + window_samples;
    end
  endtask

  // Latest core cycle, counted from the round start seen, at which a source 0 to 2 event or lookup can come
  function automatic longint lookups_done();
    return round_seen + 4 * search_cycles + 2600;
  endfunction

  // Wait for ROUND_COUNT to reach the round, then check everything that the round set. The registers
  // that the next round's events move are read first, long before its first event can come.
  task automatic settle_round(string what, bit last);
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] found_word;
    logic [31:0] round_arrival [16];
    logic [31:0] expected_word;
    bit [15:0] found;
    bit [15:0] qualified;
    bit update;
    bit change;
    bit ok;
    int expected_events;

    // Expected results from the model's vectors for the matched window
    found = 16'd0;
    qualified = 16'd0;
    for (int s = 0; s < 16; s++) begin
      logic [31:0] result;
      result = vector_result(round_first, s);
      round_arrival[s] = arrival(round_ts, result[15:0], round_delay[s]);
      found[s] = round_first >= 0 && result[31] && !(round_threshold[s][17:0] >= 18'd195072);
      qualified[s] = found[s] && round_control[s][0] && round_control[s][7:4] != 4'd15;
    end

    // Wait for the update edge. The start was seen at most a settle's reads late.
    wait_until(round_seen + round_passes - 3000);
    forever begin
      read_reg(REG_STATUS, status, ok);
      if (ok && status[31:16] == 16'(round_index))
        break;
      #(400.0);
    end
    wait_core(200);

    // Events in source order, each with the arrival from WINDOW_TS, the position and the delay
    expected_events = 0;
    for (int s = 0; s < 16; s++) begin
      if (!found[s])
        continue;
      expected_events++;
      if (events.size() == 0) begin
        fail($sformatf("%s: no event from source %0d, expected offset %08h", what, s, round_arrival[s]));
        continue;
      end
      begin
        event_t entry;
        entry = events.pop_front();
        check(entry.source == 4'(s) && entry.offset == round_arrival[s],
              $sformatf("%s: event from source %0d offset %08h, expected source %0d offset %08h",
                        what, entry.source, entry.offset, s, round_arrival[s]));
      end
      arrivals[s].push_back(round_arrival[s]);
    end
    while (events.size() > 0) begin
      event_t entry;
      entry = events.pop_front();
      fail($sformatf("%s: unexpected event from source %0d offset %08h", what, entry.source, entry.offset));
    end
    event_expected_total += expected_events;

    // Selection, the record and the DPLL port
    change = select_round(qualified, round_control, round_arrival, round_period, update);
    if (change) begin
      int slot;
      switch_count++;
      slot = switch_count % 4;
      slot_select[slot] = {sel_valid, 4'(sel_source)};
      slot_time_known[slot] = 1'b0;
    end
    note($sformatf("%s: found %04h, qualified %04h, %0d events; selection %0d valid %0d holdover %0d, update %0d, change %0d",
                   what, found, qualified, expected_events, sel_source, sel_valid, holdover, update, change));

    // The DPLL outputs change once, at E + 1, which places the time of a change at 16 (k - 7)
    if (dpll_now() != {steer, steer_stratum, holdover})
      fail($sformatf("%s: DPLL outputs steer %08h stratum %0d holdover %0d, expected %08h %0d %0d",
                     what, dpll_steer, dpll_stratum, dpll_holdover, steer, steer_stratum, holdover));
    check(dpll_changes.size() <= 1, $sformatf("%s: DPLL outputs changed %0d times in one update", what, dpll_changes.size()));
    if (change) begin
      if (dpll_changes.size() == 1) begin
        slot_time[switch_count % 4] = 32'(16 * (dpll_changes[0].edges - 7));
        slot_time_known[switch_count % 4] = 1'b1;
      end else begin
        fail($sformatf("%s: a change of the selection left the DPLL outputs as they were", what));
      end
    end
    dpll_changes.delete();

    // Event count and log state, before the next round's first event
    expect_read(REG_EVENT_COUNT, 32'(event_expected_total), what);
    for (int s = 0; s < 16; s++) begin
      int count;
      count = arrivals[s].size();
      expect_read(REG_LOG_STATE + 13'(4 * s), {12'd0, 4'd0, 2'd0, 6'(count % 64), 1'b0, 7'(count > 64 ? 64 : count)}, what);
      if (found[s])
        expect_read(LOG_BASE + 13'(256 * s + 4 * ((count - 1) % 64)), round_arrival[s], {what, ", log entry"});
    end
    check(events.size() == 0, $sformatf("%s: the next round's events came before the log state was read", what));

    // Registers that hold until the next update
    read_ok(REG_FOUND, found_word);
    check(found_word == {qualified, found}, $sformatf("%s: FOUND %08h, expected %08h", what, found_word, {qualified, found}));
    expected_word = {16'(round_index), 9'd0, 1'b1, holdover, sel_valid, 4'(sel_source)};
    check(status[6:0] == expected_word[6:0] && status[31:16] == expected_word[31:16],
          $sformatf("%s: STATUS %08h, expected %08h in bits 31:16 and 6:0", what, status, expected_word));
    read_ok(REG_ROUND_CYCLES, value);
    check(value >= round_passes && value <= round_passes + 1024,
          $sformatf("%s: ROUND_CYCLES %0d outside %0d to %0d", what, value, round_passes, round_passes + 1024));
    expect_read(REG_STEER, steer, what);
    if (last)
      expect_read(REG_WINDOW_TS, round_ts, what);
    check_record(what);
  endtask

  // Switch record against the bench's changes
  task automatic check_record(string what);
    expect_read(REG_SWITCH_COUNT, {12'd0, 4'(core_resets_count), 4'd0, 12'(switch_count)}, what);
    for (int k = 0; k < 4; k++) begin
      logic [31:0] value;
      expect_read(REG_SWITCH_SEL + 13'(8 * k), {27'd0, slot_select[k]}, what);
      read_ok(REG_SWITCH_TIME + 13'(8 * k), value);
      if (slot_time_known[k])
        check(value == slot_time[k], $sformatf("%s: SWITCH_TIME[%0d] %08h, expected %08h", what, k, value, slot_time[k]));
      else
        check(value[3:0] == 4'd0, $sformatf("%s: SWITCH_TIME[%0d] %08h with bits 3:0 set", what, k, value));
    end
  endtask

  // Wait for a full window, which stays waiting while RUN is clear
  task automatic wait_window_full();
    logic [31:0] value;
    do begin
      #(2000.0);
      read_ok(REG_STATUS, value);
    end while (!value[ST_WINDOW_FULL]);
  endtask

  // Every read-only register at its reset value, after rst_core_n and before div_sync
  task automatic check_reset_values(string what);
    expect_read(REG_ID, ID_VALUE, what);
    expect_read(REG_CONFIG, config_value(), what);
    expect_read(REG_STATUS, STATUS_RESET, what);
    expect_read(REG_ROUND_CYCLES, 32'd0, what);
    expect_read(REG_FOUND, 32'd0, what);
    expect_read(REG_STEER, 32'd0, what);
    expect_read(REG_DRIFT, 32'd0, what);
    expect_read(REG_DPLL_STATUS, 32'd0, what);
    expect_read(REG_EVENT_COUNT, 32'd0, what);
    expect_read(REG_WINDOW_TS, 32'd0, what);
    for (int s = 0; s < 16; s++)
      expect_read(REG_LOG_STATE + 13'(4 * s), 32'd0, what);
    expect_read(REG_SWITCH_COUNT, {12'd0, 4'(core_resets_count), 16'd0}, what);
    for (int k = 0; k < 4; k++) begin
      expect_read(REG_SWITCH_SEL + 13'(8 * k), 32'd0, what);
      expect_read(REG_SWITCH_TIME + 13'(8 * k), 32'd0, what);
    end
    check(dpll_now() === 37'd0, $sformatf("%s: DPLL outputs %010h before div_sync", what, dpll_now()));
  endtask

  // DPLL port and status after the first div_sync that follows rst_core_n
  task automatic check_phased(string what);
    logic [31:0] value;
    pulse_div_sync();
    wait_core(40);
    check(dpll_now() === {32'd0, 4'd0, 1'b1},
          $sformatf("%s: DPLL outputs %010h after div_sync, expected holdover with steer and stratum 0", what, dpll_now()));
    expect_read(REG_DPLL_STATUS, {7'd0, dpll_lock, dpll_phase_err}, what);
    read_ok(REG_STATUS, value);
    check(value[6:0] == 7'h60, $sformatf("%s: STATUS %08h after div_sync, expected PHASED and HOLDOVER only", what, value));
    dpll_changes.delete();
  endtask

  // ------------------------------------------------------------------
  // Register snapshot

  localparam int SNAPSHOT = 11 + 16 + 8;
  logic [31:0] snapshot [SNAPSHOT];

  function automatic logic [12:0] snapshot_address(int i);
    if (i < 11)
      return 13'(4 * (i + 1));
    if (i < 27)
      return REG_LOG_STATE + 13'(4 * (i - 11));
    return REG_SWITCH_SEL + 13'(4 * (i - 27));
  endfunction

  // Read every register from CONFIG to SWITCH_COUNT, LOG_STATE and the record, CTRL included
  task automatic take_snapshot();
    for (int i = 0; i < SNAPSHOT; i++)
      read_ok(snapshot_address(i), snapshot[i]);
  endtask

  task automatic compare_snapshot(string what);
    for (int i = 0; i < SNAPSHOT; i++) begin
      logic [31:0] value;
      logic [12:0] addr;
      addr = snapshot_address(i);
      if (addr == REG_CTRL)
        continue;
      read_ok(addr, value);
      check(value == snapshot[i], $sformatf("%s: %04h read %08h, held %08h before", what, addr, value, snapshot[i]));
    end
  endtask

  // ------------------------------------------------------------------
  // Writes and read-back of the writable registers

  // A spare table word (stored, no function) and a word of an unused replica
  localparam logic [12:0] SPARE_WORD = SRCTAB_BASE + 13'(64 * 15 + 4 * 9);
  localparam logic [12:0] SPARE_REPLICA = REPLICA_BASE + 13'(128 * 15 + 4 * 21);

  logic [31:0] spare_word_value;
  logic [31:0] spare_replica_value;

  task automatic write_spares();
    spare_word_value = $urandom;
    spare_replica_value = $urandom;
    write_ok(SPARE_WORD, spare_word_value);
    write_ok(SPARE_REPLICA, spare_replica_value);
  endtask

  task automatic read_back(string what);
    expect_read(REG_CTRL, ctrl_value, what);
    expect_read(SPARE_WORD, spare_word_value, what);
    expect_read(SPARE_REPLICA, spare_replica_value, what);
    for (int s = 0; s < 16; s++)
      expect_read(SRCTAB_BASE + 13'(64 * s), table_control[s], what);
  endtask

  // ------------------------------------------------------------------
  // Runs

  bit          log_entry_known = 1'b0;
  logic [31:0] log_entry;

  // One round of the case after power-on, then each reset alone at its minimum length with an access
  // in the first hclk cycle after it
  task automatic test_reset_first_access();
    logic [31:0] value;
    logic [31:0] unused;
    bit error;
    bit ok;
    int tries;
    bring_up();
    check_phased("power-on");
    write_table();
    write_spares();
    hyst = 1;
    min_count = 2;
    write_ctrl(1'b1);
    wait_round_start();

    // Stop after this round
    write_ctrl(1'b0);
    settle_round("round 1", 1'b1);
    log_entry_known = arrivals[0].size() > 0;
    if (log_entry_known)
      log_entry = arrivals[0][0];

    wait_window_full();
    take_snapshot();
    note("registers taken after round 1, a full window waiting");

    // rst_hclk_n alone: a CTRL write presented during it is taken in the first cycle after it
    fork
      pulse_hclk_reset();
    join_none
    wait (!rst_hclk_n);
    hyst = 3;
    min_count = 5;
    ctrl_value = ctrl_word(1'b0);
    bus_transfer(1'b1, REG_CTRL, ctrl_value, unused, error);
    check(rst_hclk_n, "write presented during rst_hclk_n was taken before the reset ended");
    check(!error, "CTRL write presented during rst_hclk_n ended with ERROR");
    write_spares();
    write_control(15, table_control[15] ^ 32'h0000_0F00);
    read_back("after rst_hclk_n");
    compare_snapshot("after rst_hclk_n");
    note("rst_hclk_n alone: first access OKAY, registers held, CORE_RESETS 1");

    // rst_rx_n alone keeps the waiting window, its time and every register
    pulse_rx_reset();
    hyst = 4;
    min_count = 6;
    ctrl_value = ctrl_word(1'b0);
    bus_transfer(1'b1, REG_CTRL, ctrl_value, unused, error);
    check(!error, "CTRL write in the first hclk cycle after rst_rx_n ended with ERROR");
    write_spares();
    write_control(15, table_control[15] ^ 32'h0000_0F00);
    read_back("after rst_rx_n");
    compare_snapshot("after rst_rx_n");
    note("rst_rx_n alone: first access OKAY, waiting window and registers held");

    // rst_core_n alone, with the inputs idle so that no window fills meanwhile
    rx_run = 1'b0;
    wait_core(100);
    fork
      pulse_core_reset();
    join_none
    repeat (6) @(posedge hclk);
    bus_transfer(1'b0, REG_CTRL, 32'd0, value, error);
    check(error, "CTRL read during rst_core_n ended with OKAY");
    check(!rst_core_n, "CTRL read during rst_core_n outlasted the reset");
    wait (rst_core_n);
    selection_reset();
    hyst = 2;
    min_count = 3;
    bus_transfer(1'b1, REG_CTRL, ctrl_word(1'b0), unused, error);
    note($sformatf("CTRL write in the first hclk cycle after rst_core_n ended with %s", error ? "ERROR" : "OKAY"));
    ctrl_value = error ? CTRL_RESET : ctrl_word(1'b0);

    // Retry reads until the ready flag is seen. The write counts only if it ended with OKAY.
    tries = 0;
    do begin
      read_reg(REG_CTRL, value, ok);
      tries++;
    end while (!ok && tries < 100);
    check(ok, "CTRL reads still end in ERROR 100 reads after rst_core_n");
    check(value == ctrl_value,
          $sformatf("CTRL read %08h after rst_core_n, the write in its first cycle ended with %s", value, error ? "ERROR" : "OKAY"));
    note($sformatf("first OKAY read after rst_core_n at try %0d", tries));
    check_reset_values("after rst_core_n");

    // The table, the replicas and the log entries survive
    read_back("table after rst_core_n");
    if (log_entry_known)
      expect_read(LOG_BASE, log_entry, "log entry after rst_core_n");
    ctrl_value = ctrl_word(1'b0);
    write_ok(REG_CTRL, ctrl_value);
    write_spares();
    read_back("after rst_core_n");
    check_phased("after rst_core_n");
  endtask

  // rst_core_n alone, RUN set by the first access that the slave takes after it, and the round that follows
  task automatic test_first_round_after_reset();
    logic [31:0] unused;
    bit error;
    int tries;
    int first_sample;
    longint release_edge;
    longint capture;
    bring_up();
    check_phased("power-on");
    write_table();
    hyst = 1;
    min_count = 2;
    write_ctrl(1'b0);

    // Let a window fill and wait before the reset, so that the round must not take it
    wait_window_full();
    pulse_core_reset();
    release_edge = rx_edge;
    first_sample = samples_taken();
    selection_reset();

    // Retry the write until the slave takes it
    tries = 0;
    do begin
      bus_transfer(1'b1, REG_CTRL, ctrl_word(1'b1), unused, error);
      tries++;
    end while (error && tries < 100);
    check(!error, "CTRL write still ends in ERROR 100 tries after rst_core_n");
    ctrl_value = ctrl_word(1'b1);
    note($sformatf("RUN set by try %0d after rst_core_n", tries));
    check_phased("after rst_core_n");

    // Find the first window after the reset. The FIFO takes samples from the fourth clk_rx edge after
    // the synchronized release, and a sample is written six edges after its capture, so the window
    // starts with a capture at most a few edges from the last one before the release.
    next_low = first_sample - 4;
    wait_round_start();
    capture = round_first >= 0 ? stamp_edge[round_first] - 4 : 0;
    note($sformatf("first window after rst_core_n starts at the capture %0d clk_rx edges after the last edge before the release", capture - release_edge));
    check(round_first >= 0 && capture >= release_edge && capture <= release_edge + 8,
          $sformatf("first window after rst_core_n starts with the capture at clk_rx edge %0d, the release came after edge %0d", capture, release_edge));
    write_ctrl(1'b0);
    settle_round("first round after rst_core_n", 1'b1);
    expect_read(REG_DRIFT, drift, "first round after rst_core_n");
  endtask

  // Back-to-back rounds in which sources found in one round are lost or unqualified in the next
  task automatic test_per_round_clears();
    logic [31:0] first_fit;
    bring_up();
    check_phased("power-on");
    write_table();
    hyst = 2;
    min_count = 2;
    write_ctrl(1'b1);

    // Round 1: sources 0 to 2 found and qualified
    wait_round_start();
    wait_until(lookups_done());
    write_threshold(0, THRESHOLD_NEVER);
    write_threshold(1, THRESHOLD_NEVER);
    write_control(2, table_control[2] & ~32'd1);
    settle_round("round 1", 1'b0);

    // Round 2: sources 0 and 1 lost, source 2 found but disabled, so no candidate
    wait_round_start();
    wait_until(lookups_done());
    write_threshold(0, case_table[1]);
    write_threshold(1, case_table[16 + 1]);
    write_control(2, table_control[2] | 32'd1);
    settle_round("round 2", 1'b0);

    // Round 3: the streak of source 0 starts again, so HYST = 2 selects nothing yet
    wait_round_start();
    settle_round("round 3", 1'b0);

    // Round 4 selects source 0 and fits its three entries
    wait_round_start();
    settle_round("round 4", 1'b0);
    check(sel_valid, "round 4 selected nothing");
    first_fit = drift;

    // Round 5 steers from source 0 again and fits four entries, after the sums of the first fit.
    // Lower HYST to 1 and lose every source for round 6.
    wait_round_start();
    hyst = 1;
    write_ctrl(1'b1);
    wait_until(round_seen + 8000);
    expect_read(REG_DRIFT, first_fit, "fit of round 4");
    wait_until(lookups_done());
    for (int s = 0; s < 3; s++)
      write_threshold(s, THRESHOLD_NEVER);
    settle_round("round 5", 1'b0);

    // Round 6 finds nothing, so the selection of source 0 is no longer qualified and HYST = 1 ends it in holdover
    wait_round_start();
    write_ctrl(1'b0);
    wait_until(round_seen + 8000);
    expect_read(REG_DRIFT, drift, "fit of round 5");
    settle_round("round 6", 1'b1);
    check(holdover, "round 6 did not enter holdover");
    wait_core(4000);
    expect_read(REG_DRIFT, drift, "after round 6");
    note($sformatf("DRIFT %08h after round 4, %08h after round 5", first_fit, drift));
  endtask

  // Shift mode with scan_en low after a round: the functional enables hold every register
  task automatic test_scan_enable_hold();
    logic [31:0] held;
    real functional_period;
    bring_up();
    check_phased("power-on");
    write_table();
    hyst = 1;
    min_count = 2;
    write_ctrl(1'b1);
    wait_round_start();
    write_ctrl(1'b0);
    settle_round("round 1", 1'b1);

    // Stop the inputs once the next window waits, so that no register has a reason to move
    wait_window_full();
    rx_run = 1'b0;
    hyst = 5;
    min_count = 9;
    write_ctrl(1'b0);
    held = ctrl_value;

    // Leave other data on the write paths than the registers hold
    write_spares();
    take_snapshot();

    // Hold the slave in reset, stop hclk, then raise scan_mode with both clocks low
    @(posedge hclk);
    #2;
    rst_hclk_n = 1'b0;
    repeat (4) @(posedge hclk);
    hclk_stop = 1'b1;
    #(2.0 * HCLK_PERIOD);
    functional_period = core_period;
    @(negedge clk_core);
    #1;
    bus_on_core = 1'b1;
    core_period = 50.0;
    repeat (8) @(posedge clk_core);
    @(negedge clk_core);
    #1;
    scan_mode = 1'b1;
    scan_en = 1'b0;
    note("scan_mode high, scan_en low, hclk stopped");

    // Idle with junk on the bus, then read every register on clk_core
    repeat (200) begin
      @(posedge clk_core);
      #1;
      ahb_hwdata = $urandom;
      ahb_haddr = 13'($urandom);
      ahb_hwrite = 1'($urandom);
    end
    expect_read(REG_ID, ID_VALUE, "shift mode");
    expect_read(REG_CTRL, held, "shift mode");
    compare_snapshot("shift mode");
    check(dpll_now() == {steer, steer_stratum, holdover}, $sformatf("DPLL outputs %010h in shift mode", dpll_now()));

    // Return to functional mode with the slave in reset, then release it
    @(negedge clk_core);
    #1;
    scan_mode = 1'b0;
    repeat (4) @(posedge clk_core);
    @(negedge clk_core);
    #1;
    bus_on_core = 1'b0;
    core_period = functional_period;
    hclk_stop = 1'b0;
    repeat (20) @(posedge hclk);
    #2;
    rst_hclk_n = 1'b1;
    repeat (10) @(posedge hclk);
    note("functional mode again");
    expect_read(REG_CTRL, held, "after shift mode");
    compare_snapshot("after shift mode");
    check(scan_out === 8'd0, $sformatf("scan_out %02h in functional mode", scan_out));

    // Writes take effect again
    hyst = 7;
    min_count = 11;
    write_ctrl(1'b0);
    write_spares();
    expect_read(REG_CTRL, ctrl_value, "write after shift mode");
    expect_read(SPARE_WORD, spare_word_value, "write after shift mode");
    expect_read(SPARE_REPLICA, spare_replica_value, "write after shift mode");
  endtask

  // ------------------------------------------------------------------
  // Record reads at the update edge

  // clk_core edge count at a time, and the hclk edge number of a time on the hclk grid
  function automatic longint core_at(real t);
    return longint'($floor((t - CORE_OFFSET) / 12.5)) + 1;
  endfunction

  function automatic longint hclk_at(real t);
    return longint'($floor((t - HCLK_OFFSET) / HCLK_PERIOD + 0.5)) + 1;
  endfunction

  function automatic real hclk_time(longint j);
    return HCLK_OFFSET + HCLK_PERIOD * real'(j - 1);
  endfunction

  // Tag dpll_phase_err with the clk_core edge count while the latency is measured
  bit tag_phase_err = 1'b0;

  always @(posedge clk_core) begin
    if (tag_phase_err) begin
      #1;
      dpll_phase_err = 24'(core_cycle);
    end
  end

  // Edge of the last DPLL output change and of each source's last event
  longint      update_cycle = 0;
  longint      update_edges = 0;
  logic [36:0] update_last = 37'd0;
  longint      event_cycle [16];

  always @(negedge clk_core) begin
    if (rst_core_n && !$isunknown(dpll_now()) && dpll_now() != update_last) begin
      update_cycle = core_cycle;
      update_edges = core_edges;
      update_last = dpll_now();
    end
    if (rst_core_n && evt_valid === 1'b1 && !$isunknown(evt_source))
      event_cycle[evt_source] = core_cycle;
  end

  // Serve edge of a read, less the clk_core edge count at its address edge. It depends on the hclk
  // edge mod 5 and on the hclk cycles since the last transfer ended, because the bridge's handshake
  // is still returning for a few cycles after a transfer.
  localparam int GAPS = 10;

  longint serve_latency [5][GAPS];
  bit     latency_known [5][GAPS];
  int     read_span = 0;
  longint latency_most = 0;

  function automatic int latency_gap(real address, real last_end);
    longint gap;
    gap = hclk_at(address) - hclk_at(last_end);
    return gap >= GAPS ? GAPS - 1 : int'(gap);
  endfunction

  typedef struct {
    logic [12:0] addr;
    longint      served;
    logic [31:0] value;
  } record_read_t;

  record_read_t record_reads [$];

  // Measure the latency with DPLL_STATUS. A value set on the pins after edge e is taken at the
  // next clk_div4 edge e + 1, held to e + 5, and so returned by a read served at e + 5.
  task automatic measure_latency();
    int known;
    tag_phase_err = 1'b1;
    wait_core(8);
    for (int i = 0; i < 320; i++) begin
      logic [31:0] value;
      longint start;
      longint address;
      longint tag;
      longint served;
      real last_end;
      int phase;
      int gap;
      repeat ($urandom_range(9)) @(posedge hclk);
      start = hclk_at($realtime);
      last_end = transfer_end;
      read_ok(REG_DPLL_STATUS, value);
      read_span = int'(hclk_at($realtime) - start) > read_span ? int'(hclk_at($realtime) - start) : read_span;
      address = core_at(address_time);
      tag = address + longint'(signed'(24'(value[23:0] - 24'(address))));
      served = tag + 5;
      phase = int'(hclk_at(address_time) % 5);
      gap = latency_gap(address_time, last_end);
      if (!latency_known[phase][gap]) begin
        serve_latency[phase][gap] = served - address;
        latency_known[phase][gap] = 1'b1;
        latency_most = served - address > latency_most ? served - address : latency_most;
      end else begin
        check(serve_latency[phase][gap] == served - address,
              $sformatf("DPLL_STATUS read at hclk phase %0d, gap %0d, served %0d edges after its address edge, %0d before",
                        phase, gap, served - address, serve_latency[phase][gap]));
      end
    end
    tag_phase_err = 1'b0;
    #1;
    dpll_phase_err = 24'h5A3C96;
    known = 0;
    for (int k = 0; k < 5; k++)
      for (int g = 0; g < GAPS; g++)
        known += latency_known[k][g];
    for (int k = 0; k < 5; k++)
      note($sformatf("read latency at hclk phase %0d by gap 2 to 9: %0d %0d %0d %0d %0d %0d %0d %0d", k,
                     serve_latency[k][2], serve_latency[k][3], serve_latency[k][4], serve_latency[k][5],
                     serve_latency[k][6], serve_latency[k][7], serve_latency[k][8], serve_latency[k][9]));
    note($sformatf("latency known for %0d phase and gap pairs, up to %0d hclk cycles a read", known, read_span));
  endtask

  task automatic record_read(logic [12:0] addr);
    record_read_t entry;
    real last_end;
    int phase;
    int gap;
    last_end = transfer_end;
    read_ok(addr, entry.value);
    phase = int'(hclk_at(address_time) % 5);
    gap = latency_gap(address_time, last_end);
    check(latency_known[phase][gap], $sformatf("no latency measured at hclk phase %0d, gap %0d", phase, gap));
    entry.addr = addr;
    entry.served = core_at(address_time) + serve_latency[phase][gap];
    record_reads.push_back(entry);
  endtask

  // Read slot k back to back around the predicted update edge, with one read placed at that edge
  task automatic read_around_update(int k, longint predicted);
    longint target_hclk;
    longint last_end_hclk;
    longint first_hclk;
    int count;
    bit found;
    wait_until(predicted - 120);
    record_reads.delete();

    // Read before it, SWITCH_SEL and SWITCH_TIME in turn
    count = 0;
    while (core_at($realtime + HCLK_PERIOD * real'(2 * read_span)) + latency_most < predicted) begin
      record_read((count % 2 == 0 ? REG_SWITCH_SEL : REG_SWITCH_TIME) + 13'(8 * k));
      count++;
    end

    // Find the first address edge whose read is served at the predicted edge
    last_end_hclk = hclk_at(transfer_end);
    first_hclk = hclk_at($realtime) + 2;
    found = 1'b0;
    for (target_hclk = first_hclk; target_hclk < first_hclk + 4 * read_span; target_hclk++) begin
      int phase;
      int gap;
      phase = int'(target_hclk % 5);
      gap = target_hclk - last_end_hclk >= GAPS ? GAPS - 1 : int'(target_hclk - last_end_hclk);
      if (latency_known[phase][gap] && core_at(hclk_time(target_hclk)) + serve_latency[phase][gap] == predicted) begin
        found = 1'b1;
        break;
      end
    end
    check(found, $sformatf("no hclk edge gives a read served at clk_core edge %0d", predicted));

    // Read at it, then after it
    while (hclk_at($realtime) < target_hclk - 2)
      @(posedge hclk);
    #1;
    record_read(REG_SWITCH_TIME + 13'(8 * k));
    for (int i = 0; i < 6; i++)
      record_read((i % 2 == 0 ? REG_SWITCH_SEL : REG_SWITCH_TIME) + 13'(8 * k));
  endtask

  // Each read up to the update edge returns the old slot, each later read the new one
  task automatic check_update_reads(string what, int k, logic [31:0] old_select, logic [31:0] old_time,
                                    logic [31:0] new_select, logic [31:0] new_time);
    int at_edge;
    int moves [2];
    logic [31:0] last [2];
    bit seen [2];
    at_edge = 0;
    moves = '{0, 0};
    seen = '{1'b0, 1'b0};
    foreach (record_reads[i]) begin
      record_read_t entry;
      bit is_time;
      logic [31:0] expected;
      entry = record_reads[i];
      is_time = entry.addr[2];
      expected = entry.served <= update_cycle ? (is_time ? old_time : old_select) : (is_time ? new_time : new_select);
      check((entry.served - update_cycle) % 4 == 0,
            $sformatf("%s: read served at clk_core edge %0d, off the clk_div4 grid of the update at %0d", what, entry.served, update_cycle));
      check(entry.value === expected,
            $sformatf("%s: %04h served %0d clk_div4 edges from the update read %08h, expected %08h (%s)", what, entry.addr,
                      (entry.served - update_cycle) / 4, entry.value, expected, entry.served <= update_cycle ? "old" : "new"));
      if (entry.served == update_cycle)
        at_edge++;
      if (seen[is_time] && entry.value !== last[is_time])
        moves[is_time]++;
      last[is_time] = entry.value;
      seen[is_time] = 1'b1;
    end
    check(at_edge > 0, $sformatf("%s: no read of slot %0d served at the update edge", what, k));
    check(moves[1] == 1, $sformatf("%s: SWITCH_TIME[%0d] changed %0d times in the reads", what, k, moves[1]));
    check(moves[0] == (old_select != new_select), $sformatf("%s: SWITCH_SEL[%0d] changed %0d times in the reads", what, k, moves[0]));
    note($sformatf("%s: slot %0d read %0d times, %0d at the update edge, SWITCH_TIME %08h to %08h",
                   what, k, record_reads.size(), at_edge, old_time, new_time));
  endtask

  // Four changes, so that every slot is written once, slot 1 first
  task automatic test_record_edge();
    longint lead;
    int lead_offset;
    lead_offset = 3;
    void'($value$plusargs("lead_offset=%d", lead_offset));
    bring_up();
    check_phased("power-on");
    measure_latency();
    write_table();
    hyst = 1;
    min_count = 2;
    write_ctrl(1'b1);
    lead = 13 * search_cycles + lead_offset;

    for (int round = 1; round <= 4; round++) begin
      string what;
      int k;
      logic [31:0] old_select;
      logic [31:0] old_time;
      longint predicted;
      what = $sformatf("round %0d", round);
      wait_round_start();
      if (round == 4)
        write_ctrl(1'b0);

      // Lose every source in even rounds, so that each round changes the selection
      wait_until(lookups_done());
      check(event_cycle[2] > round_seen - 2000, $sformatf("%s: no event from source 2", what));
      if (round % 2 == 1) begin
        write_threshold(0, THRESHOLD_NEVER);
        write_threshold(1, THRESHOLD_NEVER);
        write_control(2, table_control[2] & ~32'd1);
      end else begin
        write_threshold(0, case_table[1]);
        write_threshold(1, case_table[16 + 1]);
        write_control(2, table_control[2] | 32'd1);
      end

      // Read the slot of the next change around its update, then settle the round
      k = (switch_count + 1) % 4;
      old_select = {27'd0, slot_select[k]};
      old_time = slot_time[k];
      predicted = event_cycle[2] + lead;
      read_around_update(k, predicted);
      wait_core(40);
      note($sformatf("%s: update at clk_core edge %0d, %0d after the event of source 2, predicted %0d",
                     what, update_cycle, update_cycle - event_cycle[2], predicted));
      settle_round(what, round == 4);
      check(switch_count == round, $sformatf("%s: %0d changes, expected %0d", what, switch_count, round));
      check_update_reads(what, k, old_select, old_time, {27'd0, slot_select[k]}, slot_time[k]);
    end
  endtask

  // ------------------------------------------------------------------
  // Watchdog and main

  real watchdog_us = 0.0;

  initial begin : watchdog
    wait (watchdog_us > 0.0);
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: run %s still going after %0.0f us", test_name, watchdog_us));
    finish_run();
  end

  initial begin : main
    wait (options_ready);
    load_case();
    note($sformatf("run %s, case %s, seed %0d", test_name, case_name, seed));
    case (test_name)
      "reset_first_access": watchdog_us = 1500.0;
      "first_round_after_reset": watchdog_us = 1500.0;
      "per_round_clears": watchdog_us = 4000.0;
      "record_edge": watchdog_us = 3000.0;
      default: watchdog_us = 1500.0;
    endcase
    case (test_name)
      "reset_first_access": test_reset_first_access();
      "first_round_after_reset": test_first_round_after_reset();
      "per_round_clears": test_per_round_clears();
      "scan_enable_hold": test_scan_enable_hold();
      "record_edge": test_record_edge();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    note($sformatf("%0d transfers, %0d events", transfers, event_total));
    finish_run();
  end

endmodule
