// Speed grade testbench

`timescale 1ns/1ps

module tb_grade;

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
  logic [23:0] dpll_phase_err = 24'h3C5A96;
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

  string test_name = "workload_100";
  real   grade_ns = 10.0;
  int    rate_setting = 1;
  bit    options_ready = 1'b0;

  // The sign-off command appends +period_ns for the 80 MHz grade, so the grade period has its own plusarg
  initial begin : options
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("grade_ns=%f", grade_ns));
    void'($value$plusargs("rate=%d", rate_setting));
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

  // clk_core edges fall on multiples of 4 ps and clk_rx edges 2 ps off that grid, so the two never
  // meet and every stamp is exact. Each period is a whole multiple of 4 ps.
  localparam longint CORE_OFFSET_PS = 1300;
  localparam longint RX_OFFSET_PS = 4702;
  localparam longint RX_PERIOD_PS = 32552;
  localparam real    HCLK_OFFSET = 7.913;
  localparam real    HCLK_PERIOD = 20.0;

  longint core_ps = 10000;

  function automatic longint whole_period(real period_ns);
    return 4 * longint'(period_ns * 250.0);
  endfunction

  initial begin : clock_core_gen
    wait (options_ready);
    #(CORE_OFFSET_PS / 1000.0);
    forever begin
      clk_core = 1'b1;
      #((core_ps / 2) / 1000.0);
      clk_core = 1'b0;
      #((core_ps - core_ps / 2) / 1000.0);
    end
  end

  initial begin : clock_rx_gen
    #(RX_OFFSET_PS / 1000.0);
    forever begin
      clk_rx = 1'b1;
      #((RX_PERIOD_PS / 2) / 1000.0);
      clk_rx = 1'b0;
      #((RX_PERIOD_PS / 2) / 1000.0);
    end
  end

  initial begin : clock_hclk_gen
    #(HCLK_OFFSET);
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD / 2.0);
    end
  end

  function automatic longint now_ps();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  // Count clk_core edges in all and since rst_core_n rose. Local time is k - 2 after the k-th edge.
  longint core_cycle = 0;
  longint core_edges = 0;
  longint core_edge_ps = 0;
  int     core_generation = 0;

  always @(posedge clk_core) begin
    core_cycle++;
    core_edge_ps = now_ps();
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
  // Case vectors

  logic [31:0] case_info [0:5];
  logic [47:0] setup_words [0:4095];
  logic [23:0] rx_vector [0:1023];
  logic [31:0] expect_first [0:255];
  logic [31:0] expect_phase [0:4095];
  logic [31:0] case_table [0:255];
  logic [31:0] case_replica [0:511];
  int          lanes = 0;
  int          window_samples;
  int          round_passes;
  int          round_limit;

  // Table as written, and the source whose vectors each source follows
  logic [31:0] table_control [16];
  logic [31:0] table_threshold [16];
  logic [31:0] table_delay [16];
  logic [31:0] table_period [16];
  int          vector_source [16];

  task automatic load_case();
    string folder;
    int count;
    folder = "tests/cases/main/";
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
    note($sformatf("case main: LANES %0d, window %0d samples", case_info[0], window_samples));
  endtask

  // Search result of source s in a window from decimated sample j0: {found, 15'b0, pos}
  function automatic logic [31:0] vector_result(int j0, int s);
    int v;
    v = vector_source[s];
    if (j0 < 16)
      return expect_first[16 * j0 + v];
    return expect_phase[16 * (j0 % 256) + v];
  endfunction

  // ------------------------------------------------------------------
  // Sample input and local time of each sample

  localparam int RING = 1 << 18;
  localparam int SAMPLES = 1 << 16;

  bit     rx_run = 1'b0;
  bit     rx_low_duty = 1'b0;
  int     rx_k = 0;
  int     rx_guard = 0;
  int     rx_pattern = 0;
  longint rx_edge = 0;
  int     edge_count [RING];
  int     edge_generation [RING];
  longint edge_time_ps [RING];
  longint edge_core_ps [RING];
  longint stamp_edge [SAMPLES];

  // Note the local time first, then drive the next input, which the following edge captures
  always @(posedge clk_rx) begin : rx_driver
    int e;
    bit valid;
    rx_edge++;
    e = int'(rx_edge % RING);
    edge_count[e] = int'(core_edges);
    edge_generation[e] = rst_core_n ? core_generation : -1;
    edge_time_ps[e] = now_ps();
    edge_core_ps[e] = core_edge_ps;
    #1;
    if (!rst_rx_n) begin
      rx_k = 0;
      rx_guard = 8;
      rx_pattern = 0;
    end else if (rx_guard > 0) begin
      rx_guard--;
    end
    valid = rst_rx_n && rx_run && rx_guard == 0;

    // Two clk_rx cycles of three, the lowest duty that the window's sum allows
    if (valid && rx_low_duty) begin
      valid = rx_pattern != 2;
      rx_pattern = (rx_pattern + 1) % 3;
    end
    if (valid) begin
      rx_valid <= 1'b1;
      rx_i <= rx_vector[rx_k % 1024][23:12];
      rx_q <= rx_vector[rx_k % 1024][11:0];

      // Decimated sample j ends with input 4j + 3, captured at the next edge. Its stamp,
      // floor(l(c + 4 T_rx)) - 1, is k - 3 at the edge four cycles after the capture.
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

  // Local time of the capture of sample j's newest input, in clk_core cycles
  function automatic real capture_time(int j);
    longint e;
    e = (stamp_edge[j] - 4) % RING;
    return real'(edge_count[e] - 2) + real'(edge_time_ps[e] - edge_core_ps[e]) / real'(core_ps);
  endfunction

  // ------------------------------------------------------------------
  // Constants of the two rates

  function automatic longint window_constant(int rate);
    return rate == 1 ? 64'd425000 : 64'd340000;
  endfunction

  function automatic real nominal_ratio(int rate);
    return rate == 1 ? 625.0 / 48.0 : 125.0 / 12.0;
  endfunction

  function automatic string rate_name(int rate);
    return rate == 1 ? "100 MHz" : "80 MHz";
  endfunction

  // Window local time from the stamps of its first 256 samples, at either rate
  function automatic logic [31:0] window_time_at(input logic [31:0] stamps[256], int rate);
    longint sum;
    longint offset;
    sum = 0;
    for (int i = 0; i < 256; i++)
      sum += longint'({32'd0, stamps[i] - stamps[0]});
    offset = (sum - window_constant(rate)) >>> 4;
    return (stamps[0] << 4) + 32'(offset);
  endfunction

  // Arrival in 1/16 cycle of a path at pos (1/64 sample, positive) in a window whose local time is ts
  function automatic logic [31:0] arrival_at(logic [31:0] ts, logic [15:0] pos, logic [31:0] delay, int rate);
    longint scaled;
    if (rate == 1)
      scaled = (625 * longint'(pos) + 96) / 192;
    else
      scaled = (125 * longint'(pos) + 24) / 48;
    return ts + 32'(scaled) - delay;
  endfunction

  // Find the window, from first sample low to high, whose local time at the rate reads ts
  function automatic int match_window(logic [31:0] ts, int rate, int low, int high, output int hits);
    int found;
    logic [31:0] stamps [256];
    found = -1;
    hits = 0;
    for (int j0 = low; j0 <= high; j0++) begin
      bit known;

      // Skip starts far from ts, since the average moves t_window at most a few hundred units
      known = sample_stamp(j0, stamps[0]);
      if (!known || ts - (stamps[0] << 4) + 32'd16384 > 32'd32768)
        continue;
      for (int i = 1; i < 256 && known; i++)
        known = sample_stamp(j0 + i, stamps[i]);
      if (known && window_time_at(stamps, rate) == ts) begin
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
    longint      cycle;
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
      entry.cycle = core_cycle;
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

  // Scan outputs are ANDed with scan_mode
  always @(negedge clk_core)
    if (scan_out !== 8'd0)
      fail($sformatf("scan_out %02h with scan_mode low", scan_out));

  // ------------------------------------------------------------------
  // AHB master, one transfer at a time

  assign ahb_hready = ahb_hreadyout;

  // Present the address phase at once, so that the next hclk edge takes it if the bus is ready, or
  // after the next hclk edge. The slave's outputs change on rising edges, so they are read between edges.
  longint address_edge = 0;
  longint address_ps = 0;
  longint hclk_edges = 0;

  always @(posedge hclk)
    hclk_edges++;

  task automatic bus_transfer(bit write, logic [12:0] addr, logic [31:0] wdata, bit at_once,
                              output logic [31:0] rdata, output bit error);
    int waits;
    rdata = 32'd0;
    error = 1'b0;
    if (!at_once) begin
      @(posedge hclk);
      #1;
    end
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;

    // Hold the address phase until the bus is ready
    while (ahb_hreadyout !== 1'b1) begin
      @(posedge hclk);
      #1;
    end
    @(posedge hclk);
    address_ps = now_ps();
    #1;
    address_edge = hclk_edges;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 13'($urandom);
    ahb_hwdata = write ? wdata : $urandom;

    // Data phase: wait cycles, then OKAY or a two-cycle ERROR
    waits = 0;
    forever begin
      @(negedge hclk);
      if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
        fail($sformatf("AHB response unknown at %04h", addr));
        error = 1'b1;
        break;
      end
      if (!ahb_hreadyout && ahb_hresp) begin
        @(negedge hclk);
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
    @(posedge hclk);
    #1;
    ahb_hwdata = $urandom;
  endtask

  task automatic read_reg(logic [12:0] addr, output logic [31:0] value, output bit ok);
    bit error;
    bus_transfer(1'b0, addr, 32'd0, 1'b0, value, error);
    ok = !error;
  endtask

  task automatic read_ok(logic [12:0] addr, output logic [31:0] value);
    bit ok;
    read_reg(addr, value, ok);
    check(ok, $sformatf("read of %04h ended with ERROR", addr));
  endtask

  task automatic write_ok(logic [12:0] addr, logic [31:0] data);
    logic [31:0] unused;
    bit error;
    bus_transfer(1'b1, addr, data, 1'b0, unused, error);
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

  // ------------------------------------------------------------------
  // Resets and bring-up

  localparam int CORE_RESET_CYCLES = 32;
  localparam int RX_RESET_CYCLES = 16;
  localparam int HCLK_RESET_CYCLES = 16;

  int hyst = 1;
  int min_count = 4;

  function automatic logic [31:0] ctrl_word(int rate, bit run);
    return {7'd0, 1'(rate), 1'b0, 7'(min_count), 4'd0, 4'(hyst), 7'd0, run};
  endfunction

  function automatic logic [31:0] config_value();
    return {8'd0, 8'd64, 8'd16, 8'(lanes)};
  endfunction

  // Release in the low phase of clk_core, far from a rising edge
  task automatic core_reset_release();
    @(negedge clk_core);
    #2;
    rst_core_n = 1'b1;
    events.delete();
    hold_known = 1'b0;
  endtask

  // Power-on: every reset at once, released hclk first, then the core, then clk_rx. The first access
  // after rst_hclk_n meets a core still in reset, so it must end in ERROR.
  task automatic bring_up();
    logic [31:0] value;
    bit error;
    rx_run = 1'b1;
    core_generation = 1;
    repeat (20) @(posedge hclk);
    #3;
    rst_hclk_n = 1'b1;
    bus_transfer(1'b0, REG_ID, 32'd0, 1'b1, value, error);
    check(error, "ID read in the first hclk cycle after rst_hclk_n, with rst_core_n low, ended with OKAY");
    repeat (40) @(posedge clk_core);
    core_reset_release();
    repeat (24) @(posedge clk_rx);
    #5;
    rst_rx_n = 1'b1;
    repeat (30) @(posedge hclk);
    expect_read(REG_ID, ID_VALUE, "power-on");
    read_ok(REG_CONFIG, value);
    lanes = value[7:0];
    round_passes = 64 * (512 + lanes);
    round_limit = round_passes + 1024;
    check(lanes == int'(case_info[0]), $sformatf("CONFIG gives LANES %0d, the vectors were made for %0d", lanes, case_info[0]));
    check(window_samples == 512 + 4 * lanes, $sformatf("case window of %0d samples at LANES %0d", window_samples, lanes));
    check(value == config_value(), $sformatf("CONFIG read %08h", value));
    expect_read(REG_CTRL, CTRL_RESET, "power-on, RATE 0 at reset");
    note($sformatf("resets released, CONFIG %08h, clk_core %0d ps", value, core_ps));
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

  // Every source enabled with a path. Source 9 has no path in the case, so it takes source 0's replica
  // and threshold and follows source 0's vectors.
  task automatic write_table();
    bit [15:0] replicas;
    replicas = 16'd0;
    for (int s = 0; s < 16; s++) begin
      vector_source[s] = s;
      table_control[s] = case_table[16 * s] | 32'd1;
      table_threshold[s] = case_table[16 * s + 1];
      table_delay[s] = case_table[16 * s + 2];
      table_period[s] = case_table[16 * s + 3];
    end
    vector_source[9] = 0;
    table_control[9][11:8] = case_table[0][11:8];
    table_threshold[9] = case_table[1];
    for (int s = 0; s < 16; s++) begin
      replicas[table_control[s][11:8]] = 1'b1;
      write_ok(SRCTAB_BASE + 13'(64 * s), table_control[s]);
      write_ok(SRCTAB_BASE + 13'(64 * s + 4), table_threshold[s]);
      write_ok(SRCTAB_BASE + 13'(64 * s + 8), table_delay[s]);
      write_ok(SRCTAB_BASE + 13'(64 * s + 12), table_period[s]);
    end
    for (int r = 0; r < 16; r++) begin
      if (!replicas[r])
        continue;
      for (int w = 0; w < 32; w++)
        write_ok(REPLICA_BASE + 13'(128 * r + 4 * w), case_replica[32 * r + w]);
    end
    note($sformatf("table of 16 enabled sources and replicas %04h written", replicas));
  endtask

  task automatic write_ctrl(int rate, bit run);
    write_ok(REG_CTRL, ctrl_word(rate, run));
  endtask

  // Wait for STATUS to show a full window
  task automatic wait_window_full(longint limit_cycles);
    logic [31:0] value;
    longint start;
    start = core_cycle;
    do begin
      #(1000.0);
      read_ok(REG_STATUS, value);
    end while (!value[ST_WINDOW_FULL] && core_cycle < start + limit_cycles);
    check(value[ST_WINDOW_FULL], $sformatf("no full window within %0d core cycles", limit_cycles));
  endtask

  // ------------------------------------------------------------------
  // Rounds

  typedef struct {
    int          index;
    int          first;
    int          rate;
    longint      seen;
    bit          steady;
    real         ratio;
    bit [15:0]   found;
    logic [31:0] delay [16];
    logic [31:0] expected [16];
    logic [31:0] offset [16];
    real         bound [16];
    real         true_time [16];
    real         path [16];
    longint      first_event;
  } round_t;

  logic [31:0] last_ts = 32'd0;
  int          next_low = 0;
  int          round_count = 0;
  int          worst_round = 0;
  int          worst_error_round = -1;
  real         worst_error = 0.0;
  real         worst_bound = 0.0;
  int          accuracy_checks = 0;
  int          move_checks = 0;
  logic [31:0] last_round_cycles;

  // Wait for WINDOW_TS to move, which marks the start of a round, and find its window at the rate
  // that the bench expects. The window must start at or after low.
  task automatic wait_round_start(int rate, int low, longint limit_cycles, output round_t round);
    logic [31:0] value;
    bit ok;
    int hits;
    int high;
    longint start;
    start = core_cycle;
    forever begin
      read_reg(REG_WINDOW_TS, value, ok);
      if (ok && value != last_ts)
        break;
      if (core_cycle > start + limit_cycles) begin
        fail($sformatf("no round started within %0d core cycles", limit_cycles));
        finish_run();
      end
      #(1000.0);
    end
    round_count++;
    last_ts = value;
    round.index = round_count;
    round.rate = rate;
    round.seen = core_cycle;
    round.first_event = -1;
    high = samples_taken() - 256;
    round.first = match_window(value, rate, low, high, hits);
    if (hits == 1) begin
      note($sformatf("round %0d started, WINDOW_TS %08h, the window from sample %0d at the %s constants",
                     round.index, value, round.first, rate_name(rate)));
    end else begin
      int other;
      int other_hits;
      other = match_window(value, 1 - rate, low, high, other_hits);
      fail($sformatf("round %0d: WINDOW_TS %08h matches %0d windows of samples %0d to %0d at the %s constants, expected one%s",
                     round.index, value, hits, low, high, rate_name(rate),
                     other_hits > 0 ? $sformatf("; it matches the window from sample %0d at the %s constants", other, rate_name(1 - rate)) : ""));
      if (round.first < 0)
        round.first = other;
    end
    if (round.first >= 0) begin
      check(samples_taken() >= round.first + window_samples,
            $sformatf("round %0d started before its window from sample %0d was full", round.index, round.first));
      next_low = round.first + window_samples;
    end

    // Expected results from the vectors and the table that the round reads
    round.found = 16'd0;
    for (int s = 0; s < 16; s++) begin
      logic [31:0] result;
      result = round.first >= 0 ? vector_result(round.first, s) : 32'd0;
      round.found[s] = result[31];
      round.delay[s] = table_delay[s];
      round.expected[s] = arrival_at(value, result[15:0], table_delay[s], rate);
      round.path[s] = real'(result[15:0]) / 64.0;
    end
    round.steady = round.first >= 0 && rate == 1 && !rx_low_duty && capture_time(round.first) > 0.0;
    round.ratio = 4.0 * real'(RX_PERIOD_PS) / real'(core_ps);
  endtask

  // Arrival against its true time and the local-timebase bound
  task automatic check_accuracy(ref round_t round, input int s);
    real ratio;
    real epsilon;
    real latency;
    real tau;
    real true_time;
    real error;
    longint base;
    ratio = round.ratio;
    epsilon = ratio / nominal_ratio(1) - 1.0;
    latency = ratio - 1.5;
    tau = round.path[s];
    true_time = 16.0 * (capture_time(round.first) + latency + tau * ratio) - real'(round.delay[s]);
    base = longint'($floor(true_time));
    error = real'($signed(round.offset[s] - 32'(base))) - (true_time - real'(base));
    round.true_time[s] = true_time;
    round.bound[s] = 16.0 * (tau > 127.5 ? tau - 127.5 : 127.5 - tau) * nominal_ratio(1) * (epsilon < 0.0 ? -epsilon : epsilon) + 2.0;
    accuracy_checks++;
    if ((error < 0.0 ? -error : error) > (worst_error < 0.0 ? -worst_error : worst_error)) begin
      worst_error = error;
      worst_bound = round.bound[s];
      worst_error_round = round.index;
    end
    check((error < 0.0 ? -error : error) <= round.bound[s],
          $sformatf("round %0d: source %0d arrival %08h is %0.2f units from its true time, bound %0.2f (tau %0.2f, epsilon %0.1f ppm)",
                    round.index, s, round.offset[s], error, round.bound[s], tau, 1.0e6 * epsilon));
  endtask

  // Move of each arrival between two steady rounds against the move of its true time. The move
  // from the nominal ratio is the drift that the clock error shows in local time.
  task automatic check_moves(ref round_t earlier, ref round_t later);
    real epsilon;
    epsilon = later.ratio / nominal_ratio(1) - 1.0;
    for (int s = 0; s < 16; s++) begin
      real moved;
      real expected;
      real samples;
      real drift;
      real expected_drift;
      if (!earlier.found[s] || !later.found[s])
        continue;
      moved = real'($signed(later.offset[s] - earlier.offset[s]));
      expected = later.true_time[s] - earlier.true_time[s];
      samples = real'(later.first - earlier.first) + later.path[s] - earlier.path[s];
      drift = moved - 16.0 * nominal_ratio(1) * samples;
      expected_drift = expected - 16.0 * nominal_ratio(1) * samples;
      move_checks++;
      check((moved - expected < 0.0 ? expected - moved : moved - expected) <= earlier.bound[s] + later.bound[s],
            $sformatf("rounds %0d to %0d: source %0d moved %0.0f units, its true time %0.2f, bound %0.2f",
                      earlier.index, later.index, s, moved, expected, earlier.bound[s] + later.bound[s]));
      if (s == 0)
        note($sformatf("rounds %0d to %0d: source 0 moved %0.0f units over %0.2f samples; drift from the nominal ratio %0.2f units, expected %0.2f (epsilon %0.1f ppm)",
                       earlier.index, later.index, moved, samples, drift, expected_drift, 1.0e6 * epsilon));
    end
  endtask

  // Wait for ROUND_COUNT to reach the round, then check its events and the registers that it set
  task automatic settle_round(ref round_t round);
    logic [31:0] status;
    logic [31:0] value;
    bit ok;
    int received;
    longint start;
    int expected_events;

    start = core_cycle;
    forever begin
      read_reg(REG_STATUS, status, ok);
      if (ok && status[31:16] >= 16'(round.index))
        break;
      if (core_cycle > start + 2 * round_limit) begin
        fail($sformatf("round %0d did not complete within %0d core cycles", round.index, 2 * round_limit));
        finish_run();
      end
      #(1000.0);
    end
    wait_core(200);

    // Events in source order, each against the formula at the round's rate
    expected_events = 0;
    received = 0;
    for (int s = 0; s < 16; s++) begin
      event_t entry;
      if (!round.found[s])
        continue;
      expected_events++;
      if (events.size() == 0 || events[0].source != 4'(s)) begin
        fail($sformatf("round %0d: no event from source %0d, expected offset %08h", round.index, s, round.expected[s]));
        round.found[s] = 1'b0;
        continue;
      end
      entry = events.pop_front();
      received++;
      round.offset[s] = entry.offset;
      if (s == 0)
        round.first_event = entry.cycle;
      check(entry.offset == round.expected[s],
            $sformatf("round %0d: source %0d offset %08h, expected %08h at the %s constants",
                      round.index, s, entry.offset, round.expected[s], rate_name(round.rate)));
      if (round.steady)
        check_accuracy(round, s);
    end
    while (events.size() > 0) begin
      event_t entry;
      entry = events.pop_front();
      fail($sformatf("round %0d: unexpected event from source %0d offset %08h", round.index, entry.source, entry.offset));
    end

    // Registers of the completed round, read before the next round's first event
    check(status[31:16] == 16'(round.index), $sformatf("round %0d: ROUND_COUNT %0d", round.index, status[31:16]));
    expect_read(REG_EVENT_COUNT, 32'(event_total), $sformatf("round %0d", round.index));
    expect_read(REG_FOUND, {round.found, round.found}, $sformatf("round %0d", round.index));
    read_ok(REG_ROUND_CYCLES, value);
    last_round_cycles = value;
    check(value >= round_passes && value <= round_limit,
          $sformatf("round %0d: ROUND_CYCLES %0d outside %0d to %0d", round.index, value, round_passes, round_limit));
    if (int'(value) > worst_round)
      worst_round = int'(value);
    note($sformatf("round %0d settled: %0d events at the %s constants, ROUND_CYCLES %0d", round.index, received,
                   rate_name(round.rate), value));
  endtask

  // Start-to-start spacing of source 0's events, which must agree with ROUND_CYCLES of the first round
  task automatic check_spacing(ref round_t earlier, ref round_t later, input logic [31:0] cycles);
    longint spacing;
    if (earlier.first_event < 0 || later.first_event < 0)
      return;
    spacing = later.first_event - earlier.first_event;
    check(spacing <= longint'(cycles) + 16 && spacing + 16 >= longint'(cycles),
          $sformatf("rounds %0d and %0d: source 0 events %0d core cycles apart, ROUND_CYCLES %0d",
                    earlier.index, later.index, spacing, cycles));
  endtask

  // Log entries of the round, each of which must hold its event's arrival
  task automatic check_log(ref round_t round);
    for (int s = 0; s < 16; s++) begin
      logic [31:0] state;
      int slot;
      if (!round.found[s])
        continue;
      read_ok(REG_LOG_STATE + 13'(4 * s), state);
      slot = (int'(state[13:8]) + 63) % 64;
      expect_read(LOG_BASE + 13'(256 * s + 4 * slot), round.offset[s], $sformatf("round %0d, log of source %0d", round.index, s));
    end
  endtask

  // ------------------------------------------------------------------
  // Runs

  int rate_write_low;
  int rate_write_high;

  // Normal start: RATE after reset, then the table, then RUN in a write that leaves RATE as it was
  task automatic start_at_grade();
    bring_up();
    pulse_div_sync();
    rate_write_low = samples_taken();
    write_ctrl(rate_setting, 1'b0);
    rate_write_high = samples_taken();
    write_table();
    write_ctrl(rate_setting, 1'b1);
    note($sformatf("RATE %0d written between samples %0d and %0d, RUN set at sample %0d", rate_setting,
                   rate_write_low, rate_write_high, samples_taken()));
  endtask

  // The RATE write restarted the window being filled, and the RUN write did not
  task automatic check_first_window(ref round_t round);
    if (rate_setting == 1)
      check(round.first >= rate_write_low - 2 && round.first <= rate_write_high + 2,
            $sformatf("round %0d searches the window from sample %0d, the RATE write came between samples %0d and %0d",
                      round.index, round.first, rate_write_low, rate_write_high));
  endtask

  // Back-to-back rounds at 100 MHz with RATE written after reset and before RUN
  task automatic test_workload(int count);
    round_t current;
    round_t previous;
    start_at_grade();
    for (int r = 0; r < count; r++) begin
      wait_round_start(1, next_low, 3 * round_limit, current);
      if (r == 0)
        check_first_window(current);
      settle_round(current);
      if (r > 0) begin
        check_spacing(previous, current, last_round_cycles);
        if (previous.steady && current.steady)
          check_moves(previous, current);
      end
      previous = current;
    end
  endtask

  // Rounds with clk_core off the grade period, each arrival to the bound and each move to the drift
  task automatic test_drift(int count);
    round_t current;
    round_t previous;
    real epsilon;
    epsilon = 4.0 * real'(RX_PERIOD_PS) / real'(core_ps) / nominal_ratio(1) - 1.0;
    note($sformatf("clk_core at %0d ps against clk_rx at %0d ps, epsilon %0.1f ppm", core_ps, RX_PERIOD_PS, 1.0e6 * epsilon));
    start_at_grade();
    for (int r = 0; r < count; r++) begin
      wait_round_start(1, next_low, 3 * round_limit, current);
      if (r == 0)
        check_first_window(current);
      settle_round(current);
      check_log(current);
      if (r > 0) begin
        check_moves(previous, current);
        if (epsilon > 0.0002 || epsilon < -0.0002) begin
          real samples;
          real drift;
          samples = real'(current.first - previous.first);
          drift = 16.0 * nominal_ratio(1) * samples * epsilon;
          check((drift < 0.0 ? -drift : drift) > previous.bound[0] + current.bound[0],
                $sformatf("rounds %0d to %0d: a drift of %0.1f units is within the bound and shows nothing", previous.index, current.index, drift));
        end
      end
      previous = current;
    end
    check(accuracy_checks >= 16 * count - 4 && move_checks >= 16 * (count - 1) - 4,
          $sformatf("only %0d arrivals and %0d moves checked", accuracy_checks, move_checks));
  endtask

  // RATE written once the first window after reset is full at 80 MHz, then RUN
  task automatic test_rate_after_full();
    round_t current;
    logic [31:0] status;
    logic [31:0] value;
    int before_write;
    int after_write;
    int early_active;
    int polls;
    bring_up();
    pulse_div_sync();
    write_table();
    wait_window_full(40000);
    note($sformatf("first window full at the 80 MHz constants, %0d samples taken", samples_taken()));

    // The write discards the waiting window and restarts the fill
    before_write = samples_taken();
    write_ctrl(1, 1'b0);
    after_write = samples_taken();
    read_ok(REG_STATUS, status);
    check(!status[ST_WINDOW_FULL], $sformatf("STATUS %08h after the RATE write: the waiting window is still full", status));
    check(!status[ST_ROUND_ACTIVE], $sformatf("STATUS %08h after the RATE write: a round is active without RUN", status));
    expect_read(REG_CTRL, ctrl_word(1, 1'b0), "after the RATE write");
    write_ctrl(1, 1'b1);
    note($sformatf("RATE written between samples %0d and %0d, then RUN", before_write, after_write));

    // No round until a window at the new rate is full
    early_active = 0;
    polls = 0;
    forever begin
      read_ok(REG_STATUS, status);
      polls++;
      if (status[ST_ROUND_ACTIVE] || status[31:16] != 16'd0)
        break;
      read_ok(REG_WINDOW_TS, value);
      check(value == 32'd0, $sformatf("WINDOW_TS %08h before the first round", value));
      if (polls > 400) begin
        fail("no round within 400 reads of STATUS after RUN");
        finish_run();
      end
      #(500.0);
    end
    check(samples_taken() + 2 >= after_write + window_samples,
          $sformatf("first round active at sample %0d, before a window from sample %0d could be full", samples_taken(), after_write));
    wait_round_start(1, before_write - 2, round_limit, current);
    check(current.first >= before_write - 2 && current.first <= after_write + 2,
          $sformatf("first round searches the window from sample %0d, the RATE write came between samples %0d and %0d",
                    current.first, before_write, after_write));

    // Stop after this round, and let a window at 80 MHz fill and wait
    write_ctrl(1, 1'b0);
    settle_round(current);
    check_log(current);
    write_ctrl(0, 1'b0);
    wait_window_full(40000);

    // RATE and RUN in one write: the waiting window must not start a round
    before_write = samples_taken();
    write_ctrl(1, 1'b1);
    after_write = samples_taken();
    read_ok(REG_STATUS, status);
    check(!status[ST_WINDOW_FULL], $sformatf("STATUS %08h after RATE and RUN in one write: the waiting window is still full", status));
    note($sformatf("RATE and RUN written together between samples %0d and %0d, with a window at 80 MHz waiting", before_write, after_write));
    wait_round_start(1, before_write - 2, round_limit, current);
    check(current.first >= before_write - 2 && current.first <= after_write + 2,
          $sformatf("round %0d searches the window from sample %0d, RATE and RUN were written between samples %0d and %0d",
                    current.index, current.first, before_write, after_write));
    settle_round(current);
  endtask

  // RATE written during rounds: once with a full window waiting, once during the fill
  task automatic test_rate_in_round();
    round_t first;
    round_t second;
    round_t third;
    logic [31:0] status;
    int write_sample;
    int write_end;

    // Round 1 at 80 MHz constants, RATE set while the next window waits full
    bring_up();
    pulse_div_sync();
    write_table();
    write_ctrl(0, 1'b1);
    wait_round_start(0, 0, 3 * round_limit, first);
    wait_until(first.seen + round_passes / 2);
    read_ok(REG_STATUS, status);
    check(status[ST_WINDOW_FULL] && status[ST_ROUND_ACTIVE],
          $sformatf("STATUS %08h in mid-round 1, expected a full window waiting", status));
    write_sample = samples_taken();
    write_ctrl(1, 1'b1);
    write_end = samples_taken();
    read_ok(REG_STATUS, status);
    check(!status[ST_WINDOW_FULL] && status[ST_ROUND_ACTIVE],
          $sformatf("STATUS %08h after RATE 1 in round 1, expected the round active and no window full", status));
    note($sformatf("RATE 1 written in round 1 at sample %0d, with a window waiting", write_sample));
    settle_round(first);

    // Round 2 on the first window full at the new rate, RATE cleared during the next fill
    wait_round_start(1, write_sample - 2, round_limit, second);
    check(second.first >= write_sample - 2 && second.first <= write_end + 2,
          $sformatf("round 2 searches the window from sample %0d, RATE was written between samples %0d and %0d",
                    second.first, write_sample, write_end));
    check_spacing(first, second, last_round_cycles);
    wait_until(second.seen + 3000);
    read_ok(REG_STATUS, status);
    check(!status[ST_WINDOW_FULL], $sformatf("STATUS %08h early in round 2, expected the window still filling", status));
    write_sample = samples_taken();
    write_ctrl(0, 1'b1);
    write_end = samples_taken();
    note($sformatf("RATE 0 written in round 2 at sample %0d, during the fill", write_sample));
    settle_round(second);

    // Round 3 on a window restarted at the write, at the 80 MHz constants
    wait_round_start(0, write_sample - 2, round_limit, third);
    check(third.first >= write_sample - 2 && third.first <= write_end + 2,
          $sformatf("round 3 searches the window from sample %0d, RATE was written between samples %0d and %0d",
                    third.first, write_sample, write_end));
    check_spacing(second, third, last_round_cycles);
    settle_round(third);
  endtask

  // rx_valid high in two clk_rx cycles of three at 100 MHz
  task automatic test_low_duty(int count);
    round_t current;
    round_t previous;
    rx_low_duty = 1'b1;
    start_at_grade();
    for (int r = 0; r < count; r++) begin
      wait_round_start(1, next_low, 3 * round_limit, current);
      if (r == 0)
        check_first_window(current);
      settle_round(current);
      if (r > 0)
        check_spacing(previous, current, last_round_cycles);
      previous = current;
    end
  endtask

  // Reset pulses at their minimum lengths
  task automatic core_reset_assert();
    @(negedge clk_core);
    #2;
    rst_core_n = 1'b0;
    core_generation++;
  endtask

  task automatic pulse_rx_reset();
    @(posedge clk_rx);
    #3;
    rst_rx_n = 1'b0;
    repeat (RX_RESET_CYCLES) @(posedge clk_rx);
    #3;
    rst_rx_n = 1'b1;
  endtask

  task automatic pulse_hclk_reset();
    @(posedge hclk);
    #2;
    rst_hclk_n = 1'b0;
    repeat (HCLK_RESET_CYCLES) @(posedge hclk);
    #2;
    rst_hclk_n = 1'b1;
  endtask

  // Read until the slave answers OKAY, at most tries times
  task automatic wait_ready(string what, int tries);
    logic [31:0] value;
    bit ok;
    int count;
    count = 0;
    do begin
      read_reg(REG_ID, value, ok);
      count++;
    end while (!ok && count < tries);
    check(ok && value == ID_VALUE, $sformatf("%s: ID reads still end in ERROR after %0d tries", what, tries));
  endtask

  // A table word with no function, which no reset clears
  localparam logic [12:0] SPARE_WORD = SRCTAB_BASE + 13'(64 * 15 + 4 * 9);

  localparam int SWEEP_EDGES = 11;

  // Ready flag after rst_core_n at 100 MHz. An access whose address phase the slave samples before the
  // earliest time ends in ERROR, and one at the latest time or later is answered normally.
  localparam real READY_EARLIEST_NS = 180.0;
  localparam real READY_LATEST_NS = 210.0;
  localparam real RELEASE_LEAD [2] = '{10.001, 19.999};
  localparam logic [12:0] REPLICA_WORD = REPLICA_BASE + 13'(128 * 15 + 4 * 7);

  // Each reset alone with an access in the first hclk cycle after it, then rst_core_n with an access at
  // each hclk edge after it falls and after it rises
  task automatic test_ready_latency();
    logic [31:0] value;
    logic [31:0] spare;
    logic [31:0] unused;
    bit error;
    longint release_edge;
    longint release_ps;
    logic [31:0] replica_marker;
    string sweep;
    bring_up();
    pulse_div_sync();
    write_ctrl(1, 1'b0);
    spare = 32'h5A5A_0001;
    write_ok(SPARE_WORD, spare);
    replica_marker = 32'hC3A5_0F69;
    write_ok(REPLICA_WORD, replica_marker);

    // rst_hclk_n alone: a CTRL write presented during it is taken in the first cycle after it
    fork
      pulse_hclk_reset();
    join_none
    wait (!rst_hclk_n);
    #3;
    hyst = 6;
    bus_transfer(1'b1, REG_CTRL, ctrl_word(1, 1'b0), 1'b1, unused, error);
    check(rst_hclk_n === 1'b1, "CTRL write presented during rst_hclk_n was taken before the reset ended");
    check(!error, "CTRL write presented during rst_hclk_n ended with ERROR in the first cycle after it");
    expect_read(REG_CTRL, ctrl_word(1, 1'b0), "after rst_hclk_n alone, RATE kept");
    note("rst_hclk_n alone: the write taken in the first cycle after it ended OKAY, RATE kept");

    // rst_rx_n alone: a read in the first hclk cycle after it
    pulse_rx_reset();
    bus_transfer(1'b0, REG_CTRL, 32'd0, 1'b1, value, error);
    check(!error, "CTRL read in the first hclk cycle after rst_rx_n ended with ERROR");
    check(error || value == ctrl_word(1, 1'b0),
          $sformatf("CTRL read %08h in the first hclk cycle after rst_rx_n, expected %08h", value, ctrl_word(1, 1'b0)));
    note("rst_rx_n alone: the read in the first hclk cycle after it ended OKAY, RATE kept");

    // rst_core_n: a table write at each hclk edge after it falls, ERROR with no effect from the third on
    sweep = "";
    for (int k = 1; k <= 5; k++) begin
      longint assert_edge;
      logic [31:0] attempt;
      attempt = spare + 32'(k);
      fork
        begin
          core_reset_assert();
          wait_core(CORE_RESET_CYCLES - 1);
          core_reset_release();
        end
      join_none
      wait (!rst_core_n);
      assert_edge = hclk_edges;
      if (k > 1) begin
        wait (hclk_edges >= assert_edge + k - 1);
        #1;
      end
      bus_transfer(1'b1, SPARE_WORD, attempt, 1'b1, unused, error);
      check(address_edge == assert_edge + k,
            $sformatf("write meant for hclk edge %0d after rst_core_n fell was taken at edge %0d", k, address_edge - assert_edge));
      sweep = {sweep, error ? " E" : " O"};
      if (k >= 3)
        check(error, $sformatf("table write at hclk edge %0d after rst_core_n fell ended with OKAY", k));
      wait (rst_core_n);
      wait_ready($sformatf("after rst_core_n %0d", k), 40);
      read_ok(SPARE_WORD, value);
      if (!error)
        spare = attempt;
      else if (k >= 3)
        check(value == spare, $sformatf("table write that ended in ERROR during rst_core_n changed the word to %08h", value));
      spare = value;
    end
    note($sformatf("rst_core_n falling: accesses at hclk edges 1 to 5 ended%s (E ERROR, O OKAY)", sweep));

    // rst_core_n: a read at each hclk edge after it rises, from releases 1 ps before the middle of an
    // hclk cycle and 1 ps after an hclk edge, so that the edges fall at 210.001 and 179.999 ns
    foreach (RELEASE_LEAD[phase]) begin
      sweep = "";
      for (int k = 1; k <= SWEEP_EDGES; k++) begin
        real seen_ns;
        bit replica;
        replica = phase == 0 && k == SWEEP_EDGES;
        core_reset_assert();
        wait_core(CORE_RESET_CYCLES);
        @(posedge hclk);
        #(HCLK_PERIOD - RELEASE_LEAD[phase]);
        rst_core_n = 1'b1;
        release_ps = now_ps();
        events.delete();
        hold_known = 1'b0;
        release_edge = hclk_edges;
        if (k > 1) begin
          wait (hclk_edges >= release_edge + k - 1);
          #1;
        end
        bus_transfer(1'b0, replica ? REPLICA_WORD : REG_CTRL, 32'd0, 1'b1, value, error);
        seen_ns = real'(address_ps - release_ps) / 1000.0;
        check(address_edge == release_edge + k,
              $sformatf("read meant for hclk edge %0d after rst_core_n rose was taken at edge %0d", k, address_edge - release_edge));
        sweep = {sweep, $sformatf(" %0.3f%s", seen_ns, error ? "E" : "O")};
        if (seen_ns < READY_EARLIEST_NS)
          check(error, $sformatf("read at %0.3f ns after rst_core_n rose ended with OKAY, before the ready flag's earliest %0.1f ns",
                                 seen_ns, READY_EARLIEST_NS));
        if (seen_ns >= READY_LATEST_NS)
          check(!error, $sformatf("%s read at %0.3f ns after rst_core_n rose ended with ERROR, the ready flag's latest is %0.1f ns",
                                  replica ? "replica" : "CTRL", seen_ns, READY_LATEST_NS));
        if (!error && replica)
          check(value == replica_marker, $sformatf("replica word read %08h after rst_core_n, written %08h", value, replica_marker));
        else if (!error)
          check(value == CTRL_RESET, $sformatf("CTRL read %08h at %0.3f ns after rst_core_n, expected the reset value %08h",
                                               value, seen_ns, CTRL_RESET));
        wait_ready($sformatf("after rst_core_n, sweep %0d", k), 40);
      end
      note($sformatf("rst_core_n rising, release %0.3f ns before an hclk edge: reads at (ns after release)%s (E ERROR, O OKAY)",
                     RELEASE_LEAD[phase], sweep));
    end
  endtask

  // ------------------------------------------------------------------
  // Main sequence and watchdog

  initial begin : main
    real limit_us;
    wait (options_ready);
    core_ps = whole_period(grade_ns);
    if (test_name == "drift_fast")
      core_ps = whole_period(grade_ns * (1.0 - 400.0e-6));
    else if (test_name == "drift_slow")
      core_ps = whole_period(grade_ns * (1.0 + 400.0e-6));
    note($sformatf("run %s: clk_core %0d ps, clk_rx %0d ps, hclk %0.1f ns, RATE %0d", test_name, core_ps, RX_PERIOD_PS,
                   HCLK_PERIOD, rate_setting));
    load_case();
    case (test_name)
      "workload_100": begin
        test_workload(4);
        $display("FIGURE lanes %0d", lanes);
        $display("FIGURE round_cycles %0d", worst_round);
        check(worst_round <= round_limit, $sformatf("worst round %0d core cycles, limit %0d", worst_round, round_limit));
      end
      "drift_fast", "drift_slow":
        test_drift(3);
      "drift_nominal":
        test_drift(2);
      "rate_after_full":
        test_rate_after_full();
      "rate_in_round":
        test_rate_in_round();
      "low_duty":
        test_low_duty(2);
      "ready_latency":
        test_ready_latency();
      default:
        fail($sformatf("unknown test %s", test_name));
    endcase
    if (accuracy_checks > 0)
      note($sformatf("accuracy: %0d arrivals checked, worst %0.2f units from the true time (round %0d) against a bound of %0.2f; %0d moves checked",
                     accuracy_checks, worst_error, worst_error_round, worst_bound, move_checks));
    finish_run();
  end

  initial begin : watchdog
    #(4.0e6);
    fail("watchdog: 4 ms of simulated time");
    finish_run();
  end

endmodule
