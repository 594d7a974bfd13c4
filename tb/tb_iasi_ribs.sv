// Iasi-RIBS top-level testbench

`timescale 1ns/1ps

module tb_iasi_ribs;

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
  logic        dpll_lock = 1'b0;
  logic [23:0] dpll_phase_err = 24'd0;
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

  // Log age step. Only the default of 21 is signed off; the age run builds the bench with a shorter
  // step (BENCH_AGE_STEP_BITS), because 15 steps of 2^21 clk_div4 cycles take 1.5 s of simulated time.
`ifdef BENCH_AGE_STEP_BITS
  localparam int AGE_STEP_BITS = `BENCH_AGE_STEP_BITS;
  `define BENCH_DUT_PARAMETERS #(.AGE_STEP_BITS(AGE_STEP_BITS))
`else
  localparam int AGE_STEP_BITS = 21;
  `define BENCH_DUT_PARAMETERS
`endif

  iasi_ribs `BENCH_DUT_PARAMETERS dut (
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
  // Run options

  string       test_name = "workload";
  string       case_name = "main";
  int unsigned seed = 1;
  real         core_period = 12.5;
  real         rx_period = 32.552;
  real         hclk_period = 20.0;
  real         core_offset;
  real         rx_offset;
  real         hclk_offset;
  bit          options_ready = 1'b0;

  initial begin : options
    real period_ns;
    void'($value$plusargs("test=%s", test_name));

    // Run the hclk reset sweep on the faint case, whose interpolation has the smallest denominators
    if (!$value$plusargs("case=%s", case_name) && test_name == "hclk_reset")
      case_name = "faint";
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%f", period_ns))
      core_period = period_ns;
    void'($urandom(seed));

    // Start the clocks at odd offsets
    core_offset = 1.3 + 0.001 * $urandom_range(900);
    rx_offset = 4.7 + 0.001 * $urandom_range(900);
    hclk_offset = 7.9 + 0.001 * $urandom_range(900);
    options_ready = 1'b1;
  end

  // ------------------------------------------------------------------
  // Reporting

  int    fail_count = 0;
  string first_fail = "";

  function automatic real now_us();
    return $realtime / 1000.0;
  endfunction

  function automatic void note(string message);
    $display("[%9.3f us] %s", now_us(), message);
  endfunction

  function automatic void fail(string message);
    fail_count++;
    if (fail_count == 1)
      first_fail = $sformatf("%s (at %0.3f us)", message, now_us());
    if (fail_count <= 40)
      $display("[%9.3f us] FAIL %s", now_us(), message);
  endfunction

  task automatic finish_run();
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

  // Split a period into whole picoseconds, so that the simulated period is exactly known
  function automatic longint period_ps(real period_ns);
    return longint'(period_ns * 1000.0);
  endfunction

  initial begin : clock_core_gen
    wait (options_ready);
    #(core_offset);
    forever begin
      longint whole;
      longint high;
      whole = period_ps(core_period);
      high = whole / 2;
      clk_core = 1'b1;
      #(high / 1000.0);
      clk_core = 1'b0;
      #((whole - high) / 1000.0);
    end
  end

  initial begin : clock_rx_gen
    wait (options_ready);
    #(rx_offset);
    forever begin
      longint whole;
      longint high;
      whole = period_ps(rx_period);
      high = whole / 2;
      clk_rx = 1'b1;
      #(high / 1000.0);
      clk_rx = 1'b0;
      #((whole - high) / 1000.0);
    end
  end

  // Stopping hclk holds it low from the end of its current period
  bit hclk_stop = 1'b0;

  initial begin : clock_hclk_gen
    wait (options_ready);
    #(hclk_offset);
    forever begin
      if (hclk_stop)
        wait (!hclk_stop);
      hclk = 1'b1;
      #(hclk_period / 2.0);
      hclk = 1'b0;
      #(hclk_period / 2.0);
    end
  end

  longint core_cycle = 0;
  longint hclk_cycle = 0;

  longint hclk_edge_ps = 0;

  always @(posedge hclk) begin
    hclk_cycle++;
    hclk_edge_ps = now_ps();
  end

  // Bus clock of the bench's AHB master: hclk, or clk_core while shift mode moves the slave onto it
  bit   bus_on_core = 1'b0;
  logic bus_clock;

  assign bus_clock = bus_on_core ? clk_core : hclk;

  // ------------------------------------------------------------------
  // Vectors and shadows

  logic [31:0] case_info [0:5];
  logic [47:0] setup_words [0:4095];
  logic [23:0] rx_vector [0:1023];
  logic [31:0] expect_first [0:255];
  logic [31:0] expect_phase [0:4095];
  int          setup_count;
  int          lanes;
  int          search_cycles;
  int          round_limit;
  int          window_samples;

  // Table and replica shadows
  logic [31:0] table_value [0:255];
  logic [31:0] table_old [0:255];
  bit          table_known [0:255];
  longint      table_change [0:255];
  logic [31:0] replica_value [0:511];
  bit          replica_known [0:511];
  bit [15:0]   replica_used;
  logic [31:0] ctrl_setup;
  logic [31:0] ctrl_value;
  logic [31:0] ctrl_old;
  longint      ctrl_change = -1000000;

  task automatic load_case();
    string folder;
    folder = {"tests/cases/", case_name, "/"};
    $readmemh({folder, "info.hex"}, case_info);
    setup_count = case_info[2];
    $readmemh({folder, "setup.hex"}, setup_words, 0, setup_count - 1);
    $readmemh({folder, "rx_period.hex"}, rx_vector);
    $readmemh({folder, "expect_first.hex"}, expect_first);
    $readmemh({folder, "expect_phase.hex"}, expect_phase);
    window_samples = case_info[4];
    if (case_info[1] != 1024 || case_info[3] != 256 || case_info[5] != 16)
      fail($sformatf("case %s: unexpected vector sizes %0d %0d %0d", case_name, case_info[1], case_info[3], case_info[5]));
    note($sformatf("case %s: LANES %0d, %0d setup writes, window %0d samples", case_name, case_info[0], setup_count, window_samples));

    // Collect the replicas that the table names
    ctrl_setup = CTRL_RESET;
    replica_used = 16'd0;
    for (int i = 0; i < setup_count; i++) begin
      if (setup_words[i][47:32] >= 16'h0400 && setup_words[i][47:32] < 16'h0800 && setup_words[i][35:32] == 4'h0 && setup_words[i][37:36] == 2'b00)
        replica_used[setup_words[i][11:8]] = 1'b1;
      if (setup_words[i][47:32] == 16'h0008)
        ctrl_setup = setup_words[i][31:0] & ~32'd1;
    end
  endtask

  // A source qualifies when enabled and of a stratum other than 15, the "do not use" code
  function automatic bit usable(logic [31:0] control);
    return control[0] && control[7:4] != 4'd15;
  endfunction

  function automatic bit source_enable(int s);
    return table_value[16 * s][0];
  endfunction

  // No magnitude exceeds a threshold of 195,072 (1.5 x 130,048) or more, so such a source is never found
  function automatic bit threshold_blocks(logic [31:0] threshold);
    return threshold[17:0] >= 18'd195072;
  endfunction

  // Expected search result of source s in the window that starts at sample j0
  function automatic logic [31:0] expected_result(int j0, int s);
    if (j0 < 0)
      return 32'd0;
    if (j0 < 16)
      return expect_first[j0 * 16 + s];
    return expect_phase[(j0 % 256) * 16 + s];
  endfunction

  // ------------------------------------------------------------------
  // Reset history

  localparam int MAX_RESETS = 1024;
  realtime core_assert_ns [MAX_RESETS];
  realtime core_release_ns [MAX_RESETS];
  int      core_resets = 0;
  int      core_generation = 0;
  longint  core_release_cycle = 0;
  realtime hclk_assert_ns [MAX_RESETS];
  realtime hclk_release_ns [MAX_RESETS];
  int      hclk_resets = 0;
  int      rx_epoch = 0;
  bit      core_down = 1'b1;

  // Allow 1 us after rst_core_n rises before every access must succeed, because the ready flag
  // crosses from clk_div4 to hclk only after the divided clocks have restarted.
  localparam real CORE_READY_NS = 1000.0;
  // Allow five hclk cycles after rst_core_n falls before every access must end in a two-cycle ERROR.
  localparam real CORE_DOWN_NS = 100.0;

  // Classify the core over an access as up (0), in reset (1) or at a reset edge (2)
  function automatic int core_state(realtime start_ns, realtime end_ns);
    for (int i = 0; i < core_resets; i++) begin
      realtime release_ns;
      release_ns = (core_release_ns[i] == 0.0) ? 1.0e18 : core_release_ns[i];
      if (start_ns >= core_assert_ns[i] + CORE_DOWN_NS && end_ns <= release_ns)
        return 1;
      if (end_ns >= core_assert_ns[i] && start_ns <= release_ns + CORE_READY_NS)
        return 2;
    end
    return 0;
  endfunction

  function automatic bit core_reset_between(realtime start_ns, realtime end_ns);
    for (int i = 0; i < core_resets; i++) begin
      realtime release_ns;
      release_ns = (core_release_ns[i] == 0.0) ? 1.0e18 : core_release_ns[i];
      if (end_ns >= core_assert_ns[i] && start_ns <= release_ns + CORE_READY_NS)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit hclk_reset_between(realtime start_ns, realtime end_ns);
    for (int i = 0; i < hclk_resets; i++) begin
      realtime release_ns;
      release_ns = (hclk_release_ns[i] == 0.0) ? 1.0e18 : hclk_release_ns[i];
      if (end_ns >= hclk_assert_ns[i] && start_ns <= release_ns + 200.0)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // ------------------------------------------------------------------
  // Sample input

  int unsigned rx_k = 0;
  bit          rx_run = 1'b0;
  int          rx_gap_percent = 0;
  int          rx_guard = 0;
  int          driven_index = -1;
  int          driven_epoch = -1;

  // Inputs of zero, so that no source finds a path in a window taken from them
  bit          rx_silent = 1'b0;
  int          silent_epoch = -1;
  int          silent_from = -1;
  int          silent_to = -1;

  always @(posedge clk_rx) begin
    #1;
    if (!rst_rx_n) begin
      rx_k = 0;
      rx_guard = 8;
    end
    if (rst_rx_n && rx_guard > 0)
      rx_guard--;
    driven_index = -1;
    if (rst_rx_n && rx_run && rx_guard == 0 && $urandom_range(99) >= rx_gap_percent) begin
      rx_valid <= 1'b1;
      rx_i <= rx_silent ? 12'd0 : rx_vector[rx_k % 1024][23:12];
      rx_q <= rx_silent ? 12'd0 : rx_vector[rx_k % 1024][11:0];
      if (rx_silent) begin
        if (silent_epoch != rx_epoch) begin
          silent_epoch = rx_epoch;
          silent_from = rx_k;
        end
        silent_to = rx_k + 1;
      end
      driven_index = rx_k;
      driven_epoch = rx_epoch;
      rx_k++;
    end else begin
      rx_valid <= 1'b0;
      rx_i <= 12'($urandom);
      rx_q <= 12'($urandom);
    end
  end

  // Decimated samples produced in this rx epoch
  function automatic int decimated();
    return int'(rx_k / 4);
  endfunction

  // ------------------------------------------------------------------
  // Local time

  localparam real NOMINAL_RATIO = 125.0 / 12.0;
  localparam int  EDGE_RING = 64;
  localparam int  SAMPLE_RING = 32768;
  localparam int  NEAR_PS = 2;

  // Take the time into a real first: the simulator rounds $realtime to whole nanoseconds inside a cast
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  // clk_core rising edges since rst_core_n last rose, and the period that each cycle takes
  longint core_edges = 0;
  longint core_edge_ps = -1000000;
  longint core_edge_previous_ps = -1000000;
  longint core_whole_ps = 0;
  int     period_epoch = 0;

  always @(posedge clk_core) begin : local_time
    longint whole;
    whole = period_ps(core_period);
    if (whole != core_whole_ps) begin
      period_epoch++;
      core_whole_ps = whole;
    end
    core_edge_previous_ps = core_edge_ps;
    core_edge_ps = now_ps();
    if (rst_core_n)
      core_edges++;
    else
      core_edges = 0;
  end

  // State of the local time at each clk_rx edge
  longint rx_edges = 0;
  longint edge_count [EDGE_RING];
  longint edge_core_ps [EDGE_RING];
  longint edge_ps [EDGE_RING];
  longint edge_period [EDGE_RING];
  bit     edge_near [EDGE_RING];
  int     edge_generation [EDGE_RING];
  int     edge_epoch [EDGE_RING];

  // Decimated samples by serial number over every rx epoch: index in the epoch, capture edge of the
  // newest input, stamp and local time
  int          sample_serial [SAMPLE_RING];
  int          sample_index [SAMPLE_RING];
  int          sample_epoch [SAMPLE_RING];
  longint      sample_edge [SAMPLE_RING];
  bit          sample_stamped [SAMPLE_RING];
  bit          sample_usable [SAMPLE_RING];
  logic [31:0] sample_stamp [SAMPLE_RING];
  bit          sample_near [SAMPLE_RING];
  int          sample_generation [SAMPLE_RING];
  int          sample_period_epoch [SAMPLE_RING];
  bit          sample_steady [SAMPLE_RING];
  real         sample_local [SAMPLE_RING];
  longint      sample_period [SAMPLE_RING];
  int          samples_captured = 0;
  int          epoch_first_serial = -1;
  int          epoch_of_first = -1;
  int          pending_stamps [$];
  int          newest_stamped = -1;

  initial begin
    for (int i = 0; i < SAMPLE_RING; i++)
      sample_serial[i] = -1;
  end

  always @(posedge clk_rx) begin : rx_local_time
    longint x;
    longint number;
    int e;
    x = now_ps();
    rx_edges++;
    number = rx_edges;

    // The input register takes the sample driven after the previous edge
    if (driven_index >= 0 && driven_epoch == rx_epoch && driven_index % 4 == 3) begin
      int g;
      int slot;
      g = samples_captured++;
      slot = g % SAMPLE_RING;
      sample_serial[slot] = g;
      sample_index[slot] = driven_index / 4;
      sample_epoch[slot] = rx_epoch;
      sample_edge[slot] = number;
      sample_stamped[slot] = 1'b0;
      if (epoch_of_first != rx_epoch) begin
        epoch_of_first = rx_epoch;
        epoch_first_serial = g - driven_index / 4;
      end
      pending_stamps.push_back(g);
    end

    // Wait 3 ps, so that a clk_core edge at this instant has been counted, then take it back out
    #0.003;
    e = int'(number % EDGE_RING);
    edge_ps[e] = x;
    edge_period[e] = core_whole_ps;
    edge_generation[e] = rst_core_n ? core_generation : -1;
    edge_epoch[e] = period_epoch;
    if (core_edge_ps > x) begin
      edge_count[e] = core_edges > 0 ? core_edges - 1 : 0;
      edge_core_ps[e] = core_edge_previous_ps;
      edge_near[e] = core_edge_ps - x <= NEAR_PS;
    end else begin
      edge_count[e] = core_edges;
      edge_core_ps[e] = core_edge_ps;
      edge_near[e] = x - core_edge_ps <= NEAR_PS;
    end

    // Stamp the samples captured four edges ago: floor(l(c + 4 T_rx)) - 1
    while (pending_stamps.size() > 0) begin
      int g;
      int slot;
      int c;
      g = pending_stamps[0];
      slot = g % SAMPLE_RING;
      if (sample_serial[slot] != g) begin
        void'(pending_stamps.pop_front());
        continue;
      end
      if (sample_edge[slot] + 4 > number)
        break;
      void'(pending_stamps.pop_front());
      c = int'(sample_edge[slot] % EDGE_RING);
      sample_stamp[slot] = 32'(edge_count[e] - 3);
      sample_near[slot] = edge_near[e];
      sample_generation[slot] = edge_generation[e];
      sample_usable[slot] = edge_generation[e] >= 0;
      sample_period_epoch[slot] = edge_epoch[c];

      // The local time of the capture is defined from the second clk_core edge after the reset on
      sample_steady[slot] = edge_epoch[c] == edge_epoch[e] && edge_generation[c] == edge_generation[e] && edge_count[c] >= 2;
      sample_period[slot] = edge_period[c];
      sample_local[slot] = real'(edge_count[c] - 2) + real'(edge_ps[c] - edge_core_ps[c]) / real'(edge_period[c]);
      sample_stamped[slot] = 1'b1;
      newest_stamped = g;
    end
  end

  function automatic bit sample_known(int g);
    int slot;
    if (g < 0)
      return 1'b0;
    slot = g % SAMPLE_RING;
    return sample_serial[slot] == g && sample_stamped[slot] && sample_usable[slot];
  endfunction

  // Serial number of sample j of this rx epoch
  function automatic int serial_of(int j);
    if (epoch_of_first != rx_epoch)
      return -1;
    return epoch_first_serial + j;
  endfunction

  // Local time of a window that starts at the sample of serial g0, from the bench's own stamps
  function automatic bit predict_window(int g0, output logic [31:0] ts, output bit near);
    logic [31:0] stamps [256];
    int generation;
    int epoch;
    near = 1'b0;
    ts = 32'd0;
    generation = -1;
    epoch = -1;
    for (int i = 0; i < 256; i++) begin
      int slot;
      if (!sample_known(g0 + i))
        return 1'b0;
      slot = (g0 + i) % SAMPLE_RING;
      if (i == 0) begin
        generation = sample_generation[slot];
        epoch = sample_epoch[slot];
      end else if (sample_generation[slot] != generation || sample_epoch[slot] != epoch) begin
        return 1'b0;
      end
      stamps[i] = sample_stamp[slot];
      near = near || sample_near[slot];
    end
    ts = window_time(stamps);
    return 1'b1;
  endfunction

  // A window whose inputs came in every clk_rx cycle at one clk_core period, as the accuracy bound assumes
  function automatic bit window_steady(int g0, int length);
    int first;
    first = g0 % SAMPLE_RING;
    for (int i = 0; i < length; i++) begin
      int slot;
      if (!sample_known(g0 + i))
        return 1'b0;
      slot = (g0 + i) % SAMPLE_RING;
      if (sample_edge[slot] != sample_edge[first] + 4 * i || !sample_steady[slot] ||
          sample_period_epoch[slot] != sample_period_epoch[first] || sample_epoch[slot] != sample_epoch[first])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // Keep a release of rst_core_n off clk_core edges, where the count of edges after it is undefined
  task automatic keep_off_core_edge();
    longint next_edge;
    next_edge = core_edge_ps + core_whole_ps;
    if (now_ps() - core_edge_ps <= 2 || next_edge - now_ps() <= 2)
      #0.005;
  endtask

  // ------------------------------------------------------------------
  // Edge history

  // Cycle and time of the clk_div4 edges of the divider model
  localparam int DIV4_RING = 131072;

  longint div4_cycle [DIV4_RING];
  longint div4_ps [DIV4_RING];
  longint div4_total = 0;

  function automatic void note_div4_edge();
    div4_cycle[div4_total % DIV4_RING] = core_cycle;
    div4_ps[div4_total % DIV4_RING] = now_ps();
    div4_total++;
  endfunction

  // Nanoseconds at the clk_core edge of a recent cycle, at the present period
  function automatic real cycle_ns(longint cycle);
    return real'(core_edge_ps - (core_cycle - cycle) * core_whole_ps) / 1000.0;
  endfunction

  // DPLL output changes, each with the clk_div4 edge before it, which is the update edge E when the change
  // comes from a selection update, and the count of clk_core edges since rst_core_n at E
  typedef struct {
    longint cycle;
    longint update;
    longint edges;
    bit     known;
    int     generation;
  } dpll_update_t;

  dpll_update_t dpll_updates [$];

  // ------------------------------------------------------------------
  // Divider model and DPLL neighbour

  int     div_phase = 0;
  int     syncs_since_release = 0;
  bit     div_known = 1'b0;
  bit     sync_active = 1'b0;
  longint sync_edge = -100;
  longint last_div2_edge = -100;
  longint last_div4_edge = -100;
  longint previous_div4_edge = -100;
  longint phased_cycle = -1;
  bit     div4_edge_now = 1'b0;
  bit     sync_level = 1'b0;
  bit     sync_sampled = 1'b0;
  int     sync_request_phase = -1;
  int     sync_request_width = 0;
  int     sync_hold = 0;
  int     sync_count = 0;
  int     sync_phase_count [4];
  int     sync_release_edges = 0;
  bit     sync_force = 1'b0;

  // The block's divider leaves reset on the third clk_core edge after rst_core_n rises (R), and the
  // fourth (R + 1) takes the first sample of div_sync
  localparam int SYNC_FIRST_SAMPLE = 4;

  // The DPLL's own divider, which rst_core_n does not reset. It takes every rising edge of div_sync
  // on the first clk_core edge that samples it high and follows the same phase table.
  int     dpll_phase = 0;
  bit     dpll_known = 1'b0;
  bit     dpll_sync_active = 1'b0;
  bit     dpll_sync_sampled = 1'b0;
  longint dpll_sync_edge = -100;
  longint dpll_div4_edge = -100;
  bit     dpll_div4_next = 1'b0;

  always @(posedge clk_core) begin
    bit div2;
    bit div4;
    core_cycle++;

    // Edges of the model's divided clocks at this edge
    div2 = div_known && div_phase[0] && last_div2_edge != core_cycle - 1;
    div4 = div_known && div_phase == 3 && !(sync_active && core_cycle == sync_edge + 2);
    if (div2)
      last_div2_edge = core_cycle;
    if (div4) begin
      previous_div4_edge = last_div4_edge;
      last_div4_edge = core_cycle;
      note_div4_edge();
    end
    div4_edge_now = div4;

    // Phase for the cycle after this edge
    if (sync_active && core_cycle == sync_edge + 2)
      div_phase = 1;
    else
      div_phase = (div_phase + 1) % 4;
    if (sync_active && core_cycle == sync_edge + 4) begin
      if (!div_known) begin
        div_known = 1'b1;
        if (phased_cycle < 0)
          phased_cycle = core_cycle + 1;
      end
      sync_active = 1'b0;
    end

    // Rising edge of div_sync sampled at this edge
    // The block's two sample stages hold 1 through rst_core_n and until they leave reset with the
    // phase counter on edge R, so edge R + 1 only takes the level. A div_sync that is high then is no
    // rising edge, and the dividers stay unknown until the next one.
    if (!rst_core_n) begin
      div_known = 1'b0;
      sync_active = 1'b0;
      phased_cycle = -1;
      sync_release_edges = 0;
    end else begin
      if (sync_release_edges < SYNC_FIRST_SAMPLE)
        sync_release_edges++;
      if (div_sync && !sync_sampled) begin
        sync_edge = core_cycle;
        sync_active = 1'b1;
        syncs_since_release++;
        if (div_known)
          sync_phase_count[div_phase]++;
      end
    end
    sync_sampled = !rst_core_n || sync_release_edges < SYNC_FIRST_SAMPLE || div_sync;

    // Step the DPLL's divider, which samples div_sync whatever the block's reset does
    if (dpll_known && dpll_phase == 3 && !(dpll_sync_active && core_cycle == dpll_sync_edge + 2))
      dpll_div4_edge = core_cycle;
    if (dpll_sync_active && core_cycle == dpll_sync_edge + 2)
      dpll_phase = 1;
    else
      dpll_phase = (dpll_phase + 1) % 4;
    if (dpll_sync_active && core_cycle == dpll_sync_edge + 4) begin
      dpll_known = 1'b1;
      dpll_sync_active = 1'b0;
    end
    if (div_sync && !dpll_sync_sampled) begin
      dpll_sync_edge = core_cycle;
      dpll_sync_active = 1'b1;
    end
    dpll_sync_sampled = div_sync;
    dpll_div4_next = dpll_known && dpll_phase == 3 && !(dpll_sync_active && core_cycle + 1 == dpll_sync_edge + 2);

    // Raise div_sync for the requested phase
    if (sync_hold > 0) begin
      sync_hold--;
      sync_level = sync_hold > 0;
    end else if (sync_request_phase >= 0 && !sync_active && (!div_known || (div_phase + 1) % 4 == sync_request_phase)) begin
      sync_level = 1'b1;
      sync_hold = sync_request_width;
      sync_request_phase = -1;
      sync_count++;
    end
  end

  always @(posedge clk_core) begin
    #1;
    div_sync = sync_level || sync_force;
  end

  // Pulse div_sync so that the cycle after the sampling edge has phase p
  task automatic pulse_div_sync(int phase, int width);
    sync_request_width = width;
    sync_request_phase = phase;
    wait (sync_request_phase < 0);
    wait (sync_hold == 0);
    repeat (8) @(posedge clk_core);
  endtask

  // DPLL inputs, with the time of every change
  typedef struct packed {
    logic [24:0] value;
    longint      cycle;
  } dpll_input_t;

  dpll_input_t dpll_input_history [$];
  int          dpll_input_rate = 16;
  bit          dpll_inputs_strict = 1'b0;

  always @(posedge clk_core) begin
    bit change;
    #1;

    // Change only after model clk_div4 edges once phased, anywhere before
    if (div_known)
      change = div4_edge_now && $urandom_range(dpll_input_rate - 1) == 0;
    else
      change = $urandom_range(3 * dpll_input_rate) == 0;

    // Strict inputs hold a new value only across each clk_div4 edge of the DPLL's own divider and
    // carry noise in every other cycle, so DPLL_STATUS can return only values taken on those edges
    if (dpll_inputs_strict && dpll_known) begin
      change = dpll_div4_next;
      if (!change) begin
        dpll_lock = 1'($urandom);
        dpll_phase_err = 24'($urandom);
      end
    end
    if (change) begin
      dpll_input_t entry;
      dpll_lock = 1'($urandom);
      dpll_phase_err = 24'($urandom);
      entry.value = {dpll_lock, dpll_phase_err};
      entry.cycle = core_cycle;
      dpll_input_history.push_back(entry);
      if (dpll_input_history.size() > 64)
        void'(dpll_input_history.pop_front());
    end
  end

  // DPLL_STATUS values that a read over cycles first to last may return
  function automatic bit dpll_status_allowed(logic [31:0] value, longint first, longint last);
    logic [24:0] held;
    if (phased_cycle < 0 || last < phased_cycle + 8)
      return value == 32'd0 || (phased_cycle >= 0 && last >= phased_cycle);
    if (value[31:25] != 7'd0)
      return 1'b0;
    held = 25'd0;
    for (int i = 0; i < dpll_input_history.size(); i++) begin
      if (dpll_input_history[i].cycle <= first - 12)
        held = dpll_input_history[i].value;
    end
    if (value[24:0] == held)
      return 1'b1;
    for (int i = 0; i < dpll_input_history.size(); i++) begin
      if (dpll_input_history[i].cycle > first - 12 && dpll_input_history[i].cycle <= last && value[24:0] == dpll_input_history[i].value)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // ------------------------------------------------------------------
  // Event outputs

  typedef struct packed {
    longint      cycle;
    logic [3:0]  source;
    logic [31:0] offset;
    logic [31:0] period;
    int          generation;
  } event_t;

  event_t      event_pending [$];
  int          event_count = 0;
  int          events_total = 0;
  logic [31:0] event_hold_offset;
  logic [3:0]  event_hold_source;
  bit          event_hold_known = 1'b0;
  longint      event_history_cycle [16][$];
  logic [31:0] event_history_offset [16][$];

  always @(negedge clk_core) begin
    if (!rst_core_n) begin
      if (evt_valid !== 1'b0)
        fail("evt_valid is not low during rst_core_n");
      event_hold_known = 1'b0;
    end else if (evt_valid === 1'b1) begin
      event_t entry;
      if ($isunknown({evt_source, evt_offset}))
        fail("event outputs unknown with evt_valid");
      entry.cycle = core_cycle;
      entry.source = evt_source;
      entry.offset = evt_offset;

      // Keep the period that the table held at the event. The bench writes a period only just after
      // the source's event, so this is the one that the round's fit takes.
      entry.period = table_value[16 * evt_source + 3];
      entry.generation = core_generation;
      event_pending.push_back(entry);
      event_count++;
      events_total++;
      event_history_cycle[evt_source].push_back(core_cycle);
      event_history_offset[evt_source].push_back(evt_offset);
      log_event(evt_source, evt_offset, core_cycle);
      event_hold_offset = evt_offset;
      event_hold_source = evt_source;
      event_hold_known = 1'b1;
    end else if (evt_valid !== 1'b0) begin
      fail("evt_valid unknown");
    end else if (!event_hold_known) begin
      if ($isunknown({evt_source, evt_offset}))
        fail("event outputs unknown after rst_core_n");
      event_hold_offset = evt_offset;
      event_hold_source = evt_source;
      event_hold_known = 1'b1;
    end else if (evt_offset !== event_hold_offset || evt_source !== event_hold_source) begin
      fail($sformatf("event outputs changed without evt_valid: source %0d offset %08h", evt_source, evt_offset));
      event_hold_offset = evt_offset;
      event_hold_source = evt_source;
    end
  end

  // Scan outputs stay low in functional mode
  always @(negedge clk_core) begin
    if (!scan_mode && scan_out !== 8'd0)
      fail($sformatf("scan_out %02h in functional mode", scan_out));
  end

  always @(posedge clk_core) begin
    #2;
    scan_in = 8'($urandom);
  end

  // ------------------------------------------------------------------
  // DPLL outputs

  typedef struct packed {
    longint      cycle;
    logic [36:0] value;
  } dpll_change_t;

  dpll_change_t dpll_changes [$];
  logic [36:0]  dpll_last;
  bit           dpll_last_known = 1'b0;

  function automatic logic [36:0] dpll_now();
    return {dpll_steer, dpll_stratum, dpll_holdover};
  endfunction

  // Note a change of the DPLL outputs, which follows the clk_div4 edge after an update
  function automatic void note_dpll_update();
    dpll_update_t entry;
    entry.cycle = core_cycle;
    entry.update = previous_div4_edge;
    entry.edges = core_edges - (core_cycle - previous_div4_edge);
    entry.known = div_known && !scan_mode && last_div4_edge == core_cycle && previous_div4_edge > core_release_cycle;
    entry.generation = core_generation;
    dpll_updates.push_back(entry);
    if (dpll_updates.size() > 64)
      void'(dpll_updates.pop_front());
  endfunction

  always @(negedge clk_core) begin
    logic [36:0] value;
    value = dpll_now();
    if (!rst_core_n) begin
      if (value !== 37'd0)
        fail($sformatf("DPLL outputs %010h during rst_core_n", value));
      dpll_last = 37'd0;
      dpll_last_known = 1'b1;
    end else if ($isunknown(value)) begin
      fail("DPLL outputs unknown");
    end else if (dpll_last_known && value != dpll_last) begin
      dpll_change_t entry;

      // A change must follow a clk_div4 edge of the block's divider, and of the DPLL's own divider,
      // neither of which shift mode keeps
      if (!scan_mode && (!div_known || last_div4_edge != core_cycle))
        fail($sformatf("DPLL outputs changed to %010h at core cycle %0d, not just after a clk_div4 edge of the block's divider", value, core_cycle));
      if (!scan_mode && (!dpll_known || dpll_div4_edge != core_cycle))
        fail($sformatf("DPLL outputs changed to %010h at core cycle %0d, not just after a clk_div4 edge of the DPLL's own divider", value, core_cycle));
      if (phased_cycle < 0 || core_cycle < phased_cycle)
        fail("DPLL outputs changed before the first div_sync after rst_core_n");
      entry.cycle = core_cycle;
      entry.value = value;
      dpll_changes.push_back(entry);
      dpll_last = value;
      note_dpll_update();
    end
  end

  // Check DPLL output changes since the last checkpoint
  logic [36:0] dpll_checked_value = 37'd0;
  longint      dpll_checked_cycle = 0;

  // ------------------------------------------------------------------
  // AHB master and response checker

  typedef struct packed {
    int          id;
    bit          select;
    logic [1:0]  trans;
    logic [12:0] addr;
    bit          write;
    logic [2:0]  size;
    logic [31:0] wdata;
  } ahb_request_t;

  localparam int SLOTS = 1024;

  ahb_request_t ahb_queue [$];
  bit           slot_done [SLOTS];
  bit           slot_error [SLOTS];
  logic [31:0]  slot_rdata [SLOTS];
  int           slot_waits [SLOTS];
  bit           slot_hit [SLOTS];
  bit           slot_accepted [SLOTS];
  realtime      slot_accept_ns [SLOTS];
  longint       slot_accept_ps [SLOTS];
  longint       bus_done_ps = 0;
  realtime      slot_done_ns [SLOTS];
  longint       slot_accept_cycle [SLOTS];
  longint       slot_done_cycle [SLOTS];
  int           next_id = 0;

  ahb_request_t address_phase;
  bit           address_valid = 1'b0;
  ahb_request_t data_phase;
  bit           data_ours = 1'b0;
  bit           data_other = 1'b0;
  int           data_waits = 0;
  bit           error_first = 1'b0;
  bit           other_ready = 1'b1;
  int           other_waits = 0;
  int           ahb_noise = 0;
  bit           ahb_noise_other = 1'b0;

  // Bus ready: the other slave's during its data phase, else this slave's
  assign ahb_hready = data_other ? other_ready : ahb_hreadyout;

  logic        sample_ready;
  logic        sample_readyout;
  logic        sample_resp;
  logic [31:0] sample_rdata;
  logic        sample_reset;

  // Take scan_mode as a released slave reset, since it holds every reset off
  always @(negedge bus_clock) begin
    sample_ready = ahb_hready;
    sample_readyout = ahb_hreadyout;
    sample_resp = ahb_hresp;
    sample_rdata = ahb_hrdata;
    sample_reset = rst_hclk_n || scan_mode;
  end

  // Slave reset state: 0 running, 1 in reset, 2 leaving reset
  int hclk_reset_state = 1;
  int hclk_reset_grace = 0;

  task automatic ahb_complete(bit error);
    int slot;
    slot = data_phase.id % SLOTS;
    slot_error[slot] = error;
    slot_rdata[slot] = (!error && !data_phase.write) ? sample_rdata : 32'd0;
    slot_waits[slot] = data_waits;
    slot_done_ns[slot] = $realtime;
    bus_done_ps = now_ps();
    slot_done_cycle[slot] = core_cycle;
    if (slot_hit[slot] && !error)
      fail($sformatf("transfer at %04h completed with OKAY across rst_hclk_n", data_phase.addr));
    slot_done[slot] = 1'b1;
  endtask

  // Check the response of the cycle that ended at this edge
  task automatic ahb_check_cycle();
    bit ready;
    bit resp;
    bit last_read;
    ready = sample_readyout;
    resp = sample_resp;
    last_read = 1'b0;
    if ($isunknown({sample_readyout, sample_resp}))
      fail("AHB response unknown");
    if (!sample_reset) begin
      if (ready || !resp)
        fail($sformatf("AHB response %0d/%0d during rst_hclk_n, expected HREADYOUT low and HRESP high", ready, resp));
      hclk_reset_state = 1;
      hclk_reset_grace = 0;
      if (data_ours)
        slot_hit[data_phase.id % SLOTS] = 1'b1;
    end else if (hclk_reset_state != 0) begin
      if (!ready && resp) begin
        hclk_reset_grace++;
        if (hclk_reset_grace > 4)
          fail("slave held HREADYOUT low for more than four cycles after its reset ended");
        hclk_reset_state = 2;
      end else if (ready && resp) begin
        hclk_reset_state = 0;
        error_first = 1'b0;
      end else begin
        fail($sformatf("AHB response %0d/%0d on leaving rst_hclk_n, expected one cycle of HREADYOUT and HRESP high", ready, resp));
        hclk_reset_state = 0;
      end
      if (data_ours)
        slot_hit[data_phase.id % SLOTS] = 1'b1;
    end else if (data_ours) begin
      if (error_first) begin
        if (!(ready && resp))
          fail($sformatf("second ERROR cycle %0d/%0d at %04h", ready, resp, data_phase.addr));
        error_first = 1'b0;
      end else if (!ready && resp) begin
        error_first = 1'b1;
      end else if (ready && resp) begin
        fail($sformatf("ERROR at %04h without its first cycle", data_phase.addr));
      end else if (ready) begin
        last_read = !data_phase.write;
      end else begin
        data_waits++;
        if (data_waits > 64)
          fail($sformatf("transfer at %04h waited more than 64 cycles", data_phase.addr));
      end
    end else if (!(ready && !resp)) begin
      fail($sformatf("AHB response %0d/%0d outside a data phase", ready, resp));
    end
    if (!last_read && sample_rdata !== 32'd0)
      fail($sformatf("HRDATA %08h outside the last cycle of a read", sample_rdata));
  endtask

  initial begin : ahb_master
    forever begin
      @(posedge bus_clock);
      if (hclk_cycle < 2)
        continue;
      ahb_check_cycle();

      // Bus ready ends the data phase and takes the address phase
      if (sample_ready) begin
        if (data_ours)
          ahb_complete(sample_resp);
        data_ours = address_valid && address_phase.select && address_phase.trans[1];
        data_other = address_valid && !address_phase.select && address_phase.trans[1];
        data_phase = address_phase;
        data_waits = 0;
        error_first = 1'b0;
        if (data_ours) begin
          slot_accepted[address_phase.id % SLOTS] = 1'b1;
          slot_accept_ns[address_phase.id % SLOTS] = $realtime;
          slot_accept_ps[address_phase.id % SLOTS] = now_ps();
          slot_accept_cycle[address_phase.id % SLOTS] = core_cycle;
          if (hclk_reset_state != 0 || !sample_reset)
            slot_hit[address_phase.id % SLOTS] = 1'b1;
        end
        other_waits = data_other ? $urandom_range(3) : 0;
        address_valid = 1'b0;
        if (ahb_queue.size() > 0) begin
          address_phase = ahb_queue.pop_front();
          address_valid = 1'b1;
        end else begin
          address_phase.id = -1;
          address_phase.select = 1'($urandom);
          address_phase.trans = 2'b00;
          address_phase.addr = 13'($urandom);
          address_phase.write = 1'($urandom);
          address_phase.size = 3'($urandom);
          address_phase.wdata = $urandom;
          if (ahb_noise > 0 && $urandom_range(99) < ahb_noise) begin
            if (ahb_noise_other || $urandom_range(1) == 0) begin
              address_phase.select = 1'b0;
              address_phase.trans = 2'b10;
            end else begin
              address_phase.select = 1'b1;
              address_phase.trans = 2'b01;
            end
          end
          address_valid = 1'b1;
        end
      end else if (data_other && other_waits > 0) begin
        other_waits--;
      end

      #1;
      ahb_hsel = address_valid && address_phase.select;
      ahb_htrans = address_valid ? address_phase.trans : 2'b00;
      ahb_haddr = address_phase.addr;
      ahb_hwrite = address_phase.write;
      ahb_hsize = address_phase.size;
      ahb_hwdata = (data_ours && data_phase.write) ? data_phase.wdata : $urandom;
      other_ready = !data_other || other_waits == 0;
    end
  end

  // Queue one transfer and return its slot
  task automatic ahb_start(bit write, logic [12:0] addr, logic [31:0] wdata, logic [2:0] size, output int slot);
    ahb_request_t request;
    request.id = next_id;
    next_id = (next_id + 1) % (1 << 30);
    request.select = 1'b1;
    request.trans = 2'b10;
    request.addr = addr;
    request.write = write;
    request.size = size;
    request.wdata = wdata;
    slot = request.id % SLOTS;
    slot_done[slot] = 1'b0;
    slot_hit[slot] = 1'b0;
    slot_accepted[slot] = 1'b0;
    ahb_queue.push_back(request);
  endtask

  // Keep the shadows of what a completed write changed
  function automatic void note_write(logic [12:0] addr, logic [31:0] wdata, longint cycle);
    int region;
    region = region_of(addr);
    if (region == 1) begin
      int word;
      word = (addr - SRCTAB_BASE) >> 2;
      table_old[word] = table_known[word] ? table_value[word] : wdata;
      table_value[word] = wdata;
      table_known[word] = 1'b1;
      table_change[word] = cycle;
    end else if (region == 2) begin
      int word;
      word = (addr - REPLICA_BASE) >> 2;
      replica_value[word] = wdata;
      replica_known[word] = 1'b1;
    end else if (addr == REG_CTRL) begin
      ctrl_old = ctrl_value;
      ctrl_value = wdata & CTRL_FIELDS;
      ctrl_change = cycle;
    end
  endfunction

  // ------------------------------------------------------------------
  // Log and event history

  // Events of source s up to cycle, since the last rst_core_n
  function automatic int events_until(int s, longint cycle);
    int count;
    count = 0;
    for (int i = 0; i < event_history_cycle[s].size(); i++) begin
      if (event_history_cycle[s][i] <= cycle)
        count++;
    end
    return count;
  endfunction

  function automatic int all_events_until(longint cycle);
    int count;
    count = 0;
    for (int s = 0; s < 16; s++)
      count += events_until(s, cycle);
    return count;
  endfunction

  // Log slot contents from events of this and earlier resets
  logic [31:0] slot_value [16][64];
  logic [31:0] slot_previous [16][64];
  longint      slot_write_cycle [16][64];
  bit          slot_known [16][64];
  bit          slot_previous_known [16][64];
  int          log_written [16];

  // First write of each source's current history, after each of its writes
  int          history_start [16][$];
  int          age_clears = 0;

  // Margin around an event in which its log write may fall
  localparam int LOG_MARGIN = 200;

  // Wraps of the age step count between two core cycles, either each one certain or each one possible.
  // The count starts a few clk_div4 cycles after rst_core_n ends, and every re-phase lengthens a
  // clk_div4 period by up to three core cycles.
  function automatic int age_wraps(longint low, longint high, bit certain);
    longint step;
    longint spread;
    longint w;
    int wraps;
    step = longint'(4) << AGE_STEP_BITS;
    spread = 40 + 3 * syncs_since_release;
    wraps = 0;
    w = (low - core_release_cycle) / step - 1;
    if (w < 1)
      w = 1;
    for (; core_release_cycle + w * step <= high && wraps < 16; w++) begin
      longint early;
      longint late;
      early = core_release_cycle + w * step;
      late = early + spread;
      if (certain ? (early > low && late < high) : (late > low && early < high))
        wraps++;
    end
    return wraps > 15 ? 15 : wraps;
  endfunction

  // Log slot written by an event; a source whose age reached 15 since its last write starts a new history
  function automatic void log_event(int s, logic [31:0] offset, longint cycle);
    int slot;
    int start;
    start = history_start[s].size() > 0 ? history_start[s][history_start[s].size() - 1] : 0;
    if (log_written[s] > 0) begin
      longint previous;
      int surely;
      int maybe;
      previous = event_history_cycle[s][log_written[s] - 1];
      surely = age_wraps(previous + LOG_MARGIN, cycle - LOG_MARGIN, 1'b1);
      maybe = age_wraps(previous - LOG_MARGIN, cycle + LOG_MARGIN, 1'b0);
      if (surely >= 15) begin
        start = log_written[s];
        age_clears++;
        note($sformatf("source %0d: count cleared by its age before write %0d", s, log_written[s]));
      end else if (maybe >= 15) begin
        fail($sformatf("source %0d: the bench cannot tell whether its age reached 15 before write %0d", s, log_written[s]));
      end
    end
    slot = log_written[s] % 64;
    slot_previous[s][slot] = slot_value[s][slot];
    slot_previous_known[s][slot] = slot_known[s][slot];
    slot_value[s][slot] = offset;
    slot_write_cycle[s][slot] = cycle;
    slot_known[s][slot] = 1'b1;
    log_written[s]++;
    history_start[s].push_back(start);
  endfunction

  // Entries of the current history after write n of source s, at most 64
  function automatic int history_count(int s, int n);
    int count;
    if (n == 0)
      return 0;
    count = n - history_start[s][n - 1];
    return count > 64 ? 64 : count;
  endfunction

  function automatic bit log_read_allowed(int s, int slot, logic [31:0] value, longint first, longint last);
    if (!slot_known[s][slot])
      return 1'b1;
    if (value == slot_value[s][slot])
      return slot_write_cycle[s][slot] <= last + LOG_MARGIN;
    if (value == slot_previous[s][slot] || !slot_previous_known[s][slot])
      return slot_write_cycle[s][slot] >= first - LOG_MARGIN;
    return 1'b0;
  endfunction

  // LOG_STATE: count, write pointer and age, for any number of writes that the read may follow
  function automatic bit log_state_allowed(int s, logic [31:0] value, longint first, longint last);
    int low;
    int high;
    low = events_until(s, first - LOG_MARGIN);
    high = events_until(s, last + LOG_MARGIN);
    for (int n = low; n <= high; n++) begin
      longint written;
      int margin;
      int youngest;
      int oldest;
      written = n > 0 ? event_history_cycle[s][n - 1] : core_release_cycle;
      margin = n > 0 ? LOG_MARGIN : 0;
      youngest = age_wraps(written + margin, first, 1'b1);
      oldest = age_wraps(written - margin, last, 1'b0);
      for (int age = youngest; age <= oldest; age++) begin
        logic [31:0] expected;
        expected = {12'd0, 4'(age), 2'd0, 6'(n % 64), 1'b0, 7'(age == 15 ? 0 : history_count(s, n))};
        if (value == expected)
          return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit event_count_allowed(logic [31:0] value, longint first, longint last);
    return value >= all_events_until(first - LOG_MARGIN) && value <= all_events_until(last + LOG_MARGIN);
  endfunction

  // ------------------------------------------------------------------
  // Rounds

  localparam int MAX_ROUNDS = 80;
  localparam int SLACK = 1500;
  localparam int SETTLE = 4000;

  int          rounds = 0;
  logic [31:0] round_ts [MAX_ROUNDS];
  longint      round_low [MAX_ROUNDS];
  longint      round_high [MAX_ROUNDS];
  int          round_generation [MAX_ROUNDS];
  bit          round_aborted [MAX_ROUNDS];
  bit          round_settled [MAX_ROUNDS];
  bit          round_last [MAX_ROUNDS];
  bit          round_silent [MAX_ROUNDS];
  bit [15:0]   round_found [MAX_ROUNDS];
  bit [15:0]   round_blocked [MAX_ROUNDS];
  logic [3:0]  round_stratum [MAX_ROUNDS][16];
  bit [15:0]   round_seen [MAX_ROUNDS];
  logic [31:0] round_offset [MAX_ROUNDS][16];
  logic [31:0] round_period [MAX_ROUNDS][16];
  int          round_log_count [MAX_ROUNDS][16];
  int          round_log_written [MAX_ROUNDS][16];
  int          round_sample [MAX_ROUNDS];
  int          round_epoch [MAX_ROUNDS];
  bit          round_near [MAX_ROUNDS];
  bit          round_steady [MAX_ROUNDS];
  real         round_local [MAX_ROUNDS];
  longint      round_core_period [MAX_ROUNDS];
  real         round_true [MAX_ROUNDS][16];
  real         round_bound [MAX_ROUNDS][16];
  real         round_place [MAX_ROUNDS][16];
  logic [31:0] round_delay [MAX_ROUNDS][16];
  int          round_next [MAX_ROUNDS];
  longint      round_first_cycle [MAX_ROUNDS];
  int          round_first_source [MAX_ROUNDS];
  logic [31:0] round_cycles_read [MAX_ROUNDS];
  int          rounds_in_generation = 0;
  int          rounds_completed_generation = 0;
  int          worst_round = 0;
  int          measured_rounds = 0;
  bit          run_bit = 1'b0;

  // Bounds on the timestamp of the window being filled
  bit          fill_known = 1'b0;
  int          fill_low;
  int          fill_high;
  bit          fill_after_round = 1'b0;

  // Find the table word that round r used, old or new
  task automatic round_word(int r, int word, output logic [31:0] used_old, output logic [31:0] used_new);
    used_new = table_value[word];
    used_old = table_value[word];
    if (table_change[word] > round_high[r] + 16 * search_cycles + 1024)
      used_new = table_old[word];

    // The fetch reads a source's words before its search and the lookup before its event, so a write
    // after the latest time of that event missed the round
    if (table_change[word] > round_high[r] + (word / 16 + 2) * search_cycles + 1024 + SLACK)
      used_new = table_old[word];
    if (table_change[word] >= round_low[r] - 200)
      used_old = table_old[word];
  endtask

  // Accuracy and drift of the arrivals in steady windows
  int  accuracy_checked = 0;
  real accuracy_worst = 0.0;
  real accuracy_worst_bound = 0.0;
  real accuracy_worst_ratio = 0.0;
  int  drift_checked = 0;
  bit  drift_report = 1'b0;
  int  drift_source = 0;

  // Simulated ratio of clk_core cycles to decimated samples, from the periods in whole picoseconds
  function automatic real true_ratio(longint core_ps);
    return 4.0 * real'(period_ps(rx_period)) / real'(core_ps);
  endfunction

  // Signed distance of two arrivals modulo 2^32
  function automatic real wrapped_difference(real a, real b);
    real d;
    d = a - b;
    d = d - 4294967296.0 * $floor(d / 4294967296.0);
    if (d >= 2147483648.0)
      d = d - 4294967296.0;
    return d;
  endfunction

  // Check an arrival against the specification's accuracy bound, and its move since the last round
  task automatic check_accuracy(int r, int s, logic [31:0] offset, logic signed [15:0] pos, logic [31:0] delay);
    real ratio;
    real epsilon;
    real tau;
    real truth;
    real error;
    real bound;
    ratio = true_ratio(round_core_period[r]);
    epsilon = ratio / NOMINAL_RATIO - 1.0;
    tau = real'(pos) / 64.0;
    truth = 16.0 * (round_local[r] + (ratio - 1.5) + tau * ratio) - real'(delay);
    error = wrapped_difference(real'(offset), truth);
    bound = 16.0 * (tau > 127.5 ? tau - 127.5 : 127.5 - tau) * NOMINAL_RATIO * (epsilon < 0.0 ? -epsilon : epsilon) + 2.0;
    round_true[r][s] = truth;
    round_bound[r][s] = bound;
    round_place[r][s] = real'(round_sample[r]) + tau;
    round_delay[r][s] = delay;
    accuracy_checked++;
    if ((error < 0.0 ? -error : error) > bound)
      fail($sformatf("round %0d: source %0d arrival %08h is %0.2f units from its true time, bound %0.2f (tau %0.2f, epsilon %0.1f ppm)",
                     r, s, offset, error, bound, tau, 1.0e6 * epsilon));
    if ((error < 0.0 ? -error : error) / bound > accuracy_worst_ratio) begin
      accuracy_worst_ratio = (error < 0.0 ? -error : error) / bound;
      accuracy_worst = error;
      accuracy_worst_bound = bound;
    end

    // Move since the previous round, against the move of the true arrival
    if (r > 0 && round_generation[r - 1] == round_generation[r] && round_epoch[r - 1] == round_epoch[r] &&
        round_steady[r - 1] && round_seen[r - 1][s] && round_bound[r - 1][s] > 0.0) begin
      real measured;
      real expected;
      real nominal;
      real samples;
      measured = wrapped_difference(real'(offset), real'(round_offset[r - 1][s]));
      expected = wrapped_difference(truth, round_true[r - 1][s]);
      samples = round_place[r][s] - round_place[r - 1][s];
      nominal = 16.0 * NOMINAL_RATIO * samples - wrapped_difference(real'(delay), real'(round_delay[r - 1][s]));
      drift_checked++;
      if (drift_report && s == drift_source)
        note($sformatf("round %0d: source %0d moved %0.0f units over %0.2f samples, %0.2f a period of 256 samples against %0.2f expected; drift from the nominal ratio %0.2f units, expected %0.2f (epsilon %0.1f ppm)",
                       r, s, measured, samples, 256.0 * measured / samples, 256.0 * expected / samples, measured - nominal, expected - nominal, 1.0e6 * epsilon));
      if ((measured - expected < 0.0 ? expected - measured : measured - expected) > bound + round_bound[r - 1][s])
        fail($sformatf("round %0d: source %0d moved %0.0f units since round %0d, its true arrival %0.2f (drift %0.2f, expected %0.2f)",
                       r, s, measured, r - 1, expected, measured - nominal, expected - nominal));
    end
  endtask

  // Check one event against its round
  task automatic check_event(event_t entry);
    int r;
    int s;
    logic [31:0] result;
    logic [31:0] delay_old;
    logic [31:0] delay_new;
    logic [31:0] offset_old;
    logic [31:0] offset_new;
    s = entry.source;
    r = -1;
    for (int i = 0; i < rounds; i++) begin
      if (round_generation[i] == entry.generation && round_low[i] + (s + 1) * search_cycles - SLACK <= entry.cycle)
        r = i;
    end
    if (r < 0) begin
      fail($sformatf("event source %0d offset %08h at cycle %0d outside any round", s, entry.offset, entry.cycle));
      return;
    end
    if (round_aborted[r] && entry.generation != round_generation[r])
      return;
    if (entry.cycle > round_high[r] + (s + 2) * search_cycles + 1024 + SLACK)
      fail($sformatf("round %0d: event of source %0d came %0d cycles after the round start", r, s, entry.cycle - round_high[r]));
    if (round_seen[r][s])
      fail($sformatf("round %0d: second event of source %0d", r, s));
    if (round_next[r] > s)
      fail($sformatf("round %0d: event of source %0d after source %0d", r, s, round_next[r] - 1));
    round_seen[r][s] = 1'b1;
    round_offset[r][s] = entry.offset;
    round_period[r][s] = entry.period;
    round_log_written[r][s] = events_until(s, entry.cycle);
    round_log_count[r][s] = history_count(s, round_log_written[r][s]);
    round_next[r] = s + 1;
    if (round_first_cycle[r] < 0) begin
      round_first_cycle[r] = entry.cycle;
      round_first_source[r] = s;
    end
    if (round_sample[r] < 0)
      return;
    result = expected_result(round_sample[r], s);
    if (round_silent[r] || round_blocked[r][s])
      result = 32'd0;
    if (!result[31]) begin
      fail($sformatf("round %0d (sample %0d): event of source %0d offset %08h, but the model finds no path", r, round_sample[r], s, entry.offset));
      return;
    end
    round_word(r, 16 * s + 2, delay_old, delay_new);
    offset_old = arrival(round_ts[r], result[15:0], delay_old);
    offset_new = arrival(round_ts[r], result[15:0], delay_new);
    if (entry.offset != offset_new && entry.offset != offset_old)
      fail($sformatf("round %0d (ts %08h, sample %0d): source %0d offset %08h, expected %08h (pos %0d)",
                     r, round_ts[r], round_sample[r], s, entry.offset, offset_new, $signed(result[15:0])));
    if (round_steady[r])
      check_accuracy(r, s, entry.offset, result[15:0], entry.offset == offset_old ? delay_old : delay_new);
  endtask

  // Check events old enough that their round is known
  task automatic process_events(longint older_than);
    while (event_pending.size() > 0 && event_pending[0].cycle <= older_than) begin
      event_t entry;
      entry = event_pending.pop_front();
      check_event(entry);
    end
  endtask

  initial begin : event_checker
    forever begin
      repeat (500) @(posedge clk_core);
      process_events(core_cycle - 1600);
    end
  end

  int windows_matched = 0;
  int windows_near = 0;
  int windows_off = 0;
  int windows_steady = 0;

  // Find the sample whose window has the local time that WINDOW_TS reads. A tolerance of one unit is
  // taken only where a stamp's clk_rx edge fell within 2 ps of a clk_core edge, since the simulator
  // may then order the two edges either way.
  function automatic int match_window(logic [31:0] ts, int low, int high, output bit near, output bit off);
    int found;
    found = -1;
    near = 1'b0;
    off = 1'b0;
    for (int g = (low < 0 ? 0 : low); g <= high; g++) begin
      logic [31:0] predicted;
      bit close;
      if (predict_window(g, predicted, close)) begin
        if (predicted == ts || (close && (predicted + 32'd1 == ts || predicted - 32'd1 == ts))) begin
          if (found < 0 || predicted == ts) begin
            found = g;
            near = close;
            off = predicted != ts;
          end
        end
      end
    end
    return found;
  endfunction

  // Whether the window from sample j0 was taken from silent inputs only (1), partly (-1) or not at all (0).
  // Decimated sample j depends on inputs 4j - 15 to 4j + 3.
  function automatic int window_silence(int j0);
    int low;
    int high;
    if (j0 < 0 || silent_epoch != rx_epoch)
      return 0;
    low = 4 * j0 - 15;
    high = 4 * (j0 + window_samples - 1) + 3;
    if (high < silent_from || low >= silent_to)
      return 0;
    if (low >= silent_from && high < silent_to)
      return 1;
    return -1;
  endfunction

  // Register a round seen to start between cycles low and high
  task automatic register_round(logic [31:0] ts, longint low, longint high, int dec_low, int dec_high);
    int r;
    int j0;
    int g0;
    bit near;
    bit off;
    r = rounds;
    if (r >= MAX_ROUNDS) begin
      fail("too many rounds");
      return;
    end
    rounds++;
    round_ts[r] = ts;
    round_low[r] = low;
    round_high[r] = high;
    round_generation[r] = core_generation;
    round_epoch[r] = rx_epoch;
    round_aborted[r] = 1'b0;
    round_settled[r] = 1'b0;
    round_last[r] = 1'b0;
    round_seen[r] = 16'd0;
    round_next[r] = 0;
    round_first_cycle[r] = -1;
    round_first_source[r] = -1;
    round_found[r] = 16'd0;

    // Window's first sample from its local time, near the fill that the bench saw, else anywhere
    g0 = -1;
    near = 1'b0;
    if (fill_known && serial_of(0) >= 0)
      g0 = match_window(ts, serial_of(fill_low - 8), serial_of(fill_high + 8), near, off);
    if (g0 < 0) begin
      g0 = match_window(ts, newest_stamped - SAMPLE_RING + 1, newest_stamped - 255, near, off);
      if (g0 >= 0 && fill_known)
        fail($sformatf("round %0d: WINDOW_TS %08h is the local time of sample %0d, outside the fill from %0d to %0d",
                       r, ts, sample_index[g0 % SAMPLE_RING], fill_low, fill_high));
    end
    j0 = g0 >= 0 ? sample_index[g0 % SAMPLE_RING] : -1;
    if (g0 < 0) begin
      if (fill_known && int'(ts) >= fill_low - 8 && int'(ts) <= fill_high + 8) begin
        fail($sformatf("round %0d: WINDOW_TS %0d is no sample's local time but a sample index in the fill from %0d to %0d, so the window is timed by a sample count",
                       r, ts, fill_low, fill_high));
        j0 = int'(ts);
        g0 = serial_of(j0);
      end else begin
        fail($sformatf("round %0d: WINDOW_TS %08h is the local time of no window the bench delivered", r, ts));
      end
    end
    round_sample[r] = j0;
    round_silent[r] = 1'b0;
    case (window_silence(j0))
      1: begin
        round_silent[r] = 1'b1;
        note($sformatf("round %0d: its window holds silent inputs only, so no source can be found", r));
      end
      -1: fail($sformatf("round %0d: the silent inputs cover only part of its window", r));
      default: ;
    endcase
    round_near[r] = near;
    round_steady[r] = g0 >= 0 && window_steady(g0, window_samples);
    if (round_steady[r]) begin
      real epsilon;
      round_local[r] = sample_local[g0 % SAMPLE_RING];
      round_core_period[r] = sample_period[g0 % SAMPLE_RING];

      // Hold the window to the bound only within the 800 ppm that the specification gives it
      epsilon = true_ratio(round_core_period[r]) / NOMINAL_RATIO - 1.0;
      round_steady[r] = epsilon <= 0.0008 && epsilon >= -0.0008;
    end
    if (j0 >= 0)
      windows_matched++;
    if (near)
      windows_near++;
    if (off)
      windows_off++;
    if (round_steady[r])
      windows_steady++;
    for (int s = 0; s < 16; s++) begin
      logic [31:0] result;
      result = expected_result(j0, s);
      round_blocked[r][s] = threshold_blocks(table_value[16 * s + 1]);
      round_found[r][s] = result[31] && !round_silent[r] && !round_blocked[r][s];
      round_offset[r][s] = 32'd0;
      round_period[r][s] = table_value[16 * s + 3];
      round_log_count[r][s] = 0;
      round_log_written[r][s] = 0;
      round_bound[r][s] = 0.0;
    end
    rounds_in_generation++;
    note($sformatf("round %0d started, window ts %08h at sample %0d, model finds %04h", r, ts, j0, round_found[r]));
    if (off)
      note($sformatf("round %0d: a stamp's clk_rx edge fell within 2 ps of a clk_core edge, and WINDOW_TS is one unit off", r));
    else if (near)
      note($sformatf("round %0d: a stamp's clk_rx edge fell within 2 ps of a clk_core edge, and WINDOW_TS is exact", r));

    // Window start against the fill that the bench saw
    if (fill_known && j0 >= 0 && (j0 < fill_low || j0 > fill_high))
      fail($sformatf("round %0d: window starts at sample %0d, outside %0d to %0d", r, j0, fill_low, fill_high));
    if (fill_known && j0 >= 0 && dec_high < j0 + window_samples - 1)
      fail($sformatf("round %0d: window at %0d started after %0d samples, before it could be full", r, j0, dec_high));
    fill_known = 1'b1;
    fill_after_round = 1'b0;
    fill_low = dec_low - 1;
    fill_high = dec_high + 2;

    // Settle the previous round once this one runs
    if (r > 0 && round_generation[r - 1] == core_generation && !round_settled[r - 1] && !round_last[r - 1]) begin
      automatic int previous = r - 1;
      fork
        settle_round(previous, high + SETTLE);
      join_none
    end
  endtask

  // Selection state
  bit          selected_valid;
  int          selected;
  bit          holdover;
  int          candidate;
  int          candidate_rounds;
  int          quiet_rounds;
  bit          steer_updated;
  logic [31:0] steer;
  logic [3:0]  stratum;
  logic [31:0] drift;
  int          fits = 0;
  int          fits_held = 0;
  int          fits_wide = 0;
  int          fits_beyond = 0;
  int          fits_new_history = 0;
  int          fits_wrapped = 0;
  int          fits_order_matters = 0;

  function automatic void selection_reset();
    selected_valid = 1'b0;
    selected = 0;
    holdover = 1'b1;
    candidate = -1;
    candidate_rounds = 0;
    quiet_rounds = 0;
    steer_updated = 1'b0;
    steer = 32'd0;
    stratum = 4'd0;
    drift = 32'd0;
  endfunction

  function automatic logic [36:0] dpll_expected();
    if (phased_cycle < 0)
      return 37'd0;
    return {steer, stratum, holdover};
  endfunction

  // Selection at the end of round r from the qualified sources
  task automatic select_round(int r, bit [15:0] qualified);
    int hyst;
    int best;
    hyst = ctrl_value[11:8] == 4'd0 ? 1 : int'(ctrl_value[11:8]);
    switch_valid_before = selected_valid;
    switch_selected_before = selected;
    best = -1;
    for (int s = 0; s < 16; s++) begin
      if (qualified[s] && (best < 0 || round_stratum[r][s] < round_stratum[r][best]))
        best = s;
    end

    // The steering word is updated when the selected source is qualified or a candidate is taken
    steer_updated = selected_valid && qualified[selected];
    if (best < 0 || (selected_valid && best == selected)) begin
      candidate = -1;
      candidate_rounds = 0;
    end else if (best == candidate) begin
      candidate_rounds++;
    end else begin
      candidate = best;
      candidate_rounds = 1;
    end
    if (candidate >= 0 && candidate_rounds >= hyst) begin
      selected = candidate;
      selected_valid = 1'b1;
      holdover = 1'b0;
      candidate = -1;
      candidate_rounds = 0;
      steer_updated = 1'b1;
      note($sformatf("round %0d: source %0d selected", r, selected));
    end

    // Count the rounds since the last update, and enter holdover after HYST of them
    if (steer_updated)
      quiet_rounds = 0;
    else if (quiet_rounds < 15)
      quiet_rounds++;
    if (!steer_updated && quiet_rounds >= hyst) begin
      if (!holdover)
        note($sformatf("round %0d: holdover after %0d rounds without an update", r, quiet_rounds));
      selected_valid = 1'b0;
      holdover = 1'b1;
    end

    // Steer from the selected source, refit its drift
    if (selected_valid && qualified[selected]) begin
      int count;
      steer = round_offset[r][selected];
      stratum = round_stratum[r][selected];
      count = round_log_count[r][selected];

      // Fit with the period that the source's search of this round used
      if (count >= int'(ctrl_value[22:16])) begin
        logic [31:0] entries [64];
        logic [31:0] fitted;
        logic signed [127:0] denominator;
        int written;

        // Take the entries from the event history, since the next round may already have overwritten
        // the oldest slot of a full log
        written = round_log_written[r][selected];
        for (int i = 0; i < count; i++)
          entries[i] = event_history_offset[selected][written - count + i];
        if (drift_fit(entries, count, round_period[r][selected], fitted, denominator)) begin
          drift = fitted;
          fits++;
          // After a wrap, a fit in slot order would give another drift
          if (written > 64) begin
            logic [31:0] ordered;
            logic signed [127:0] ordered_denominator;
            fits_wrapped++;
            for (int i = 0; i < 64; i++)
              entries[i] = event_history_offset[selected][written - 1 - (written - 1 - i) % 64];
            if (!drift_fit(entries, 64, round_period[r][selected], ordered, ordered_denominator) || ordered != fitted)
              fits_order_matters++;
          end

          // After a clear by age, the whole log would give another drift
          if (count < written && count < 64) begin
            logic [31:0] whole;
            logic signed [127:0] whole_denominator;
            int length;
            length = written > 64 ? 64 : written;
            for (int i = 0; i < length; i++)
              entries[i] = event_history_offset[selected][written - length + i];
            if (!drift_fit(entries, length, round_period[r][selected], whole, whole_denominator) || whole != fitted)
              fits_new_history++;
            note($sformatf("round %0d: fit over the %0d entries since the clear, not the %0d in the log", r, count, length));
          end
          if (denominator >= 128'sd1 <<< 34)
            fits_wide++;
          if (denominator >= 128'sd1 <<< 53)
            fits_beyond++;
          note($sformatf("round %0d: drift of source %0d over %0d entries is %0d, denominator %0d", r, selected, count, $signed(drift), denominator));
        end else begin
          fits_held++;
          note($sformatf("round %0d: drift of source %0d held, denominator %0d", r, selected, denominator));
        end
      end
    end else if (holdover) begin
      steer = drift;
    end
    switch_round(r);
  endtask

  // ------------------------------------------------------------------
  // Switch record

  // Every change of the selection in every run of core_time, with the clk_div4 edge that writes it (E + 1)
  // and the time that its slot must hold
  typedef struct {
    int          generation;
    int          number;
    int          round;
    logic [4:0]  selection;
    logic [31:0] change_time;
    bit          time_known;
    longint      update;
    longint      write_low;
    longint      write_high;
  } switch_change_t;

  switch_change_t switch_changes [$];
  int             switch_count = 0;
  int             switch_updates = 0;
  int             switch_unlocated = 0;
  int             switch_held = 0;
  int             switch_settles = 0;
  int             switch_reads_checked = 0;
  int             switch_reads_dropped = 0;
  int             switch_silent_changes = 0;
  bit             switch_valid_before;
  int             switch_selected_before;

  // Update edge of each round, from the DPLL outputs, or -1, and ROUND_COUNT and COUNT after it
  longint         round_update [MAX_ROUNDS];
  int             round_completed [MAX_ROUNDS];
  int             round_switch_count [MAX_ROUNDS];

  // Reset the record with the run of core_time
  function automatic void switch_reset();
    switch_count = 0;
  endfunction

  // Change number n of this run of core_time, or -1
  function automatic int switch_index(int generation, int n);
    int seen;
    seen = 0;
    foreach (switch_changes[i]) begin
      if (switch_changes[i].generation == generation) begin
        seen++;
        if (seen == n)
          return i;
      end
    end
    return -1;
  endfunction

  // Record the update of round r: a change if SELECTED_VALID moved, or both are 1 and SELECTED moved
  function automatic void switch_round(int r);
    longint earliest;
    int located;
    bit change;
    switch_change_t entry;
    switch_updates++;
    earliest = round_low[r] + 15 * search_cycles;
    located = -1;
    foreach (dpll_updates[i]) begin
      if (located < 0 && dpll_updates[i].generation == core_generation && dpll_updates[i].cycle >= earliest)
        located = i;
    end
    round_update[r] = (located >= 0 && dpll_updates[located].known) ? dpll_updates[located].update : -1;
    round_completed[r] = rounds_completed_generation + 1;
    if (candidate >= 0)
      switch_held++;
    change = switch_valid_before != selected_valid || (selected_valid && switch_selected_before != selected);
    round_switch_count[r] = switch_count + change;
    if (!change) begin
      if (candidate >= 0)
        note($sformatf("round %0d: source %0d held back by hysteresis, no change", r, candidate));
      return;
    end
    switch_count++;
    entry.generation = core_generation;
    entry.number = switch_count % COUNT_MODULUS;
    entry.round = r;
    entry.selection = {selected_valid, 4'(selected)};
    if (round_update[r] >= 0) begin

      // The time is 16 core_time of the cycle that ends at E: the count of edges at E less three
      entry.update = round_update[r];
      entry.write_low = dpll_updates[located].cycle;
      entry.write_high = dpll_updates[located].cycle;
      entry.change_time = 32'(16 * (dpll_updates[located].edges - 3));
      entry.time_known = 1'b1;
    end else begin
      entry.update = -1;
      entry.write_low = earliest;
      entry.write_high = core_cycle;
      entry.change_time = 32'd0;
      entry.time_known = 1'b0;
      switch_unlocated++;
    end
    if (round_found[r] == 16'd0)
      switch_silent_changes++;
    switch_changes.push_back(entry);
    if (entry.time_known)
      note($sformatf("round %0d: change %0d to valid %0d source %0d, update edge at core cycle %0d, time %08h",
                     r, entry.number, entry.selection[4], entry.selection[3:0], entry.update, entry.change_time));
    else
      note($sformatf("round %0d: change %0d to valid %0d source %0d, update edge unknown because the DPLL outputs did not show it",
                     r, entry.number, entry.selection[4], entry.selection[3:0]));
  endfunction

  // Register word of the record after the first n changes of a run; any is set for a time the bench does not know
  function automatic logic [31:0] switch_word(logic [12:0] addr, int generation, int n, output bit any);
    logic [31:0] word;
    int k;
    int seen;
    any = 1'b0;
    if (addr == REG_SWITCH_COUNT)
      return 32'(n % COUNT_MODULUS);
    k = (addr - REG_SWITCH_SEL) / SWITCH_STRIDE;
    word = 32'd0;
    seen = 0;
    foreach (switch_changes[i]) begin
      if (switch_changes[i].generation == generation && seen < n) begin
        seen++;
        if (switch_changes[i].number % SWITCH_SLOTS == k) begin
          word = addr[2] ? switch_changes[i].change_time : {27'd0, switch_changes[i].selection};
          any = addr[2] && !switch_changes[i].time_known;
        end
      end
    end
    return word;
  endfunction

  // CORE_RESETS that a read accepted at accept_ns may return. The count restarts at each release of
  // rst_hclk_n and reads 1 once the ready flag is seen, then moves by one for each later rst_core_n. A
  // reset that starts within 200 ns of that release may or may not have been seen as a second rise.
  localparam real RESETS_NEAR_NS = 200.0;

  function automatic bit core_resets_allowed(logic [3:0] value, real accept_ns, output int low, output int high);
    real released;
    released = -1.0;
    low = 1;
    high = 1;
    for (int i = 0; i < hclk_resets; i++) begin
      if (hclk_release_ns[i] > 0.0 && hclk_release_ns[i] <= accept_ns)
        released = hclk_release_ns[i];
    end
    for (int i = 0; i < core_resets; i++) begin
      if (core_assert_ns[i] > released && core_assert_ns[i] < accept_ns - CORE_DOWN_NS) begin
        high++;
        if (core_assert_ns[i] > released + RESETS_NEAR_NS)
          low++;
      end
    end
    for (int count = low; count <= high; count++) begin
      if (value == 4'(count))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // Reads of the record wait here until the bench knows every update that could come before their end
  typedef struct {
    logic [12:0] addr;
    logic [31:0] value;
    longint      first;
    longint      last;
    int          generation;
    string       what;
  } switch_read_t;

  switch_read_t switch_pending [$];

  function automatic longint switch_known_until();
    longint bound;
    bound = core_cycle;
    for (int i = 0; i < rounds; i++) begin
      if (round_generation[i] == core_generation && !round_settled[i] && !round_aborted[i] && round_low[i] + 15 * search_cycles < bound)
        bound = round_low[i] + 15 * search_cycles;
    end
    return bound;
  endfunction

  // Check one read against the record's states between the first and last cycle of its transfer
  function automatic void switch_check_read(switch_read_t entry);
    int low;
    int high;
    int generation_changes;
    bit matched;
    logic [31:0] expected;
    generation_changes = 0;
    low = 0;
    high = 0;
    foreach (switch_changes[i]) begin
      if (switch_changes[i].generation == entry.generation) begin
        generation_changes++;
        if (switch_changes[i].write_high <= entry.first)
          low = generation_changes;
        if (switch_changes[i].write_low < entry.last)
          high = generation_changes;
      end
    end
    matched = 1'b0;
    expected = 32'd0;
    for (int n = low; n <= high && !matched; n++) begin
      bit any;
      expected = switch_word(entry.addr, entry.generation, n, any);
      if (entry.addr == REG_SWITCH_COUNT)
        matched = entry.value[11:0] == expected[11:0] && (entry.value & 32'hFFF0_F000) == 32'd0;
      else
        matched = entry.value == expected || (any && entry.value[3:0] == 4'd0);
    end
    switch_reads_checked++;
    if (!matched && entry.addr == REG_SWITCH_COUNT)
      fail($sformatf("%s: SWITCH_COUNT read %08h, expected COUNT %0d (after %0d to %0d changes of this run of core_time)",
                     entry.what, entry.value, expected[11:0], low, high));
    else if (!matched)
      fail($sformatf("%s: %s read %08h, expected %08h (after %0d to %0d changes of this run of core_time)",
                     entry.what, switch_name(entry.addr), entry.value, expected, low, high));
  endfunction

  function automatic string switch_name(logic [12:0] addr);
    if (addr == REG_SWITCH_COUNT)
      return "SWITCH_COUNT";
    return $sformatf("%s[%0d]", addr[2] ? "SWITCH_TIME" : "SWITCH_SEL", (addr - REG_SWITCH_SEL) / SWITCH_STRIDE);
  endfunction

  // Check the reads that the bench can judge now; drop those of an earlier run of core_time
  function automatic void switch_check_reads();
    longint known;
    switch_read_t waiting [$];
    known = switch_known_until();
    foreach (switch_pending[i]) begin
      if (switch_pending[i].generation != core_generation)
        switch_reads_dropped++;
      else if (switch_pending[i].last <= known)
        switch_check_read(switch_pending[i]);
      else
        waiting.push_back(switch_pending[i]);
    end
    switch_pending = waiting;
  endfunction

  // Take a completed read of the record: CORE_RESETS now, the rest once the updates before it are known
  function automatic void switch_read(logic [12:0] addr, logic [31:0] value, longint first, longint last, int generation, string what);
    switch_read_t entry;
    if (addr == REG_SWITCH_COUNT) begin
      int low;
      int high;
      if (!core_resets_allowed(value[19:16], cycle_ns(first), low, high))
        fail($sformatf("%s: SWITCH_COUNT read %08h, CORE_RESETS expected %0d to %0d", what, value, low % RESETS_MODULUS, high % RESETS_MODULUS));
    end
    entry.addr = addr;
    entry.value = value;
    entry.first = first;
    entry.last = last;
    entry.generation = generation;
    entry.what = what;
    switch_pending.push_back(entry);
    switch_check_reads();
  endfunction

  // Addresses of the record in reading order
  function automatic logic [12:0] switch_address(int i);
    if (i == 0 || i == 2 * SWITCH_SLOTS + 1)
      return REG_SWITCH_COUNT;
    return REG_SWITCH_SEL + 13'(SWITCH_STRIDE * ((i - 1) / 2) + 4 * ((i - 1) % 2));
  endfunction

  // ------------------------------------------------------------------
  // Host reads of the record

  localparam int HOSTS = 4;
  localparam int HOST_EACH = 0;
  localparam int HOST_FOUR = 1;
  localparam int HOST_FIVE = 2;
  localparam int HOST_DENSE = 3;

  typedef struct {
    int          host;
    int          generation;
    int          number;
    bit          before_known;
    logic [4:0]  from_selection;
    logic [4:0]  to_selection;
    logic [31:0] change_time;
  } host_transition_t;

  string            host_name [HOSTS] = '{"each", "four", "five", "dense"};
  int               host_count [HOSTS];
  int               host_resets [HOSTS];
  logic [4:0]       host_selection [HOSTS];
  int               host_lost [HOSTS];
  int               host_restarts [HOSTS];
  int               host_passes [HOSTS];
  int               host_repeats [HOSTS];
  int               host_logged [HOSTS];
  int               host_pass_logged [HOSTS];
  int               host_pass_lost [HOSTS];
  host_transition_t host_log [$];

  initial begin
    for (int h = 0; h < HOSTS; h++) begin
      host_count[h] = 0;
      host_resets[h] = -1;
      host_selection[h] = 5'd0;
      host_lost[h] = 0;
      host_restarts[h] = 0;
      host_passes[h] = 0;
      host_repeats[h] = 0;
      host_logged[h] = 0;
    end
    for (int r = 0; r < MAX_ROUNDS; r++)
      round_update[r] = -1;
  end

  // ------------------------------------------------------------------
  // Status poller

  bit          poll_enable = 1'b0;
  logic [31:0] poll_last_ts = 32'd0;
  bit          poll_last_active = 1'b0;
  logic [15:0] poll_last_count = 16'd0;
  longint      poll_last_cycle = 0;
  int          poll_last_dec = 0;
  int          poll_last_generation = -1;
  longint      run_set_cycle = 0;
  int          run_set_dec = 0;

  task automatic poll_once();
    logic [31:0] ts;
    logic [31:0] status;
    longint first;
    longint last;
    longint status_first;
    longint status_last;
    int dec_before;
    int dec_after;
    int generation;
    bit error;
    int slot;
    generation = core_generation;
    dec_before = decimated();
    ahb_access(1'b0, REG_WINDOW_TS, 32'd0, 3'd2, error, ts, slot);
    if (error)
      return;
    first = slot_accept_cycle[slot];
    ahb_access(1'b0, REG_STATUS, 32'd0, 3'd2, error, status, slot);
    if (error)
      return;
    status_first = slot_accept_cycle[slot];
    status_last = slot_done_cycle[slot];
    dec_after = decimated();
    if (generation != core_generation || core_down || core_cycle < core_release_cycle + 200)
      return;
    if (poll_last_generation != generation) begin
      poll_last_ts = 32'd0;
      poll_last_active = 1'b0;
      poll_last_count = 16'd0;
      poll_last_generation = generation;
      poll_last_cycle = core_release_cycle;
      poll_last_dec = dec_before;
    end

    // Detect a round start
    if (ts != poll_last_ts || (status[ST_ROUND_ACTIVE] && !poll_last_active) ||
        (status[31:16] != poll_last_count && status[ST_ROUND_ACTIVE] && rounds_in_generation > 0 &&
         core_cycle > round_high[rounds - 1] + 16 * search_cycles - SLACK)) begin
      if (ts == poll_last_ts)
        ahb_access(1'b0, REG_WINDOW_TS, 32'd0, 3'd2, error, ts, slot);
      if (!run_bit && core_cycle > run_set_cycle + 400)
        fail("round started with RUN clear");

      // Widen the start bounds, because ROUND_COUNT may count a round some time after the next one started.
      if (ts == poll_last_ts && poll_last_active) begin
        poll_last_cycle = poll_last_cycle - 2000;
        poll_last_dec = poll_last_dec - 200;
      end
      if (poll_last_cycle > run_set_cycle)
        register_round(ts, poll_last_cycle, status_last, poll_last_dec, dec_after);
      else
        register_round(ts, run_set_cycle, status_last, run_set_dec, dec_after);
    end else begin
      check_status_poll(status, status_first, status_last);
    end
    poll_last_ts = ts;
    poll_last_active = status[ST_ROUND_ACTIVE];
    poll_last_count = status[31:16];
    poll_last_cycle = first;
    poll_last_dec = dec_before;
  endtask

  // STATUS fields that must hold at a poll away from round ends
  task automatic check_status_poll(logic [31:0] status, longint first, longint last);
    int r;
    int completed_low;
    int completed_high;
    r = rounds - 1;
    if (r >= 0 && round_generation[r] != core_generation)
      r = -1;

    // Rounds completed so far
    completed_low = 0;
    completed_high = 0;
    for (int i = 0; i < rounds; i++) begin
      if (round_generation[i] == core_generation && !round_aborted[i]) begin
        if (round_high[i] + round_limit + 2000 <= first)
          completed_low++;
        if (round_low[i] + 16 * search_cycles - SLACK <= last)
          completed_high++;
      end
    end
    if (int'(status[31:16]) < completed_low || int'(status[31:16]) > completed_high)
      fail($sformatf("STATUS ROUND_COUNT %0d, expected %0d to %0d", status[31:16], completed_low, completed_high));

    // Round activity
    if (r >= 0 && first >= round_high[r] + 100 && last <= round_low[r] + 16 * search_cycles - SLACK && !status[ST_ROUND_ACTIVE])
      fail($sformatf("STATUS ROUND_ACTIVE low during round %0d", r));
    if ((r < 0 || (round_last[r] && first >= round_high[r] + round_limit + 200)) && first > run_set_cycle + 400 && status[ST_ROUND_ACTIVE])
      fail("STATUS ROUND_ACTIVE high with no round running");

    // Window fill against the samples delivered
    if (fill_known && !fill_after_round) begin
      int dec;
      dec = decimated();
      if (status[ST_WINDOW_FULL] && dec < fill_low + window_samples - 1)
        fail($sformatf("STATUS WINDOW_FULL high after %0d samples of a window from %0d", dec, fill_low));
      if (!status[ST_WINDOW_FULL] && dec > fill_high + window_samples + 40 && (r < 0 || round_last[r] || last < round_low[r] + 16 * search_cycles - SLACK))
        fail($sformatf("STATUS WINDOW_FULL low after %0d samples of a window from %0d", dec, fill_high));
    end

    // Divider phase
    if (phased_cycle >= 0 && first > phased_cycle + 40 && !status[ST_PHASED])
      fail("STATUS PHASED low after div_sync");
    if ((phased_cycle < 0 || last < phased_cycle - 8) && status[ST_PHASED])
      fail("STATUS PHASED high before div_sync");

    // Selection from the last settled round, until the next round can end
    if (first >= selection_from && last <= selection_until()) begin
      if (status[ST_HOLDOVER] != holdover || status[ST_SELECTED_VALID] != selected_valid || (selected_valid && status[3:0] != 4'(selected)))
        fail($sformatf("STATUS %08h: selection valid %0d source %0d holdover %0d, expected %0d %0d %0d",
                       status, status[ST_SELECTED_VALID], status[3:0], status[ST_HOLDOVER], selected_valid, selected, holdover));
    end
  endtask

  longint selection_from = 0;

  function automatic longint selection_until();
    longint bound;
    bound = 64'sh3FFF_FFFF_FFFF_FFFF;
    for (int i = 0; i < rounds; i++) begin
      if (round_generation[i] == core_generation && !round_settled[i] && !round_aborted[i] && round_low[i] + 15 * search_cycles < bound)
        bound = round_low[i] + 15 * search_cycles;
    end
    return bound;
  endfunction

  initial begin : poller
    forever begin
      wait (poll_enable);
      poll_once();
      #(1500.0 + 10.0 * $urandom_range(50));
    end
  end

  // ------------------------------------------------------------------
  // Resets

  task automatic core_reset_assert();
    switch_check_reads();
    core_assert_ns[core_resets] = $realtime;
    core_release_ns[core_resets] = 0.0;
    core_resets++;
    rst_core_n = 1'b0;
    core_down = 1'b1;
    core_generation++;

    // Rounds in progress are lost
    for (int i = 0; i < rounds; i++)
      round_aborted[i] = round_aborted[i] || !round_settled[i];
    process_events(core_cycle);
    for (int s = 0; s < 16; s++) begin
      event_history_cycle[s].delete();
      event_history_offset[s].delete();
      history_start[s].delete();
      log_written[s] = 0;
    end
    event_count = 0;
    ctrl_value = CTRL_RESET;
    run_bit = 1'b0;
    rounds_in_generation = 0;
    rounds_completed_generation = 0;
    fill_known = 1'b0;
    selection_reset();
    switch_reset();
    dpll_changes.delete();
    dpll_checked_value = 37'd0;
  endtask

  task automatic core_reset_release();
    keep_off_core_edge();
    rst_core_n = 1'b1;
    syncs_since_release = 0;
    core_release_ns[core_resets - 1] = $realtime;
    core_release_cycle = core_cycle;
    core_down = 1'b0;
    dpll_checked_cycle = core_cycle;
    selection_from = core_cycle + 200;
    if (rst_rx_n) begin
      fill_known = 1'b1;
      fill_after_round = 1'b0;
      fill_low = decimated() - 1;
      fill_high = decimated() + 3;
    end
  endtask

  task automatic hclk_reset_assert();
    hclk_assert_ns[hclk_resets] = $realtime;
    hclk_release_ns[hclk_resets] = 0.0;
    hclk_resets++;
    rst_hclk_n = 1'b0;
  endtask

  task automatic hclk_reset_release();
    rst_hclk_n = 1'b1;
    hclk_release_ns[hclk_resets - 1] = $realtime;
  endtask

  // Tell whether the writer holds a full window (1), fills one (0) or cannot be told (-1)
  function automatic int writer_full();
    if (!fill_known || fill_after_round)
      return -1;
    if (decimated() > fill_high + window_samples + 40)
      return 1;
    if (decimated() < fill_low + window_samples - 2)
      return 0;
    return -1;
  endfunction

  task automatic rx_reset_assert();
    int full;
    full = writer_full();
    rst_rx_n = 1'b0;
    rx_epoch++;
    if (full == 1) begin
      fill_known = 1'b0;
      fill_after_round = 1'b1;
    end else if (full == 0 && !core_down) begin
      fill_known = 1'b1;
      fill_after_round = 1'b0;
      fill_low = 0;
      fill_high = 1;
    end else begin
      fill_known = 1'b0;
    end
  endtask

  task automatic rx_reset_release();
    rst_rx_n = 1'b1;
  endtask

  // Hold a reset for a number of its own clock periods, starting in the first half of an hclk cycle
  task automatic pulse_core_reset(int cycles);
    core_reset_assert();
    #(cycles * core_period);
    core_reset_release();
  endtask

  task automatic pulse_rx_reset(int cycles);
    rx_reset_assert();
    #(cycles * rx_period);
    rx_reset_release();
  endtask

  task automatic pulse_hclk_reset(int cycles);
    @(posedge hclk);
    #(1.0 + 0.001 * $urandom_range(6000));
    hclk_reset_assert();
    repeat (cycles) @(posedge hclk);
    #(1.0 + 0.001 * $urandom_range(6000));
    hclk_reset_release();
  endtask

  // ------------------------------------------------------------------
  // Bring-up

  // Read every register after rst_core_n and compare with its reset value
  task automatic check_reset_values(string what);
    expect_read(REG_ID, ID_VALUE, what);
    expect_read(REG_CONFIG, {8'd0, 8'd64, 8'd16, 8'(lanes)}, what);
    expect_read(REG_CTRL, CTRL_RESET, what);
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
    switch_read_all(what);
  endtask

  // Read SWITCH_COUNT, every slot and SWITCH_COUNT again, and check them against the record
  task automatic switch_read_all(string what);
    int generation;
    generation = core_generation;
    for (int i = 0; i < 2 * SWITCH_SLOTS + 2; i++) begin
      logic [31:0] value;
      bit error;
      int slot;
      ahb_access(1'b0, switch_address(i), 32'd0, 3'd2, error, value, slot);
      if (!error && !slot_hit[slot])
        switch_read(switch_address(i), value, slot_accept_cycle[slot], slot_done_cycle[slot], generation, what);
      if (!error && i == 0)
        note($sformatf("%s: SWITCH_COUNT %08h", what, value));
    end
  endtask

  // Write the case's table and replicas
  task automatic write_setup(bit everything);
    int writes;
    writes = 0;
    for (int i = 0; i < setup_count; i++) begin
      logic [15:0] addr;
      logic [31:0] data;
      bit needed;
      addr = setup_words[i][47:32];
      data = setup_words[i][31:0];
      needed = 1'b1;
      if (addr == 16'h0008)
        needed = 1'b0;
      else if (addr >= 16'h0400 && addr < 16'h0800 && ((addr - 16'h0400) >> 2) % 16 >= 4)
        needed = everything;
      else if (addr >= 16'h0800 && addr < 16'h1000 && !replica_used[(addr - 16'h0800) >> 7])
        needed = everything;
      if (needed) begin
        write_ok(13'(addr), data);
        writes++;
      end
    end
    note($sformatf("setup: %0d writes", writes));
  endtask

  // Start the rounds once a window waits
  task automatic start_rounds(logic [31:0] control);
    logic [31:0] value;
    longint first;
    longint last;
    int waited;
    waited = 0;
    do begin
      read_ok(REG_STATUS, value, first, last);
      waited++;
      if (waited > 2000) begin
        fail("no full window");
        finish_run();
      end
    end while (!value[ST_WINDOW_FULL]);
    run_set_cycle = core_cycle;
    run_set_dec = decimated();
    run_bit = 1'b1;
    write_ok(REG_CTRL, control | 32'd1);
    poll_enable = 1'b1;
    note($sformatf("RUN set, CTRL %08h", control | 32'd1));
  endtask

  // Clear RUN during the current round, which becomes the last
  task automatic stop_rounds();
    int r;
    r = rounds - 1;
    write_ok(REG_CTRL, ctrl_value & ~32'd1);
    run_bit = 1'b0;
    round_last[r] = 1'b1;
    note($sformatf("RUN cleared in round %0d", r));
    fork
      settle_round(r, round_high[r] + round_limit + SETTLE);
    join_none
    wait (core_cycle >= round_high[r] + round_limit + SETTLE + 10);
    wait (round_settled[r] || round_aborted[r]);
    repeat (2000) @(posedge clk_core);
  endtask

  task automatic wait_rounds(int count);
    wait (rounds >= count);
  endtask

  // Power-on: resets at their minimum lengths, registers, setup
  task automatic bring_up(bit everything);
    logic [31:0] value;
    longint first;
    longint last;
    rx_run = 1'b1;
    selection_reset();
    for (int i = 0; i < 256; i++) begin
      table_known[i] = 1'b0;
      table_change[i] = -1000000;
    end
    for (int i = 0; i < 512; i++)
      replica_known[i] = 1'b0;
    ctrl_value = CTRL_RESET;
    core_assert_ns[0] = 0.0;
    core_release_ns[0] = 0.0;
    core_resets = 1;
    hclk_assert_ns[0] = 0.0;
    hclk_release_ns[0] = 0.0;
    hclk_resets = 1;

    // Release hclk, then the core, then clk_rx
    repeat (20) @(posedge hclk);
    #3;
    hclk_reset_release();
    repeat (40) @(posedge clk_core);
    #2;
    core_reset_release();
    repeat (24) @(posedge clk_rx);
    #5;
    rx_reset_release();
    fill_known = 1'b1;
    fill_low = 0;
    fill_high = 1;
    note("resets released");

    // Reset values before any div_sync, DPLL inputs ignored
    repeat (100) @(posedge hclk);
    read_ok(REG_ID, value, first, last);
    lanes = 0;
    read_ok(REG_CONFIG, value, first, last);
    lanes = value[7:0];
    search_cycles = 4 * (512 + lanes);
    round_limit = 64 * (512 + lanes) + 1024;
    if (lanes != int'(case_info[0]))
      fail($sformatf("CONFIG gives LANES %0d, vectors were made for %0d", lanes, case_info[0]));
    note($sformatf("CONFIG %08h: LANES %0d, round limit %0d core cycles", value, lanes, round_limit));
    check_reset_values("after power-on reset");
    if (dpll_now() !== 37'd0)
      fail("DPLL outputs not at reset values before div_sync");

    // Phase the dividers
    pulse_div_sync($urandom_range(3), 1 + $urandom_range(3));
    repeat (100) @(posedge clk_core);
    dpll_checkpoint(37'd0, dpll_expected(), phased_cycle, "first div_sync");
    note($sformatf("div_sync at core cycle %0d, phased from %0d", sync_edge, phased_cycle));

    // Re-phase at this run's divider phase, so that the DPLL outputs of the run follow that row of the phase table.
    if (rephase >= 0) begin
      pulse_div_sync(rephase, 1);
      note($sformatf("div_sync at divider phase %0d", rephase));
    end
    write_setup(everything);
  endtask

  // ------------------------------------------------------------------
  // Background traffic

  bit traffic_enable = 1'b0;
  int rephase = -1;

  // Read-only registers that random writes may hit
  localparam logic [12:0] READ_ONLY [18] = '{REG_ID, REG_CONFIG, REG_STATUS, REG_ROUND_CYCLES, REG_FOUND,
                                             REG_STEER, REG_DRIFT, REG_DPLL_STATUS, REG_EVENT_COUNT,
                                             REG_SWITCH_COUNT, REG_SWITCH_SEL, REG_SWITCH_TIME,
                                             REG_SWITCH_SEL + 13'h008, REG_SWITCH_TIME + 13'h008,
                                             REG_SWITCH_SEL + 13'h010, REG_SWITCH_TIME + 13'h010,
                                             REG_SWITCH_SEL + 13'h018, REG_SWITCH_TIME + 13'h018};

  // Accesses whose outcome the bench knows, at random
  task automatic traffic_once();
    int pick;
    bit error;
    logic [31:0] value;
    int slot;
    pick = $urandom_range(99);
    if (pick < 10) begin
      read_known(REG_ID, "traffic");
    end else if (pick < 18) begin
      read_known(REG_CONFIG, "traffic");
    end else if (pick < 26) begin
      read_known(REG_CTRL, "traffic");
    end else if (pick < 34) begin
      read_known(REG_EVENT_COUNT, "traffic");
    end else if (pick < 42) begin
      read_known(REG_DPLL_STATUS, "traffic");
    end else if (pick < 52) begin
      read_known(REG_LOG_STATE + 13'(4 * $urandom_range(15)), "traffic");
    end else if (pick < 62) begin
      read_known(LOG_BASE + 13'(4 * $urandom_range(1023)), "traffic");
    end else if (pick < 72) begin
      read_known(SRCTAB_BASE + 13'(4 * $urandom_range(255)), "traffic");
    end else if (pick < 80) begin
      read_known(REPLICA_BASE + 13'(4 * $urandom_range(511)), "traffic");
    end else if (pick < 86) begin
      ahb_write(SRCTAB_BASE + 13'(64 * $urandom_range(15) + 4 * $urandom_range(4, 15)), $urandom, error);
    end else if (pick < 90) begin
      ahb_write(READ_ONLY[$urandom_range(8)], $urandom, error);
    end else if (pick < 94) begin
      ahb_access(1'b0, 13'($urandom), 32'd0, 3'($urandom_range(2)), error, value, slot);
    end else begin
      ahb_access(1'b1, LOG_BASE + 13'(4 * $urandom_range(1023)), $urandom, 3'd2, error, value, slot);
    end
  endtask

  initial begin : traffic
    forever begin
      wait (traffic_enable);
      traffic_once();
      #(100.0 + 20.0 * $urandom_range(100));
    end
  end

  // ------------------------------------------------------------------
  // Selection scenarios

  // A scenario gives, for each round, the sources found, the sources enabled and every stratum, as
  // the fetch and the lookup read them. The bench controls found through the threshold (the case's
  // own, or one that no magnitude exceeds), so only the sources in play can be found at all. The
  // model's trace of the same scenario gives the state after each round.
  localparam int SCENE_ROUNDS = 8;
  localparam int TRACE_LINES = 64;
  localparam logic [31:0] THRESHOLD_NEVER = 32'h0003_FFFF;

  int          scene_length = 0;
  bit [15:0]   scene_found [SCENE_ROUNDS];
  bit [15:0]   scene_enabled [SCENE_ROUNDS];
  logic [3:0]  scene_stratum [SCENE_ROUNDS][16];
  logic [31:0] case_threshold [16];
  logic [63:0] trace [0:TRACE_LINES - 1];
  int          trace_length = 0;
  int          trace_generation = -1;
  int          trace_checked = 0;
  int          trace_base = 0;

  // Fill rounds first to last with one state
  function automatic void scene_rounds(int first, int last, bit [15:0] found, bit [15:0] enabled);
    for (int n = first; n <= last; n++) begin
      scene_found[n] = found;
      scene_enabled[n] = enabled;
    end
  endfunction

  function automatic void scene_strata(int first, int last, int s, logic [3:0] value);
    for (int n = first; n <= last; n++)
      scene_stratum[n][s] = value;
  endfunction

  // Read the model's trace of this run
  task automatic trace_load();
    string file;
    file = {"tests/cases/sel/", test_name, ".hex"};
    // Mark the lines past the file's end with a value whose top byte, zero in every trace line, is set
    for (int i = 0; i < TRACE_LINES; i++)
      trace[i] = '1;
    $readmemh(file, trace);
    trace_length = 0;
    while (trace_length < TRACE_LINES && trace[trace_length] != '1)
      trace_length++;
    if (trace_length == 0)
      fail($sformatf("no trace in %s", file));
    else if (trace_length != scene_length)
      fail($sformatf("%s has %0d rounds, the scenario %0d", file, trace_length, scene_length));
    note($sformatf("trace %s: %0d rounds", file, trace_length));
  endtask

  // Table words of source s for round n of the scenario
  function automatic logic [31:0] scene_control(int n, int s);
    return (case_control[s] & ~32'h0000_00F1) | {24'd0, scene_stratum[n][s], 3'd0, scene_enabled[n][s]};
  endfunction

  function automatic logic [31:0] scene_threshold(int n, int s);
    return scene_found[n][s] ? case_threshold[s] : THRESHOLD_NEVER;
  endfunction

  // Write the words that differ for round n
  task automatic scene_apply(int n);
    int writes;
    writes = 0;
    for (int s = 0; s < 16; s++) begin
      if (table_value[16 * s] != scene_control(n, s)) begin
        write_ok(SRCTAB_BASE + 13'(64 * s), scene_control(n, s));
        writes++;
      end
      if (table_value[16 * s + 1] != scene_threshold(n, s)) begin
        write_ok(SRCTAB_BASE + 13'(64 * s + 4), scene_threshold(n, s));
        writes++;
      end
    end
    note($sformatf("scenario round %0d: found %04h, enabled %04h, %0d table writes", n, scene_found[n], scene_enabled[n], writes));
  endtask

  // Keep the case's controls and thresholds, then set up round 0 of the scenario
  task automatic scene_setup();
    for (int s = 0; s < 16; s++) begin
      case_control[s] = table_value[16 * s];
      case_threshold[s] = table_value[16 * s + 1];
      if (threshold_blocks(case_threshold[s]))
        fail($sformatf("source %0d: the case's threshold %0d is never exceeded", s, case_threshold[s]));
    end
    trace_load();
    scene_apply(0);
  endtask

  // Start the scenario's rounds with HYST = hyst and write each next round's table once the sources
  // in play (0 to 2) have been searched and looked up. Round n + 1 fetches source 0 during the last
  // search of round n, so the writes must be done by then.
  task automatic scene_run(int hyst, int hook_round);
    trace_generation = core_generation;
    trace_base = rounds;
    trace_checked = 0;
    start_rounds((ctrl_setup & ~32'h0000_0F00) | {20'd0, 4'(hyst), 8'd0});
    for (int n = 0; n < scene_length - 1; n++) begin
      wait_rounds(trace_base + n + 1);
      while (core_cycle < round_high[trace_base + n] + 5 * search_cycles + 1024 + SLACK)
        @(posedge clk_core);
      scene_apply(n + 1);
      if (core_cycle > round_low[trace_base + n] + 14 * search_cycles)
        fail($sformatf("scenario round %0d: table written too late for the next round", n + 1));
      if (n == hook_round)
        scene_hook();
    end
    wait_rounds(trace_base + scene_length);
    stop_rounds();
    if (trace_checked != trace_length)
      fail($sformatf("%0d of the trace's %0d rounds checked", trace_checked, trace_length));
  endtask

  // Compare the state after round r with the model's trace and the bench's own selection
  task automatic trace_round(int r, logic [31:0] settle_found, logic [31:0] settle_status);
    logic [63:0] line;
    logic [31:0] count_word;
    logic [31:0] selection;
    longint first;
    longint last;
    int n;
    bit changed;
    if (trace_generation != round_generation[r] || trace_length == 0)
      return;
    n = rounds_completed_generation - 1;
    if (n >= trace_length) begin
      fail($sformatf("round %0d: trace round %0d is past the trace's %0d rounds", r, n, trace_length));
      return;
    end
    line = trace[n];
    trace_checked++;

    // Scenario against what the round's window gives
    if (round_found[r] != scene_found[n])
      fail($sformatf("trace round %0d: the window at sample %0d gives found %04h, the scenario %04h", n, round_sample[r], round_found[r], scene_found[n]));

    // Registers and DPLL port against the model
    if (settle_found != line[31:0])
      fail($sformatf("trace round %0d: FOUND %08h, model %08h", n, settle_found, line[31:0]));
    if (settle_status[3:0] != line[35:32] || settle_status[4] != line[36] || settle_status[5] != line[37])
      fail($sformatf("trace round %0d: STATUS SELECTED %0d, SELECTED_VALID %0d, HOLDOVER %0d, model %0d, %0d, %0d",
                     n, settle_status[3:0], settle_status[4], settle_status[5], line[35:32], line[36], line[37]));
    if (dpll_holdover !== line[37] || dpll_stratum !== line[41:38])
      fail($sformatf("trace round %0d: dpll_holdover %0d, dpll_stratum %0d, model %0d, %0d", n, dpll_holdover, dpll_stratum, line[37], line[41:38]));
    read_ok(REG_SWITCH_COUNT, count_word, first, last);
    if (count_word[11:0] != line[55:44])
      fail($sformatf("trace round %0d: COUNT %0d, model %0d", n, count_word[11:0], line[55:44]));
    if (line[43]) begin
      read_ok(REG_SWITCH_SEL + 13'(SWITCH_STRIDE * (line[55:44] % SWITCH_SLOTS)), selection, first, last);
      if (selection[4:0] != line[36:32])
        fail($sformatf("trace round %0d: slot %0d holds valid %0d source %0d, model %0d, %0d",
                       n, line[55:44] % SWITCH_SLOTS, selection[4], selection[3:0], line[36], line[35:32]));
    end
    if (line[63:56] != 8'd0)
      fail($sformatf("trace round %0d: bits 63:56 of the trace are %02h", n, line[63:56]));

    // Bench's own rule against the model
    changed = switch_valid_before != selected_valid || (selected_valid && switch_selected_before != selected);
    if (selected_valid != line[36] || (selected_valid && selected != int'(line[35:32])) || holdover != line[37] ||
        stratum != line[41:38] || steer_updated != line[42] || changed != line[43])
      fail($sformatf("trace round %0d: the bench's rule gives valid %0d source %0d holdover %0d stratum %0d update %0d change %0d, the model %0d %0d %0d %0d %0d %0d",
                     n, selected_valid, selected, holdover, stratum, steer_updated, changed,
                     line[36], line[35:32], line[37], line[41:38], line[42], line[43]));
    note($sformatf("trace round %0d (round %0d): found %04h qualified %04h, valid %0d source %0d, holdover %0d, stratum %0d, COUNT %0d",
                   n, r, line[15:0], line[31:16], line[36], line[35:32], line[37], line[41:38], line[55:44]));
  endtask

  // Holdover must hold from trace round n on, and the run must have reached it
  task automatic expect_holdover_from(int n);
    for (int i = 0; i < trace_length; i++) begin
      if (i >= n && !trace[i][37])
        fail($sformatf("trace round %0d: no holdover, expected from round %0d", i, n));
      if (i == n - 1 && trace[i][37])
        fail($sformatf("trace round %0d: holdover already, expected from round %0d", i, n));
    end
    if (!holdover)
      fail("the run ended without holdover");
  endtask

  // Source s must never have been selected in this trace
  task automatic expect_never_selected(int s);
    for (int i = 0; i < trace_length; i++) begin
      if (trace[i][36] && trace[i][35:32] == 4'(s))
        fail($sformatf("trace round %0d: source %0d selected", i, s));
    end
  endtask

  // Extra step of a run during scenario round n, after that round's writes
  string hook_name = "";

  task automatic scene_hook();
    case (hook_name)
      "lookup_write": lookup_write();
      default: ;
    endcase
  endtask

  // Challenger runs: source 0 selected at stratum 3 by round 1, then written to 15 or lost from
  // round 2, with sources 1 and 2 found in turns; holdover must follow at round 3
  task automatic test_challenger(bit lost, bit alternate);
    bring_up(1'b0);
    scene_length = 5;
    for (int n = 0; n < scene_length; n++)
      for (int s = 0; s < 16; s++)
        scene_stratum[n][s] = 4'd7;
    scene_strata(0, 4, 0, 4'd3);
    scene_strata(0, 4, 1, 4'd5);
    scene_strata(0, 4, 2, 4'd6);
    if (!lost)
      scene_strata(2, 4, 0, 4'd15);
    scene_rounds(0, 4, 16'h0000, 16'h0007);
    for (int n = 0; n < scene_length; n++) begin
      scene_found[n][0] = lost ? n < 2 : 1'b1;
      scene_found[n][1] = n % 2 == 0;
      scene_found[n][2] = alternate && n % 2 == 1;
    end
    scene_setup();
    scene_run(2, -1);
    expect_holdover_from(3);
    if (!lost)
      note("source 0 written to stratum 15 from round 2: holdover at round 3");
    check_log_contents();
  endtask

  // Every source at stratum 15 from reset, then source 0 at stratum 3 for two rounds, then every
  // source at 15 again: nothing qualifies in rounds 0, 3 and 4, source 0 is selected at round 2, and
  // holdover follows at round 4
  task automatic test_st15_all();
    bring_up(1'b0);
    scene_length = 5;
    for (int n = 0; n < scene_length; n++)
      for (int s = 0; s < 16; s++)
        scene_stratum[n][s] = 4'd15;
    scene_strata(1, 2, 0, 4'd3);
    scene_rounds(0, 4, 16'h0007, 16'hFFFF);
    scene_setup();
    scene_run(2, -1);
    for (int n = 0; n < scene_length; n++) begin
      if ((n == 0 || n >= 3) && trace[n][31:16] != 16'd0)
        fail($sformatf("trace round %0d: every source is at stratum 15, but the trace qualifies %04h", n, trace[n][31:16]));
    end
    if (trace[0][36] || trace[1][36])
      fail("a source is selected before source 0 left stratum 15");
    if (!trace[2][36] || trace[2][35:32] != 4'd0)
      fail("source 0 is not selected at round 2");
    expect_holdover_from(4);
  endtask

  // Source 0 at stratum 15 and source 1 at stratum 5, both found in every round: source 1 is
  // selected, and source 0 is still searched, timed, logged and sent as events in every round
  task automatic test_st15_logged();
    logic [31:0] value;
    longint first;
    longint last;
    bring_up(1'b0);
    scene_length = 4;
    for (int n = 0; n < scene_length; n++)
      for (int s = 0; s < 16; s++)
        scene_stratum[n][s] = 4'd7;
    scene_strata(0, 3, 0, 4'd15);
    scene_strata(0, 3, 1, 4'd5);
    scene_rounds(0, 3, 16'h0003, 16'h0003);
    scene_setup();
    scene_run(2, -1);
    expect_never_selected(0);
    for (int n = 0; n < scene_length; n++) begin
      if (!trace[n][0] || trace[n][16])
        fail($sformatf("trace round %0d: source 0 found %0d and qualified %0d, expected found and not qualified", n, trace[n][0], trace[n][16]));
      if (!round_seen[trace_base + n][0])
        fail($sformatf("trace round %0d: no event of source 0", n));
    end
    if (log_written[0] != scene_length)
      fail($sformatf("source 0: %0d events, expected %0d", log_written[0], scene_length));
    read_ok(REG_LOG_STATE, value, first, last);
    if (value[6:0] != 7'(scene_length) || value[13:8] != 6'(scene_length))
      fail($sformatf("LOG_STATE[0] %08h: count and pointer must be %0d", value, scene_length));
    check_log_contents();
    note($sformatf("source 0 at stratum 15: %0d events and log entries, LOG_STATE[0] %08h", log_written[0], value));
  endtask

  // Source 0 at stratum 3 selected by round 1, with source 1 at stratum 5 found in every round. The
  // stratum 15 is written so that it reaches the table while the timing unit looks up source 0's
  // words in round 2. The lookup is served first, so round 2 qualifies source 0 at stratum 3, the
  // model sees the new stratum from round 3 on, and source 1 is taken at round 4.
  // Core cycles from the lookup's first read to the source's event, and from the start of a table
  // write to its request at the table, both measured in a probe build of the 2.1 RTL. Neither is
  // given by the specification.
  localparam int LOOKUP_LEAD = 21;
  localparam int WRITE_LATENCY = 15;
  localparam int ACCEPT_TO_REQUEST = 12;

  task automatic test_st15_lookup_write();
    bring_up(1'b0);
    scene_length = 5;
    for (int n = 0; n < scene_length; n++)
      for (int s = 0; s < 16; s++)
        scene_stratum[n][s] = 4'd7;
    scene_strata(0, 2, 0, 4'd3);
    scene_strata(3, 4, 0, 4'd15);
    scene_strata(0, 4, 1, 4'd5);
    scene_rounds(0, 4, 16'h0003, 16'h0003);
    scene_setup();
    hook_name = "lookup_write";
    scene_run(2, 1);
    if (!trace[2][16] || trace[3][16])
      fail("the trace does not show the new stratum from round 3");
    if (!trace[4][36] || trace[4][35:32] != 4'd1)
      fail("source 1 is not selected at round 4");
  endtask

  // Place the write of stratum 15 on source 0's lookup in the next round. Source 0's event comes a
  // fixed time after its round starts, and rounds run back to back, so the next event is due one
  // round after the last.
  task automatic lookup_write();
    longint last_event;
    longint due;
    int count;
    bit error;
    logic [31:0] value;
    int slot;
    longint request;
    count = event_history_cycle[0].size();
    if (count < 2) begin
      fail("lookup write: fewer than two events of source 0");
      return;
    end
    last_event = event_history_cycle[0][count - 1];
    due = 2 * last_event - event_history_cycle[0][count - 2] - LOOKUP_LEAD;

    // Aim the request at the lookup's second clk_div4 cycle, the middle of its three reads
    while (core_cycle < due + 3 - WRITE_LATENCY)
      @(posedge clk_core);
    ahb_access(1'b1, SRCTAB_BASE, scene_control(3, 0), 3'd2, error, value, slot);
    if (error)
      fail("lookup write: the write of stratum 15 ended in ERROR");
    note($sformatf("stratum 15 written to source 0 for its lookup due at core cycle %0d, accepted at %0d, done at %0d",
                   due, slot_accept_cycle[slot], slot_done_cycle[slot]));

    // Judge the placement from the event that follows
    while (event_history_cycle[0].size() == count)
      @(posedge clk_core);
    due = event_history_cycle[0][count] - LOOKUP_LEAD;
    request = slot_accept_cycle[slot] + ACCEPT_TO_REQUEST;
    note($sformatf("source 0's event at core cycle %0d puts its lookup at %0d to %0d, the write's request at about %0d",
                   event_history_cycle[0][count], due, due + 11, request));
    if (request < due || request > due + 11)
      fail("lookup write: the write's request missed the three clk_div4 cycles of the lookup");
  endtask

  // Source 0 at stratum 3 is selected by round 1 and written to 15 before round 2, which cannot
  // qualify it. rst_core_n in mid-round 2, with source 0 still selected, restarts the block, and the
  // three rounds after it must never select source 0, the only source found.
  task automatic test_st15_core_reset();
    logic [31:0] value;
    longint first;
    longint last;
    bring_up(1'b0);
    scene_length = 3;
    for (int n = 0; n < scene_length; n++)
      for (int s = 0; s < 16; s++)
        scene_stratum[n][s] = 4'd7;
    scene_strata(0, 2, 0, 4'd3);
    scene_strata(0, 2, 1, 4'd5);
    scene_rounds(0, 2, 16'h0001, 16'h0003);
    scene_setup();

    // Before the reset, checked by the bench's own rule
    start_rounds((ctrl_setup & ~32'h0000_0F00) | 32'h0000_0200);
    wait_rounds(2);
    while (core_cycle < round_high[1] + 5 * search_cycles + 1024 + SLACK)
      @(posedge clk_core);
    scene_strata(0, 2, 0, 4'd15);
    scene_apply(0);
    wait_rounds(3);
    while (core_cycle < round_high[2] + 5 * search_cycles + 1024 + SLACK)
      @(posedge clk_core);
    wait (round_settled[1]);
    if (!selected_valid || selected != 0)
      fail("source 0 is not selected before the reset");
    read_ok(REG_STATUS, value, first, last);
    if (value[4:0] != 5'h10)
      fail($sformatf("STATUS %08h before the reset: source 0 must be selected", value));
    if (dpll_stratum !== 4'd3)
      fail($sformatf("dpll_stratum %0d before the reset, expected 3 held", dpll_stratum));
    note("source 0 of stratum 15 selected, rst_core_n in mid-round");

    // Reset in mid-round, then the DPLL port waits for div_sync
    core_reset_assert();
    #(3000.0 - 0.001 * $urandom_range(1000));
    core_reset_release();
    note("rst_core_n released");
    repeat (100) @(posedge hclk);
    check_reset_values("after rst_core_n");
    repeat (2000) @(posedge clk_core);
    if (dpll_now() !== 37'd0)
      fail("DPLL outputs left their reset values before div_sync");
    pulse_div_sync($urandom_range(3), 2);
    repeat (100) @(posedge clk_core);
    dpll_checkpoint(37'd0, dpll_expected(), phased_cycle, "div_sync after rst_core_n");

    // Rounds after the reset, against the trace
    scene_run(2, -1);
    expect_never_selected(0);
    for (int n = 0; n < scene_length; n++) begin
      if (trace[n][36] || !trace[n][37] || trace[n][55:44] != 12'd0)
        fail($sformatf("trace round %0d: a selection or a change after the reset", n));
    end
  endtask

  // ------------------------------------------------------------------
  // Tests

  // Workload: back-to-back rounds, the round length and a log read across its write
  task automatic test_workload();
    bring_up(1'b0);
    ahb_noise = 20;
    traffic_enable = 1'b1;
    start_rounds(ctrl_setup);
    wait_rounds(3);
    log_race(2);
    stop_rounds();
    traffic_enable = 1'b0;
    check_log_contents();
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE round_cycles %0d", worst_round);
    if (worst_round > round_limit)
      fail($sformatf("worst round %0d core cycles, above %0d", worst_round, round_limit));
    if (measured_rounds < 2)
      fail($sformatf("only %0d rounds measured from outside", measured_rounds));
    if (switch_held == 0)
      fail("no update held back by hysteresis, which must count no change");
  endtask

  // Read a log slot back to back around the time its next event is due in round r
  task automatic log_race(int r);
    int s;
    int slot;
    longint due;
    int reads;
    int old_reads;
    int new_reads;
    bit seen_new;
    logic [31:0] values [$];
    longint firsts [$];
    longint lasts [$];
    s = round_first_source[r - 1];
    if (s < 0 || round_first_source[r - 2] != s || !round_found[r][s]) begin
      fail($sformatf("log read collision: source %0d is not found in rounds %0d to %0d", s, r - 2, r));
      return;
    end
    slot = log_written[s] % 64;
    due = round_first_cycle[r - 1] + (round_first_cycle[r - 1] - round_first_cycle[r - 2]);
    note($sformatf("reading log slot %0d of source %0d around core cycle %0d", slot, s, due));
    wait (core_cycle >= due - 300);
    while (core_cycle < due + 300) begin
      logic [31:0] value;
      longint first;
      longint last;
      read_ok(LOG_BASE + 13'(256 * s + 4 * slot), value, first, last);
      values.push_back(value);
      firsts.push_back(first);
      lasts.push_back(last);
    end
    due = lasts[lasts.size() - 1] + LOG_MARGIN + 4;
    wait (core_cycle >= due);

    // Every read old or new, never old after new, and both seen
    old_reads = 0;
    new_reads = 0;
    seen_new = 1'b0;
    for (int i = 0; i < values.size(); i++) begin
      if (log_written[s] % 64 == slot) begin
        fail("log read collision: no event came");
        return;
      end
      if (!log_read_allowed(s, slot, values[i], firsts[i], lasts[i]))
        fail($sformatf("log slot %0d of source %0d read %08h while written with %08h", slot, s, values[i], slot_value[s][slot]));
      if (values[i] == slot_value[s][slot]) begin
        new_reads++;
        seen_new = 1'b1;
      end else begin
        old_reads++;
        if (seen_new)
          fail("log slot read back its old value after the new one");
      end
    end
    if (old_reads == 0 || new_reads == 0)
      fail($sformatf("log read collision not reached: %0d reads before the write, %0d after", old_reads, new_reads));
    else
      note($sformatf("log slot read %0d times before its write and %0d times after", old_reads, new_reads));
  endtask

  // Read back every log slot written since the last rst_core_n
  task automatic check_log_contents();
    int checked;
    checked = 0;
    for (int s = 0; s < 16; s++) begin
      for (int slot = 0; slot < 64 && slot < log_written[s]; slot++) begin
        expect_read(LOG_BASE + 13'(256 * s + 4 * slot), slot_value[s][slot], "log contents");
        checked++;
      end
    end
    note($sformatf("log contents: %0d slots read back", checked));
  endtask

  // Holdover after five rounds, with the arrivals wrapping inside the fit
  task automatic test_holdover();
    holdover_rounds();
    stop_rounds();
    holdover_checks();
  endtask

  // Source controls as the case wrote them, before the holdover sequence disabled every source
  logic [31:0] case_control [16];

  // Six rounds with HYST = 1, every source disabled during the fifth
  task automatic holdover_rounds();
    logic [31:0] shift;
    bring_up(1'b0);
    traffic_enable = 1'b1;

    // Move every arrival by one amount, so that source 0's wraps through 2^32 near the third round
    shift = 32'(longint'(16.0 * (real'(core_edges) + 2.5 * real'(round_limit) + 1500.0))) - table_value[2];
    for (int s = 0; s < 16; s++)
      write_ok(SRCTAB_BASE + 13'(64 * s + 8), table_value[16 * s + 2] + shift);
    start_rounds((ctrl_setup & ~32'h0000_0F00) | 32'h0000_0100);
    wait_rounds(5);

    // Lose every source during the fifth round
    wait (core_cycle >= round_high[4] + 3 * search_cycles);
    for (int s = 0; s < 16; s++) begin
      case_control[s] = table_value[16 * s];
      write_ok(SRCTAB_BASE + 13'(64 * s), table_value[16 * s] & ~32'd1);
    end
    note("every source disabled");

    // Log state after five rounds, before the sixth round logs anything
    wait_rounds(6);
    for (int s = 0; s < 16; s++) begin
      int found;
      found = 0;
      for (int r = 0; r < 5; r++)
        found += round_found[r][s];
      if (log_written[s] == found)
        expect_read(REG_LOG_STATE + 13'(4 * s), {18'd0, 6'(found), 1'b0, 7'(found)}, "log state after five rounds");
      else
        fail($sformatf("source %0d: %0d events in five rounds, model finds %0d", s, log_written[s], found));
    end
  endtask

  // Holdover at the end, the fits and the arrival wrap inside them
  task automatic holdover_checks();
    int wrap_round;
    if (!holdover)
      fail("no holdover after every source was lost");
    if (fits < 2)
      fail($sformatf("only %0d drift fits reached", fits));

    // The fit must have seen an arrival wrap
    wrap_round = -1;
    for (int r = 1; r < 5; r++) begin
      if (round_seen[r][0] && round_seen[r - 1][0] && round_offset[r][0] < round_offset[r - 1][0])
        wrap_round = r;
    end
    if (wrap_round < 0)
      fail("arrivals of source 0 did not wrap within the fit");
    else
      note($sformatf("arrivals of source 0 wrapped before round %0d", wrap_round));
    check_log_contents();
  endtask

  // Switch ring: the holdover sequence, then source 15 out of holdover, over to source 14 and a silent
  // window into holdover. Host "each" reads after every round, "four" and "five" read before and after
  // four and five changes, and "dense" reads back to back around the updates of rounds 0 and 8.
  bit ring_hosts_done = 1'b0;
  bit ring_each_stop = 1'b0;

  task automatic test_sw_ring();
    fork
      ring_hosts();
      ring_each();
      ring_dense();
      ring_probes();
    join_none
    holdover_rounds();

    // Source 15 alone once round 5 has entered holdover, so that round 6 selects it. Its number sets
    // every SELECTED bit of slot 3.
    wait_rounds(7);
    while (!(round_settled[5] || round_aborted[5]))
      @(posedge clk_core);
    write_ok(SRCTAB_BASE + 13'(64 * 15), case_control[15]);
    note("source 15 enabled again");

    // Silence the window of round 8, which fills from the start of round 7. The window of round 7 is full by now.
    wait_rounds(7);
    while (core_cycle < round_high[6] + 8 * search_cycles)
      @(posedge clk_core);
    rx_silent = 1'b1;
    note("inputs silent");

    // Source 14 once round 6 has selected source 15, so that round 7 moves to it
    wait_rounds(8);
    while (!(round_settled[6] || round_aborted[6]))
      @(posedge clk_core);
    write_ok(SRCTAB_BASE + 13'(64 * 14), case_control[14]);
    note("source 14 enabled again");
    while (core_cycle < round_high[7] + 12000)
      @(posedge clk_core);
    rx_silent = 1'b0;
    note("inputs back");

    // Round 8, the silent one, is the last
    wait_rounds(9);
    stop_rounds();
    while (switch_settles < rounds)
      @(posedge clk_core);
    ring_each_stop = 1'b1;
    while (!(ring_hosts_done && ring_probes_done))
      @(posedge clk_core);
    holdover_checks();
    probe_judge();
    if (exact_status[0] == 0 || exact_status[1] == 0)
      fail("no STATUS read served exactly at E or at E + 1");
    if (exact_count[1] == 0 || exact_count[2] == 0)
      fail("no SWITCH_COUNT read served exactly at E + 1 or at E + 2 of a change");

    // Changes, hosts and the cases they must have met
    switch_check_hosts();
    if (switch_count != 5)
      fail($sformatf("%0d changes, expected 5: source 0, holdover, source 15, source 14, holdover", switch_count));
    if (switch_unlocated > 0)
      fail($sformatf("%0d updates whose edge the bench could not locate", switch_unlocated));
    if (switch_silent_changes == 0)
      fail("no change after a round with no event");
    if (host_pass_logged[HOST_FOUR] != 4 || host_pass_lost[HOST_FOUR] != 0)
      fail($sformatf("host four's second pass logged %0d changes and lost %0d, expected 4 and 0", host_pass_logged[HOST_FOUR], host_pass_lost[HOST_FOUR]));
    if (host_pass_logged[HOST_FIVE] != 4 || host_pass_lost[HOST_FIVE] != 1)
      fail($sformatf("host five's second pass logged %0d changes and lost %0d, expected 4 and 1", host_pass_logged[HOST_FIVE], host_pass_lost[HOST_FIVE]));
    if (host_logged[HOST_EACH] != 5 || host_lost[HOST_EACH] != 0)
      fail($sformatf("host each logged %0d changes and lost %0d, expected 5 and 0", host_logged[HOST_EACH], host_lost[HOST_EACH]));
    if (host_repeats[HOST_DENSE] == 0)
      fail("no change fell between the two SWITCH_COUNT reads of a pass");
  endtask

  // Host five reads at COUNT 0 and 5, host four at COUNT 1 and 5
  task automatic ring_hosts();
    while (!run_bit)
      @(posedge clk_core);
    switch_pass(HOST_FIVE);
    while (switch_count < 1)
      @(posedge clk_core);
    switch_pass(HOST_FOUR);
    while (switch_count < 5)
      @(posedge clk_core);
    switch_pass(HOST_FOUR);
    switch_pass(HOST_FIVE);
    ring_hosts_done = 1'b1;
  endtask

  task automatic ring_each();
    int done;
    done = 0;
    while (!ring_each_stop) begin
      while (!(switch_settles > done || ring_each_stop))
        @(posedge clk_core);
      if (switch_settles > done) begin
        done = switch_settles;
        switch_pass(HOST_EACH);
      end
    end
  endtask

  // Single reads placed at chosen edges around the updates of rounds 1 to 7: STATUS at E and E + 1 in
  // rounds 1 to 4, a host pass whose first SWITCH_COUNT read is served at E + 1 in round 5, and
  // SWITCH_COUNT at E + 2 and E + 1 in rounds 6 and 7. E is predicted from the updates before it,
  // which come alternately 9,473 and 9,474 clk_div4 periods apart.
  bit ring_probes_done = 1'b0;

  task automatic ring_probes();
    int offsets [8] = '{0, 1, 0, 1, 0, 1, 2, 1};
    while (!run_bit)
      @(posedge clk_core);
    repeat (200) @(posedge hclk);
    probe_pause(1'b1);
    probe_calibrate(30);
    probe_pause(1'b0);
    note($sformatf("probe: read offsets measured at %0d phases", probes_calibrated));
    for (int r = 1; r <= 7; r++) begin
      longint predicted;
      longint aim;
      logic [31:0] value;
      bit ok;
      while (!(rounds > r && round_update[r - 1] >= 0 || rounds > r + 1))
        @(posedge clk_core);
      if (r >= 4 && round_update[r - 2] >= 0 && round_update[r - 4] >= 0)
        predicted = 2 * round_update[r - 2] - round_update[r - 4];
      else if (r >= 2 && round_update[r - 2] >= 0 && round_update[r - 1] >= 0)
        predicted = round_update[r - 1] + (round_update[r - 1] - round_update[r - 2]);
      else if (round_update[r - 1] >= 0)
        predicted = round_update[r - 1] + 4 * 9473;
      else
        continue;
      while (core_cycle < predicted - 800)
        @(posedge clk_core);
      probe_pause(1'b1);
      aim = div4_total - 1 + (predicted - last_div4_edge) / 4 + offsets[r];
      if (r <= 4)
        probe_read(REG_STATUS, aim, r, value, ok);
      else if (r == 5)
        switch_pass(HOST_DENSE, aim, r);
      else
        probe_read(REG_SWITCH_COUNT, aim, r, value, ok);
      probe_pause(1'b0);
    end
    ring_probes_done = 1'b1;
  endtask

  // Hold the poller and background traffic around a placed read
  bit probe_traffic;
  bit probe_poll;

  task automatic probe_pause(bit hold);
    if (hold) begin
      probe_traffic = traffic_enable;
      probe_poll = poll_enable;
      traffic_enable = 1'b0;
      poll_enable = 1'b0;
    end else begin
      traffic_enable = probe_traffic;
      poll_enable = probe_poll;
    end
  endtask

  // Back-to-back passes from shortly before each round can end until after its update
  task automatic ring_dense();
    wait_rounds(1);
    for (int r = 0; r < 9; r++) begin
      if (r != 0 && r != 8)
        continue;
      wait_rounds(r + 1);
      while (core_cycle < round_high[r] + 64 * (512 + lanes) - 1500)
        @(posedge clk_core);
      switch_dense(round_high[r] + round_limit + 2500);
    end
  endtask

  // rst_core_n alone in mid-traffic, then the same function again. With the record, the reset falls in
  // round 1, after change 1, and SWITCH_COUNT is read before, during and in the first cycle after it, and
  // after the next round, which selects the same source again.
  task automatic test_core_reset(bit record);
    logic [31:0] value;
    logic [31:0] control;
    bit error;
    int slot;
    int round;
    int attempts;
    bring_up(1'b0);
    traffic_enable = 1'b1;
    ahb_noise = 10;
    control = record ? (ctrl_setup & ~32'h0000_0F00) | 32'h0000_0100 : ctrl_setup;
    round = record ? 1 : 0;
    start_rounds(control);
    wait_rounds(round + 1);
    while (core_cycle < round_high[round] + 5 * search_cycles + 700)
      @(posedge clk_core);
    if (record) begin
      switch_pass(HOST_EACH);
      switch_expect_count("before rst_core_n", 1, 1);
    end

    // Assert during a transfer, then access during and just after
    ahb_start(1'b0, REG_ID, 32'd0, 3'd2, slot);
    wait (slot_accepted[slot]);
    repeat (3) @(posedge hclk);
    #(0.001 * $urandom_range(19000));
    core_reset_assert();
    note($sformatf("rst_core_n asserted in round %0d", round));
    ahb_wait(slot, 1'b0, REG_ID, 3'd2, error, value);
    if (!error && value != ID_VALUE)
      fail($sformatf("read in flight at rst_core_n returned %08h", value));
    repeat (10) @(posedge hclk);
    for (int i = 0; i < 6; i++) begin
      ahb_access(1'b0, REG_ID + 13'(4 * i), 32'd0, 3'd2, error, value, slot);
      ahb_access(1'b1, REG_CTRL, 32'h0000_0301, 3'd2, error, value, slot);
      if (record)
        ahb_access(1'b0, switch_address(i), 32'd0, 3'd2, error, value, slot);
    end
    #(3000.0 - 0.001 * $urandom_range(1000));
    core_reset_release();
    if (record) begin
      int first;
      ahb_start(1'b0, REG_SWITCH_COUNT, 32'd0, 3'd2, first);
      ahb_start(1'b0, REG_CTRL, 32'd0, 3'd2, slot);
      ahb_wait(first, 1'b0, REG_SWITCH_COUNT, 3'd2, error, value);
      note($sformatf("SWITCH_COUNT in the first cycle after rst_core_n: %s", error ? "ERROR" : $sformatf("%08h", value)));
      if (!error)
        switch_read(REG_SWITCH_COUNT, value, slot_accept_cycle[first], slot_done_cycle[first], core_generation, "first read after rst_core_n");
    end else begin
      ahb_start(1'b0, REG_CTRL, 32'd0, 3'd2, slot);
    end
    note("rst_core_n released");
    ahb_wait(slot, 1'b0, REG_CTRL, 3'd2, error, value);
    if (!error && value != CTRL_RESET)
      fail($sformatf("CTRL read just after rst_core_n returned %08h", value));

    // The first read that succeeds shows the new CORE_RESETS and an empty record
    if (record) begin
      attempts = 0;
      do begin
        ahb_access(1'b0, REG_SWITCH_COUNT, 32'd0, 3'd2, error, value, slot);
        attempts++;
      end while (error && attempts < 200);
      if (error)
        fail("SWITCH_COUNT still answers ERROR 200 reads after rst_core_n");
      else if (value != 32'h0002_0000)
        fail($sformatf("first SWITCH_COUNT that succeeds after rst_core_n reads %08h, expected 00020000", value));
      else
        note($sformatf("SWITCH_COUNT reads %08h after %0d reads that ended in ERROR", value, attempts - 1));
    end
    repeat (100) @(posedge hclk);
    check_reset_values("after rst_core_n");
    check_persistence();

    // DPLL port waits for div_sync
    repeat (2000) @(posedge clk_core);
    if (dpll_now() !== 37'd0)
      fail("DPLL outputs left their reset values before div_sync");
    read_known(REG_DPLL_STATUS, "before div_sync");
    pulse_div_sync($urandom_range(3), 2);
    repeat (100) @(posedge clk_core);
    dpll_checkpoint(37'd0, dpll_expected(), phased_cycle, "div_sync after rst_core_n");
    read_known(REG_DPLL_STATUS, "after div_sync");

    // Function again
    start_rounds(control);
    wait_rounds(round + 3);
    stop_rounds();
    check_log_contents();
    if (record) begin
      switch_pass(HOST_EACH);
      switch_expect_count("after the next round", 1, 2);
      if (host_restarts[HOST_EACH] != 1)
        fail($sformatf("the host saw %0d restarts of the record, expected 1", host_restarts[HOST_EACH]));
      switch_reset_alone();
      switch_check_hosts();
    end
  endtask

  // Read SWITCH_COUNT and require exactly the count and CORE_RESETS given
  task automatic switch_expect_count(string what, int count, int resets);
    logic [31:0] value;
    bit error;
    int slot;
    ahb_access(1'b0, REG_SWITCH_COUNT, 32'd0, 3'd2, error, value, slot);
    if (error) begin
      fail($sformatf("%s: SWITCH_COUNT read ended in ERROR", what));
      return;
    end
    switch_read(REG_SWITCH_COUNT, value, slot_accept_cycle[slot], slot_done_cycle[slot], core_generation, what);
    if (value != {12'd0, 4'(resets), 4'd0, 12'(count)})
      fail($sformatf("%s: SWITCH_COUNT %08h, expected COUNT %0d and CORE_RESETS %0d", what, value, count, resets));
    else
      note($sformatf("%s: SWITCH_COUNT %08h", what, value));
  endtask

  // rst_hclk_n alone, cutting a read of SWITCH_COUNT, with the next read presented during it; then
  // rst_rx_n alone with a read in the first cycle after it. The record stays, and CORE_RESETS reads 1.
  task automatic switch_reset_alone();
    logic [31:0] value;
    bit error;
    int slot;
    int after;
    int count;
    count = switch_count;
    ahb_start(1'b0, REG_SWITCH_COUNT, 32'd0, 3'd2, slot);
    while (!slot_accepted[slot])
      @(posedge clk_core);
    repeat (2) @(posedge hclk);
    fork
      pulse_hclk_reset(16);
    join_none
    while (rst_hclk_n)
      @(posedge clk_core);
    ahb_start(1'b0, REG_SWITCH_COUNT, 32'd0, 3'd2, after);
    ahb_wait(slot, 1'b0, REG_SWITCH_COUNT, 3'd2, error, value);
    note($sformatf("SWITCH_COUNT read cut by rst_hclk_n: %s", error ? "ERROR" : $sformatf("%08h", value)));
    ahb_wait(after, 1'b0, REG_SWITCH_COUNT, 3'd2, error, value);
    if (error)
      fail("SWITCH_COUNT read presented during rst_hclk_n ended in ERROR");
    else if (value != {12'd0, 4'd1, 4'd0, 12'(count)})
      fail($sformatf("SWITCH_COUNT in the first cycle after rst_hclk_n reads %08h, expected COUNT %0d and CORE_RESETS 1", value, count));
    else
      note($sformatf("SWITCH_COUNT in the first cycle after rst_hclk_n reads %08h", value));
    if (!error)
      switch_read(REG_SWITCH_COUNT, value, slot_accept_cycle[after], slot_done_cycle[after], core_generation, "first read after rst_hclk_n");
    repeat (20) @(posedge hclk);
    switch_read_all("after rst_hclk_n");

    // rst_rx_n reaches neither the record nor the count of core resets
    pulse_rx_reset(16);
    ahb_start(1'b0, REG_SWITCH_COUNT, 32'd0, 3'd2, slot);
    ahb_wait(slot, 1'b0, REG_SWITCH_COUNT, 3'd2, error, value);
    if (error || value != {12'd0, 4'd1, 4'd0, 12'(count)})
      fail($sformatf("SWITCH_COUNT just after rst_rx_n: %s, expected COUNT %0d and CORE_RESETS 1", error ? "ERROR" : $sformatf("%08h", value), count));
    else
      switch_read(REG_SWITCH_COUNT, value, slot_accept_cycle[slot], slot_done_cycle[slot], core_generation, "first read after rst_rx_n");
    switch_read_all("after rst_rx_n");
  endtask

  // One pass of the host's read rule: SWITCH_COUNT, the slots not yet seen oldest first, SWITCH_COUNT again,
  // and the whole pass again while COUNT moved or a read ended in ERROR
  task automatic switch_pass(int h, longint aim = -1, int round = -1);
    for (int attempt = 0; attempt < 64; attempt++) begin
      logic [31:0] first_word;
      logic [31:0] last_word;
      logic [31:0] words [$];
      int numbers [$];
      int generation;
      int count;
      int resets;
      int seen;
      int fresh;
      int wanted;
      bit restarted;
      bit ok;
      generation = core_generation;
      if (attempt == 0 && aim >= 0)
        probe_read(REG_SWITCH_COUNT, aim, round, first_word, ok);
      else
        host_read(h, REG_SWITCH_COUNT, first_word, ok);
      if (!ok) begin
        repeat (10) @(posedge hclk);
        continue;
      end
      count = first_word[11:0];
      resets = first_word[19:16];
      restarted = host_resets[h] >= 0 && resets != host_resets[h];
      seen = (restarted || host_resets[h] < 0) ? 0 : host_count[h];
      fresh = (count - seen + COUNT_MODULUS) % COUNT_MODULUS;
      if (!restarted && host_resets[h] >= 0 && fresh >= COUNT_MODULUS / 2)
        fail($sformatf("host %s: COUNT went back from %0d to %0d", host_name[h], seen, count));
      wanted = fresh < SWITCH_SLOTS ? fresh : SWITCH_SLOTS;

      // Slots of the newest changes, oldest first
      for (int back = wanted - 1; back >= 0 && ok; back--) begin
        logic [31:0] selection;
        logic [31:0] moment;
        int number;
        number = (count - back + COUNT_MODULUS) % COUNT_MODULUS;
        host_read(h, REG_SWITCH_SEL + 13'(SWITCH_STRIDE * (number % SWITCH_SLOTS)), selection, ok);
        if (ok)
          host_read(h, REG_SWITCH_TIME + 13'(SWITCH_STRIDE * (number % SWITCH_SLOTS)), moment, ok);
        numbers.push_back(number);
        words.push_back(selection);
        words.push_back(moment);
      end
      if (ok)
        host_read(h, REG_SWITCH_COUNT, last_word, ok);
      if (!ok) begin
        repeat (10) @(posedge hclk);
        continue;
      end
      if (last_word != first_word) begin
        host_repeats[h]++;
        note($sformatf("host %s: SWITCH_COUNT moved from %08h to %08h during its pass, which it repeats", host_name[h], first_word, last_word));
        continue;
      end

      // Log every transition that the pass read
      host_passes[h]++;
      for (int i = 0; i < numbers.size(); i++) begin
        host_transition_t entry;
        entry.host = h;
        entry.generation = generation;
        entry.number = numbers[i];
        entry.to_selection = words[2 * i][4:0];
        entry.change_time = words[2 * i + 1];
        entry.before_known = i > 0 || fresh == wanted;
        entry.from_selection = i > 0 ? words[2 * i - 2][4:0] : (restarted || host_resets[h] < 0) ? 5'd0 : host_selection[h];
        host_log.push_back(entry);
        host_logged[h]++;
        note($sformatf("host %s: change %0d from %s to valid %0d source %0d at %08h", host_name[h], entry.number,
                       entry.before_known ? $sformatf("valid %0d source %0d", entry.from_selection[4], entry.from_selection[3:0]) : "a lost change",
                       entry.to_selection[4], entry.to_selection[3:0], entry.change_time));
      end
      if (fresh > wanted)
        note($sformatf("host %s: %0d changes lost before change %0d", host_name[h], fresh - wanted, numbers[0]));
      if (restarted)
        note($sformatf("host %s: CORE_RESETS moved from %0d to %0d, so the record restarted", host_name[h], host_resets[h], resets));
      host_lost[h] += fresh - wanted;
      host_pass_logged[h] = numbers.size();
      host_pass_lost[h] = fresh - wanted;
      host_restarts[h] += restarted;
      host_count[h] = count;
      host_resets[h] = resets;
      if (numbers.size() > 0)
        host_selection[h] = words[words.size() - 2][4:0];
      else if (restarted)
        host_selection[h] = 5'd0;
      return;
    end
    fail($sformatf("host %s: no pass with two equal reads of SWITCH_COUNT in 64 attempts", host_name[h]));
  endtask

  // One read of a host, checked against the record
  task automatic host_read(int h, logic [12:0] addr, output logic [31:0] value, output bit ok);
    bit error;
    int slot;
    int generation;
    generation = core_generation;
    ahb_access(1'b0, addr, 32'd0, 3'd2, error, value, slot);
    ok = !error && !slot_hit[slot];
    if (ok)
      switch_read(addr, value, slot_accept_cycle[slot], slot_done_cycle[slot], generation, {"host ", host_name[h]});
  endtask

  // Passes back to back until the given core cycle
  task automatic switch_dense(longint end_cycle);
    while (core_cycle < end_cycle)
      switch_pass(HOST_DENSE);
  endtask

  // Every transition that a host logged against the bench's own changes
  task automatic switch_check_hosts();
    int checked;
    switch_check_reads();
    checked = 0;
    foreach (host_log[i]) begin
      int index;
      int previous;
      logic [4:0] previous_selection;
      index = switch_index(host_log[i].generation, host_log[i].number);
      if (index < 0) begin
        fail($sformatf("host %s logged change %0d, which the bench did not see", host_name[host_log[i].host], host_log[i].number));
        continue;
      end
      if (host_log[i].to_selection != switch_changes[index].selection)
        fail($sformatf("host %s: change %0d to %02h, the bench has %02h", host_name[host_log[i].host], host_log[i].number,
                       host_log[i].to_selection, switch_changes[index].selection));
      if (switch_changes[index].time_known && host_log[i].change_time != switch_changes[index].change_time)
        fail($sformatf("host %s: change %0d at %08h, the update was at %08h (%0d units off)", host_name[host_log[i].host],
                       host_log[i].number, host_log[i].change_time, switch_changes[index].change_time, $signed(host_log[i].change_time - switch_changes[index].change_time)));
      previous = host_log[i].number > 1 ? switch_index(host_log[i].generation, host_log[i].number - 1) : -1;
      previous_selection = previous >= 0 ? switch_changes[previous].selection : 5'd0;
      if (host_log[i].before_known && host_log[i].from_selection != previous_selection)
        fail($sformatf("host %s: change %0d from %02h, the bench has %02h", host_name[host_log[i].host], host_log[i].number,
                       host_log[i].from_selection, previous_selection));
      checked++;
    end
    for (int h = 0; h < HOSTS; h++) begin
      if (host_passes[h] > 0)
        note($sformatf("host %s: %0d passes, %0d repeated, %0d changes logged, %0d lost, %0d restarts", host_name[h],
                       host_passes[h], host_repeats[h], host_logged[h], host_lost[h], host_restarts[h]));
    end
    note($sformatf("switch record: %0d updates, %0d changes, %0d held back by hysteresis, %0d update edges not located, %0d reads checked, %0d dropped at a reset, %0d host transitions checked",
                   switch_updates, switch_changes.size(), switch_held, switch_unlocated, switch_reads_checked, switch_reads_dropped, checked));
  endtask

  // ------------------------------------------------------------------
  // Serving edges of single reads

  // A read on an idle bus is served at clk_div4 edge d0 + m + c, where d0 is the first clk_div4 served
  // after the hclk served that takes its address phase. m depends only on where that hclk served falls in
  // the clk_div4 period, and the bench measures it with DPLL_STATUS while the DPLL inputs change after
  // every clk_div4 served: an input set just after edge e is read by a read served at e + c. STATUS
  // reads around an update then give c, because STATUS shows an update from edge E + 1 on.
  localparam int PROBE_IDLE = 12;
  localparam int PHASES = 100;

  typedef struct {
    logic [12:0] addr;
    logic [31:0] value;
    longint      accept_ps;
    int          round;
    int          generation;
    bit          aimed;
  } probe_t;

  probe_t probes [$];
  int     probe_offset [PHASES];
  bit     probe_offset_known [PHASES];
  bit     probe_offset_bad [PHASES];
  int     probes_calibrated = 0;
  int     probe_c = -1;
  int     exact_status [4];
  int     exact_count [4];

  initial begin
    for (int k = 0; k < PHASES; k++) begin
      probe_offset_known[k] = 1'b0;
      probe_offset_bad[k] = 1'b0;
    end
    for (int k = 0; k < 4; k++) begin
      exact_status[k] = 0;
      exact_count[k] = 0;
    end
  end

  // Index of the first clk_div4 edge after a time, and where that time falls in the period
  function automatic longint div4_after(longint at_ps, output int phase);
    longint period;
    longint index;
    period = 4 * core_whole_ps;
    index = div4_total - 1;
    while (index > 0 && index > div4_total - DIV4_RING + 1 && div4_ps[(index - 1) % DIV4_RING] > at_ps)
      index--;
    if (div4_ps[index % DIV4_RING] <= at_ps) begin

      // A time after the last served so far: count the edges to come at the present period
      longint ahead;
      ahead = (at_ps - div4_ps[index % DIV4_RING]) / period + 1;
      phase = int'((at_ps - div4_ps[index % DIV4_RING]) % period / 1000);
      return index + ahead;
    end
    phase = int'((at_ps - div4_ps[(index - 1) % DIV4_RING]) / 1000);
    return index;
  endfunction

  function automatic longint div4_index(longint cycle);
    for (longint index = div4_total - 1; index >= 0 && index > div4_total - DIV4_RING; index--) begin
      if (div4_cycle[index % DIV4_RING] == cycle)
        return index;
    end
    return -1;
  endfunction

  function automatic bit bus_idle();
    return ahb_queue.size() == 0 && !data_ours && !data_other && address_phase.id < 0 &&
           now_ps() - bus_done_ps >= longint'(PROBE_IDLE * hclk_period * 1000.0);
  endfunction

  // One read on an idle bus. With aim of 0 or more, the address phase is placed so that the read is
  // served at that clk_div4 edge, taking c as 2 until STATUS has given it; else it goes at once.
  task automatic probe_read(logic [12:0] addr, longint aim, int round, output logic [31:0] value, output bit ok);
    int slot;
    bit error;
    bit placed;
    probe_t entry;
    placed = 1'b0;
    ok = 1'b0;
    while (!placed) begin
      @(posedge hclk);
      #2;
      if (!bus_idle())
        continue;
      if (aim >= 0) begin
        longint accept_ps;
        longint first;
        int phase;
        accept_ps = hclk_edge_ps + 2 * longint'(hclk_period * 1000.0);
        first = div4_after(accept_ps, phase);
        if (!probe_offset_known[phase] || probe_offset_bad[phase])
          continue;
        if (first + probe_offset[phase] + (probe_c >= 0 ? probe_c : 2) < aim)
          continue;
        if (first + probe_offset[phase] + (probe_c >= 0 ? probe_c : 2) > aim) begin
          note($sformatf("probe of %04h missed its served", addr));
          return;
        end
      end
      ahb_start(1'b0, addr, 32'd0, 3'd2, slot);
      placed = 1'b1;
      if (aim >= 0)
        note($sformatf("probe of %04h placed to be served at clk_div4 edge %0d", addr, aim));
    end
    ahb_wait(slot, 1'b0, addr, 3'd2, error, value);
    if (error || slot_hit[slot])
      return;
    ok = 1'b1;
    entry.addr = addr;
    entry.value = value;
    entry.accept_ps = slot_accept_ps[slot];
    entry.round = round;
    entry.generation = core_generation;
    entry.aimed = aim >= 0;
    probes.push_back(entry);
    if (switch_register(addr))
      switch_read(addr, value, slot_accept_cycle[slot], slot_done_cycle[slot], core_generation, "probe");
    else if (addr == REG_DPLL_STATUS)
      check_known_read(addr, value, slot_accept_cycle[slot], slot_done_cycle[slot], "probe");
  endtask

  // Measure m at every phase with DPLL_STATUS, while the inputs change after every clk_div4 served
  task automatic probe_calibrate(int count);
    int saved_rate;
    saved_rate = dpll_input_rate;
    dpll_input_rate = 1;
    repeat (8) @(posedge clk_core);
    for (int i = 0; i < count; i++) begin
      logic [31:0] value;
      bit ok;
      while (!bus_idle())
        @(posedge hclk);
      repeat ($urandom_range(4)) @(posedge hclk);
      probe_read(REG_DPLL_STATUS, -1, -1, value, ok);
      if (ok) begin
        longint first;
        longint input_edge;
        int phase;
        probe_t entry;
        entry = probes[probes.size() - 1];
        first = div4_after(entry.accept_ps, phase);
        input_edge = -1;
        foreach (dpll_input_history[j]) begin
          if (dpll_input_history[j].value == value[24:0])
            input_edge = div4_index(dpll_input_history[j].cycle);
        end
        if (input_edge < 0) begin
          note($sformatf("DPLL_STATUS probe read %08h, which no recent input had", value));
        end else if (!probe_offset_known[phase]) begin
          probe_offset[phase] = int'(input_edge - first);
          probe_offset_known[phase] = 1'b1;
          probes_calibrated++;
        end else if (probe_offset[phase] != int'(input_edge - first)) begin
          probe_offset_bad[phase] = 1'b1;
          note($sformatf("reads at phase %0d ns were served %0d and %0d edges after it", phase, probe_offset[phase], input_edge - first));
        end
      end
    end
    dpll_input_rate = saved_rate;
    for (int k = 0; k < PHASES; k++) begin
      if (probe_offset_known[k])
        note($sformatf("a read whose address phase falls %0d ns into a clk_div4 period is served %0d edges after the next one, less c",
                       k, probe_offset[k]));
    end
  endtask

  // Serving edge of a probe, less c
  function automatic longint probe_edge(probe_t entry, output bit known);
    longint first;
    int phase;
    first = div4_after(entry.accept_ps, phase);
    known = probe_offset_known[phase] && !probe_offset_bad[phase];
    return first + probe_offset[phase];
  endfunction

  // Judge the probes once every update is known: STATUS first, which gives c, then SWITCH_COUNT
  task automatic probe_judge();
    bit [7:0] possible;
    possible = 8'hFF;
    foreach (probes[i]) begin
      longint served;
      longint update;
      bit known;
      bit shown;
      int r;
      r = probes[i].round;
      if (probes[i].addr != REG_STATUS || r < 0 || round_update[r] < 0)
        continue;
      served = probe_edge(probes[i], known);
      update = div4_index(round_update[r]);
      if (!known || update < 0)
        continue;
      shown = probes[i].value[31:16] == 16'(round_completed[r]);
      if (!shown && probes[i].value[31:16] != 16'(round_completed[r] - 1)) begin
        fail($sformatf("probe: STATUS %08h around the update of round %0d, ROUND_COUNT neither %0d nor %0d",
                       probes[i].value, r, round_completed[r] - 1, round_completed[r]));
        continue;
      end
      for (int c = 0; c < 8; c++) begin
        if ((served + c >= update + 1) != shown)
          possible[c] = 1'b0;
      end
    end
    probe_c = -1;
    for (int c = 0; c < 8; c++) begin
      if (possible[c] && probe_c < 0)
        probe_c = c;
    end
    if (possible == 8'd0) begin
      fail("probe: no serving edge agrees with every STATUS read around an update");
      return;
    end
    if ($countones(possible) > 1) begin
      fail($sformatf("probe: STATUS reads leave c at any of %08b", possible));
      return;
    end
    note($sformatf("probe: STATUS shows each update from edge E + 1 on with c = %0d", probe_c));

    // Each read against the rules: STATUS from E + 1 on, SWITCH_COUNT from E + 2 on
    foreach (probes[i]) begin
      longint served;
      longint update;
      bit known;
      bit shown;
      int offset;
      int r;
      r = probes[i].round;
      if (r < 0 || round_update[r] < 0 || (probes[i].addr != REG_STATUS && probes[i].addr != REG_SWITCH_COUNT))
        continue;
      served = probe_edge(probes[i], known) + probe_c;
      update = div4_index(round_update[r]);
      if (!known || update < 0)
        continue;
      offset = int'(served - update);
      if (probes[i].addr == REG_STATUS) begin
        if (offset >= 0 && offset < 4)
          exact_status[offset]++;
        note($sformatf("probe: STATUS served at E %s %0d of round %0d reads %08h", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset, r, probes[i].value));
      end else begin
        if (round_switch_count[r] == (r > 0 ? round_switch_count[r - 1] : 0))
          continue;
        shown = probes[i].value[11:0] == 12'(round_switch_count[r]);
        if (offset >= 0 && offset < 4)
          exact_count[offset]++;
        note($sformatf("probe: SWITCH_COUNT served at E %s %0d of round %0d reads %08h", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset, r, probes[i].value));
        if (shown != (offset >= 2))
          fail($sformatf("probe: SWITCH_COUNT served at E + %0d of round %0d reads COUNT %0d, the %s value", offset, r,
                         probes[i].value[11:0], shown ? "new" : "old"));
      end
    end
    note($sformatf("probe: exact STATUS reads at E + 0 to 3: %0d %0d %0d %0d, exact SWITCH_COUNT reads: %0d %0d %0d %0d",
                   exact_status[0], exact_status[1], exact_status[2], exact_status[3], exact_count[0], exact_count[1], exact_count[2], exact_count[3]));
  endtask

  // Table, replicas and log entries survive rst_core_n
  task automatic check_persistence();
    int checked;
    checked = 0;
    for (int i = 0; i < 256; i += 5) begin
      if (table_known[i]) begin
        expect_read(SRCTAB_BASE + 13'(4 * i), table_value[i], "source table after reset");
        checked++;
      end
    end
    for (int i = 0; i < 512; i += 7) begin
      if (replica_known[i]) begin
        expect_read(REPLICA_BASE + 13'(4 * i), replica_value[i], "replica after reset");
        checked++;
      end
    end
    for (int s = 0; s < 16; s++) begin
      for (int slot = 0; slot < 64; slot++) begin
        if (slot_known[s][slot]) begin
          expect_read(LOG_BASE + 13'(256 * s + 4 * slot), slot_value[s][slot], "log after reset");
          checked++;
        end
      end
    end
    note($sformatf("%0d table, replica and log words kept across the reset", checked));
  endtask

  // rst_rx_n during a fill, over each clk_rx phase of a sample, and while a full window waits
  task automatic test_rx_reset();
    bring_up(1'b0);
    traffic_enable = 1'b1;
    start_rounds(ctrl_setup);
    wait_rounds(1);
    wait (core_cycle >= round_high[0] + 4000);
    for (int phase = 0; phase < 4; phase++) begin
      bit error;
      logic [31:0] value;
      int slot;
      wait (rx_k % 4 == phase);
      @(posedge clk_rx);
      #(0.001 * $urandom_range(30000));
      note($sformatf("rst_rx_n during a fill, sample phase %0d", phase));
      fork
        pulse_rx_reset(16);
        begin
          #(100.0);
          read_known(REG_CTRL, "during rst_rx_n");
        end
      join
      ahb_start(1'b0, REG_WINDOW_TS, 32'd0, 3'd2, slot);
      ahb_wait(slot, 1'b0, REG_WINDOW_TS, 3'd2, error, value);
      if (value != round_ts[0])
        fail($sformatf("WINDOW_TS %0d after rst_rx_n, round searches %0d", value, round_ts[0]));
      repeat (200 + $urandom_range(600)) @(posedge clk_rx);
    end

    // Once the restarted window is full, reset again; that window must survive
    while (writer_full() != 1)
      @(posedge clk_rx);
    repeat (100) @(posedge clk_rx);
    note("rst_rx_n while a full window waits");
    pulse_rx_reset(16);
    wait_rounds(2);
    if (round_sample[1] != 0)
      fail($sformatf("window after rst_rx_n starts at sample %0d, expected 0", round_sample[1]));
    stop_rounds();
  endtask

  // ------------------------------------------------------------------
  // rst_rx_n in the cycle of a window's last write

  int last_write_tries = 0;
  int last_write_hits = 0;
  int last_write_full = 0;

  // Time of the nth clk_div2 edge of the block's divider after a time, while no re-phase is due
  function automatic longint div2_edge_after(longint at_ps, int nth);
    longint edge_ps;
    edge_ps = core_edge_ps - (core_cycle - last_div2_edge) * core_whole_ps;
    while (edge_ps <= at_ps)
      edge_ps += 2 * core_whole_ps;
    return edge_ps + 2 * (nth - 1) * core_whole_ps;
  endfunction

  // Predict the clk_div2 edge on which the writer stores the last sample of a window that started
  // at sample 0 of this rx epoch. The FIFO takes a sample six clk_rx edges after the input register
  // captures its newest input, the write pointer crosses on the next two clk_div2 edges, and the
  // writer pops the sample on the third.
  task automatic await_last_store(output longint store_ps);
    int g;
    int slot;
    longint capture_ps;
    wait (epoch_of_first == rx_epoch);
    g = serial_of(window_samples - 1);
    wait (samples_captured > g);
    #0.005;
    slot = g % SAMPLE_RING;
    if (sample_serial[slot] != g || sample_index[slot] != window_samples - 1 || sample_epoch[slot] != rx_epoch)
      fail($sformatf("sample %0d of rx epoch %0d was not captured as the bench expects", window_samples - 1, rx_epoch));
    capture_ps = edge_ps[sample_edge[slot] % EDGE_RING];
    store_ps = div2_edge_after(capture_ps + 6 * period_ps(rx_period), 3);
  endtask

  // Assert rst_rx_n alone at an offset from the predicted store of the last sample, and tell from
  // STATUS whether the window came out full. The word that holds the last two samples is written in
  // the clk_div2 cycle after that store.
  task automatic last_write_try(int number, real offset_ns, output bit full, output logic [31:0] window_ts, output bit near);
    longint store_ps;
    longint target_ps;
    longint first;
    longint last;
    logic [31:0] value;
    int first_serial;
    bit low;
    string where;
    string outcome;
    await_last_store(store_ps);
    first_serial = serial_of(0);
    target_ps = store_ps + longint'(offset_ns * 1000.0);
    if (target_ps <= now_ps()) begin
      fail($sformatf("try %0d: the store of sample %0d was predicted too late", number, window_samples - 1));
      target_ps = now_ps() + 1;
    end
    #(real'(target_ps - now_ps()) / 1000.0);

    // Count a try in that cycle after clk_div2 has fallen
    low = target_ps - store_ps > core_whole_ps / 2 && target_ps - store_ps < 2 * core_whole_ps;
    last_write_tries++;
    if (low)
      last_write_hits++;
    rx_reset_assert();
    #(16 * rx_period);
    rx_reset_release();

    // Read the outcome once the reset has crossed
    repeat (40) @(posedge hclk);
    read_ok(REG_STATUS, value, first, last);
    full = value[ST_WINDOW_FULL];
    near = 1'b0;
    window_ts = 32'd0;
    where = "";
    if (low)
      where = ", in the last write's cycle with clk_div2 low";
    outcome = "discarded";
    if (full)
      outcome = "full";
    note($sformatf("try %0d: rst_rx_n %0.1f ns from the store of sample %0d%s, window %s", number, offset_ns, window_samples - 1, where, outcome));

    // The fill clears on the second or third clk_div2 edge after rst_rx_n falls, and the last word
    // is written on the edge after the store, so a fall within a clk_div2 cycle of the store leaves
    // the window full
    if (target_ps - store_ps > -2 * core_whole_ps && target_ps - store_ps < 2 * core_whole_ps && !full)
      fail($sformatf("try %0d: rst_rx_n %0.1f ns from the store of sample %0d discarded a window whose last word the reset cannot reach", number, offset_ns, window_samples - 1));
    if (full) begin
      last_write_full++;
      if (!predict_window(first_serial, window_ts, near))
        fail($sformatf("try %0d: the bench has no stamps for the full window", number));
    end else begin
      fill_known = 1'b1;
      fill_after_round = 1'b0;
      fill_low = 0;
      fill_high = 1;
    end
  endtask

  // Restart a fill at sample 0 with rst_rx_n. It is asserted while clk_div2 is high, so that only the
  // tries clear the fill between clk_div2 edges.
  task automatic restart_fill();
    longint edge_ps;
    repeat (100) @(posedge clk_rx);
    edge_ps = div2_edge_after(now_ps(), 1);
    #(real'(edge_ps + 2000 - now_ps()) / 1000.0);
    note("rst_rx_n to restart the fill at sample 0");
    pulse_rx_reset(16);
  endtask

  // Sweep rst_rx_n across the last write of several windows. A full window must be searched by the
  // next round with the time of its own first samples, and a discarded one restarts at sample 0.
  task automatic test_rx_reset_last_write();
    real offsets [6] = '{-45.0, -33.0, 9.0, -39.0, -28.0, 17.0};
    bring_up(1'b0);

    // Search the first window, and restart the fill that its swap began
    start_rounds(ctrl_setup);
    wait_rounds(1);
    restart_fill();
    for (int i = 0; i < 6; i++) begin
      bit full;
      bit near;
      logic [31:0] window_ts;
      int r;
      last_write_try(i + 1, offsets[i], full, window_ts, near);
      if (!full)
        continue;

      // Search the full window, started now or after the running round
      r = rounds;
      if (!run_bit)
        start_rounds(ctrl_setup);
      wait_rounds(r + 1);
      if (round_sample[r] != 0 || (round_ts[r] != window_ts && !(near && (round_ts[r] == window_ts + 32'd1 || round_ts[r] == window_ts - 32'd1))))
        fail($sformatf("round %0d: WINDOW_TS %08h from sample %0d, expected %08h of the window full at try %0d", r, round_ts[r], round_sample[r], window_ts, i + 1));

      // Restart the fill that the swap began, so that the next window starts at sample 0
      if (i < 5)
        restart_fill();
    end
    note($sformatf("%0d tries, %0d in the last write's cycle with clk_div2 low, %0d windows full", last_write_tries, last_write_hits, last_write_full));
    if (last_write_hits == 0)
      fail("no try asserted rst_rx_n in the last write's cycle with clk_div2 low");
    if (rounds == 0)
      fail("no try left a full window");
    else
      stop_rounds();
  endtask

  // ------------------------------------------------------------------
  // rst_core_n across a host write to the source table or the replica

  // Sweeps: SRC_THRESHOLD of sources 3 and 0 and a word of an unused replica with no round running,
  // then the same table word and replica word during rounds
  localparam int SWEEP_TABLE = 0;
  localparam int SWEEP_SOURCE = 1;
  localparam int SWEEP_REPLICA = 2;
  localparam int SWEEP_ROUND_TABLE = 3;
  localparam int SWEEP_ROUND_REPLICA = 4;
  localparam int PORT_SWEEPS = 5;
  localparam int PORT_CYCLES = 64;

  int  port_tries [PORT_SWEEPS];
  int  port_taken [PORT_SWEEPS];
  int  port_okay [PORT_SWEEPS];
  int  port_unplaced [PORT_SWEEPS];
  int  port_cycle_hits [PORT_SWEEPS][PORT_CYCLES];
  int  port_writes = 0;
  real ready_earliest_ns;
  real ready_latest_ns;
  real ready_error_last [2];
  real ready_okay_first [2];
  int  ready_early_reads = 0;
  int  ready_late_reads [2] = '{0, 0};

  function automatic string port_sweep_name(int sweep);
    case (sweep)
      SWEEP_TABLE: return "table, source 3 threshold, no round";
      SWEEP_SOURCE: return "table, source 0 threshold, no round";
      SWEEP_REPLICA: return "replica, no round";
      SWEEP_ROUND_TABLE: return "table during a round";
      default: return "replica during a round";
    endcase
  endfunction

  function automatic logic [12:0] port_address(int memory, int word);
    return memory == 0 ? SRCTAB_BASE + 13'(4 * word) : REPLICA_BASE + 13'(4 * word);
  endfunction

  function automatic logic [31:0] port_shadow(int memory, int word);
    return memory == 0 ? table_value[word] : replica_value[word];
  endfunction

  // A value of this write's own. A table word keeps its threshold field, so the rounds find the same
  // sources, and the write is told apart by the bits that have no function.
  function automatic logic [31:0] port_value(int memory, logic [31:0] old_value);
    logic [31:0] value;
    port_writes++;
    if (memory == 0)
      value = {14'(port_writes) ^ 14'h2A5D, old_value[17:0]};
    else
      value = {16'(port_writes) ^ 16'hC35A, 16'(port_writes)};
    if (value == old_value)
      value[31] = ~value[31];
    return value;
  endfunction

  function automatic void port_settle(int memory, int word, logic [31:0] value);
    if (memory == 0) begin
      table_old[word] = value;
      table_value[word] = value;
      table_known[word] = 1'b1;
      table_change[word] = core_cycle;
    end else begin
      replica_value[word] = value;
      replica_known[word] = 1'b1;
    end
  endfunction

  // clk_div4 and clk_div2 edges of the divider model after one time, up to and including another.
  // The divider must have run unchanged since before the first time.
  function automatic void divided_edges(longint from_ps, longint to_ps, output int div4, output int div2);
    div4 = 0;
    div2 = 0;
    for (longint i = div4_total - 1; i >= 0 && i > div4_total - 256; i--) begin
      longint edge_ps;
      edge_ps = div4_ps[i % DIV4_RING];
      if (edge_ps > from_ps && edge_ps <= to_ps) begin
        div4++;
        div2++;
      end
      if (edge_ps + 2 * core_whole_ps > from_ps && edge_ps + 2 * core_whole_ps <= to_ps)
        div2++;
      if (edge_ps + 2 * core_whole_ps <= from_ps)
        break;
    end
  endfunction

  // Longest of four writes to a word with no reset, from the address phase to the end of the transfer
  task automatic port_transfer_ns(int memory, int word, output real longest);
    logic [12:0] addr;
    logic [31:0] value;
    logic [31:0] rdata;
    bit error;
    int slot;
    addr = port_address(memory, word);
    longest = 0.0;
    for (int i = 0; i < 4; i++) begin
      value = port_value(memory, port_shadow(memory, word));
      ahb_access(1'b1, addr, value, 3'd2, error, rdata, slot);
      if (error)
        fail($sformatf("write at %04h with no reset ended in ERROR", addr));
      else
        port_settle(memory, word, value);
      if (slot_done_ns[slot] - slot_accept_ns[slot] > longest)
        longest = slot_done_ns[slot] - slot_accept_ns[slot];
      repeat (3 + i) @(posedge hclk);
    end
  endtask

  // Read a word until the slave answers normally. The first read is placed on the last hclk edge
  // before the ready flag's earliest time, or on the first edge at its latest time or after. A table
  // read sampled before the earliest time must end in ERROR, and a read of either memory sampled at
  // the latest time or later must be answered normally.
  task automatic port_ready(int memory, logic [12:0] addr, bit late, longint release_ps, output logic [31:0] value);
    longint period;
    longint bound_ps;
    longint edge_ps;
    longint push_ps;
    bit error;
    int slot;
    int reads;
    period = longint'(hclk_period * 1000.0);
    bound_ps = release_ps + longint'((late ? ready_latest_ns : ready_earliest_ns) * 1000.0);
    edge_ps = hclk_edge_ps;
    while (edge_ps + period < bound_ps)
      edge_ps += period;
    if (late && edge_ps < bound_ps)
      edge_ps += period;

    // Queue the first read in the cycle before the one that presents it
    push_ps = edge_ps - period - period / 2;
    if (push_ps > now_ps())
      #(real'(push_ps - now_ps()) / 1000.0);
    reads = 0;
    do begin
      real seen_ns;
      ahb_access(1'b0, addr, 32'd0, 3'd2, error, value, slot);
      seen_ns = real'(slot_accept_ps[slot] - release_ps) / 1000.0;
      if (reads == 0) begin
        if (slot_accept_ps[slot] != edge_ps)
          fail($sformatf("read at %04h meant for %0.3f ns after rst_core_n rose was sampled at %0.3f ns",
                         addr, real'(edge_ps - release_ps) / 1000.0, seen_ns));
        else if (late)
          ready_late_reads[memory]++;
        else
          ready_early_reads++;
      end
      reads++;
      if (error) begin
        if (seen_ns > ready_error_last[memory])
          ready_error_last[memory] = seen_ns;
        if (seen_ns >= ready_latest_ns)
          fail($sformatf("read at %04h sampled %0.3f ns after rst_core_n rose ended in ERROR, the ready flag's latest is %0.1f ns",
                         addr, seen_ns, ready_latest_ns));
      end else begin
        if (seen_ns < ready_okay_first[memory])
          ready_okay_first[memory] = seen_ns;
        if (memory == 0 && seen_ns < ready_earliest_ns)
          fail($sformatf("read at %04h sampled %0.3f ns after rst_core_n rose ended with OKAY, before the ready flag's earliest %0.1f ns",
                         addr, seen_ns, ready_earliest_ns));
      end
    end while (error && reads < 64);
    if (error) begin
      fail($sformatf("reads at %04h still end in ERROR %0d reads after rst_core_n", addr, reads));
      finish_run();
    end
  endtask

  // One try: a write to a word of the table (memory 0) or the replica (1), and rst_core_n at its
  // minimum length. The reset falls a fraction of a clk_core period after a rising edge, at the first
  // such time after the write's address phase and then cycles periods later. The word must then hold
  // its old or its new value, the new one if the write ended with OKAY. Index is the clk_div4 (table)
  // or clk_div2 (replica) cycle after the address phase in which the reset fell, or -1 while the
  // divider phase is unknown.
  task automatic port_try(int sweep, int memory, int word, int cycles, real fraction,
                          output int index, output bit taken, output bit okay, output longint accept_cycle, output longint fall_cycle);
    logic [12:0] addr;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    longint accept_ps;
    longint edge_ps;
    longint fall_ps;
    longint release_ps;
    bit error;
    bit known;
    int slot;
    int div4;
    int div2;
    addr = port_address(memory, word);
    old_value = port_shadow(memory, word);
    new_value = port_value(memory, old_value);

    // Delay the write by 0 to 4 hclk cycles in turn, so that its address phase meets clk_div4 at each
    // phase that hclk takes against it
    repeat (port_writes % 5) @(posedge hclk);
    ahb_start(1'b1, addr, new_value, 3'd2, slot);

    // Place the fall at its phase of clk_core, first after the address phase and then cycles later
    wait (slot_accepted[slot]);
    accept_ps = now_ps();
    accept_cycle = core_cycle;
    known = div_known;
    edge_ps = core_edge_ps;
    while (edge_ps + core_whole_ps <= accept_ps)
      edge_ps += core_whole_ps;
    fall_ps = edge_ps + longint'(fraction * real'(core_whole_ps));
    if (fall_ps <= accept_ps)
      fall_ps += core_whole_ps;
    fall_ps += cycles * core_whole_ps;
    #(real'(fall_ps - now_ps()) / 1000.0);
    fall_cycle = core_cycle;
    core_reset_assert();
    divided_edges(accept_ps, fall_ps, div4, div2);
    index = known ? (memory == 0 ? div4 : div2) : -1;
    #(32 * core_period);
    core_reset_release();
    release_ps = now_ps();
    ahb_wait(slot, 1'b1, addr, 3'd2, error, value);
    okay = !error;

    // Read the word back once the slave answers again
    port_ready(memory, addr, memory == 1 || port_writes % 2 == 0, release_ps, value);
    taken = value == new_value;
    if (!taken && value != old_value)
      fail($sformatf("%s: word %0d read %08h after rst_core_n, neither its old value %08h nor the new %08h",
                     port_sweep_name(sweep), word, value, old_value, new_value));
    else if (okay && !taken)
      fail($sformatf("%s: the write of %08h to word %0d ended with OKAY, but the word kept %08h",
                     port_sweep_name(sweep), new_value, word, old_value));
    port_settle(memory, word, value);
    port_tries[sweep]++;
    if (taken)
      port_taken[sweep]++;
    if (okay)
      port_okay[sweep]++;
    if (index >= 0 && index < PORT_CYCLES)
      port_cycle_hits[sweep][index]++;
    else
      port_unplaced[sweep]++;

    // Phase the dividers again, so that the model knows the next write's divided edges. The DPLL
    // outputs then show holdover.
    pulse_div_sync(0, 1);
    repeat (8) @(posedge clk_core);
    dpll_checkpoint(37'd0, dpll_expected(), phased_cycle, "div_sync after rst_core_n");
  endtask

  // Sweep the fall over every clk_core cycle of a write's transfer, four times in each cycle. The four
  // places move by a twentieth of a period from one cycle to the next, so that each clk_div4 cycle
  // sees sixteen places and each clk_div2 cycle eight.
  task automatic port_sweep(int sweep, int memory, int word, int cycles);
    for (int k = 0; k < cycles; k++) begin
      int low;
      int high;
      int taken_count;
      int okay_count;
      low = PORT_CYCLES;
      high = -1;
      taken_count = 0;
      okay_count = 0;
      for (int j = 0; j < 4; j++) begin
        int index;
        bit taken;
        bit okay;
        longint accept_cycle;
        longint fall_cycle;
        port_try(sweep, memory, word, k, (real'(j) + 0.1 + 0.2 * real'(k % 4)) / 4.0, index, taken, okay, accept_cycle, fall_cycle);
        if (index < low)
          low = index;
        if (index > high)
          high = index;
        taken_count += taken;
        okay_count += okay;
      end
      note($sformatf("%s: rst_core_n %0d clk_core cycles after the address phase, %s cycles %0d to %0d, %0d of 4 writes took effect, %0d ended OKAY",
                     port_sweep_name(sweep), k, memory == 0 ? "clk_div4" : "clk_div2", low, high, taken_count, okay_count));
    end
  endtask

  // A try during a round. The table write is aimed at the timing unit's lookup of the source after the
  // first one found, which comes while the table fetches the parameters of the source after that. The
  // replica write goes in during the first search, while the correlator reads replica words.
  task automatic port_round_try(int memory, int word, int cycles, real fraction);
    int r;
    int first;
    int index;
    bit taken;
    bit okay;
    longint due;
    longint accept_cycle;
    longint fall_cycle;
    start_rounds(ctrl_setup);
    wait (rounds_in_generation > 0);
    r = rounds - 1;
    probe_pause(1'b1);
    if (memory == 0) begin
      first = -1;
      for (int s = 13; s >= 0; s--) begin
        if (round_found[r][s])
          first = s;
      end
      if (first < 0) begin
        fail($sformatf("round %0d: the model finds no source to place the table write on", r));
        finish_run();
      end
      while (event_history_cycle[first].size() == 0)
        @(posedge clk_core);
      due = event_history_cycle[first][0] + search_cycles - LOOKUP_LEAD;
      while (core_cycle < due + 3 - WRITE_LATENCY)
        @(posedge clk_core);
      port_try(SWEEP_ROUND_TABLE, 0, word, cycles, fraction, index, taken, okay, accept_cycle, fall_cycle);
      note($sformatf("%s: lookup of source %0d due at core cycle %0d, write accepted at %0d, request at about %0d, rst_core_n at %0d (clk_div4 cycle %0d), write %s%s",
                     port_sweep_name(SWEEP_ROUND_TABLE), first + 1, due, accept_cycle, accept_cycle + ACCEPT_TO_REQUEST, fall_cycle, index,
                     taken ? "took effect" : "did not take effect", okay ? ", OKAY" : ""));
    end else begin
      repeat (800) @(posedge clk_core);
      port_try(SWEEP_ROUND_REPLICA, 1, word, cycles, fraction, index, taken, okay, accept_cycle, fall_cycle);
      note($sformatf("%s: write accepted at core cycle %0d, %0d cycles into round %0d, rst_core_n at %0d (clk_div2 cycle %0d), write %s%s",
                     port_sweep_name(SWEEP_ROUND_REPLICA), accept_cycle, accept_cycle - round_high[r], r, fall_cycle, index,
                     taken ? "took effect" : "did not take effect", okay ? ", OKAY" : ""));
    end
    probe_pause(1'b0);
  endtask

  // rst_hclk_n alone across a write: tries, writes that took effect and writes that ended OKAY, for
  // the table (0) and the replica (1)
  int hclk_port_tries [2] = '{0, 0};
  int hclk_port_taken [2] = '{0, 0};
  int hclk_port_okay [2] = '{0, 0};
  int hclk_port_starts = 0;

  // One try: a write to a word of the table (memory 0) or the replica (1), and rst_hclk_n alone at
  // its minimum length, falling a number of hclk periods and a fraction of one after the edge that
  // drives the write's address phase. The word must then hold its old or its new value, the new one
  // if the write ended with OKAY, and the other word, read last before the write, must keep its value.
  task automatic hclk_port_try(int memory, int word, int other, int cycles, real fraction, output bit taken, output bit okay);
    logic [12:0] addr;
    logic [12:0] other_addr;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    longint seen;
    longint drive_ps;
    longint fall_ps;
    bit error;
    int slot;
    addr = port_address(memory, word);
    other_addr = port_address(memory, other);
    old_value = port_shadow(memory, word);
    new_value = port_value(memory, old_value);

    // Start on each of the five hclk edges that follow a clk_div4 edge in turn, so that the write
    // meets the divided clocks at each phase that hclk takes against them
    seen = div4_total;
    wait (div4_total > seen);
    @(posedge hclk);
    repeat (hclk_port_starts % 5) @(posedge hclk);
    hclk_port_starts++;
    ahb_start(1'b1, addr, new_value, 3'd2, slot);
    wait (address_valid && address_phase.id % SLOTS == slot);
    drive_ps = now_ps();

    // Hold rst_hclk_n for its minimum length, from the same place in the hclk cycle to the same place
    fall_ps = drive_ps + longint'((real'(cycles) + fraction) * hclk_period * 1000.0);
    #(real'(fall_ps - now_ps()) / 1000.0);
    hclk_reset_assert();
    #(16 * hclk_period);
    hclk_reset_release();
    ahb_wait(slot, 1'b1, addr, 3'd2, error, value);
    okay = !error;

    // Read the other word first, where a write that took the earlier transfer's address would land,
    // then the written word
    ahb_access(1'b0, other_addr, 32'd0, 3'd2, error, value, slot);
    if (!error && value != port_shadow(memory, other))
      fail($sformatf("rst_hclk_n %0.1f hclk cycles into a write of %s word %0d: word %0d changed to %08h from %08h",
                     real'(cycles) + fraction, memory == 0 ? "table" : "replica", word, other, value, port_shadow(memory, other)));
    ahb_access(1'b0, addr, 32'd0, 3'd2, error, value, slot);
    if (error) begin
      fail($sformatf("read of %04h after rst_hclk_n ended in ERROR", addr));
      value = old_value;
    end
    taken = value == new_value;
    if (!taken && value != old_value)
      fail($sformatf("rst_hclk_n %0.1f hclk cycles into a write of %08h to %s word %0d: it reads %08h, neither its old value %08h nor the new one",
                     real'(cycles) + fraction, new_value, memory == 0 ? "table" : "replica", word, value, old_value));
    else if (okay && !taken)
      fail($sformatf("rst_hclk_n %0.1f hclk cycles into a write to %s word %0d: the write ended with OKAY, but the word kept %08h",
                     real'(cycles) + fraction, memory == 0 ? "table" : "replica", word, old_value));
    port_settle(memory, word, value);
    hclk_port_tries[memory]++;
    if (taken)
      hclk_port_taken[memory]++;
    if (okay)
      hclk_port_okay[memory]++;
  endtask

  // Sweep the fall from the address phase to the cycle after the write ends, five times in each hclk
  // cycle, alternating between two words. The places keep clear of both hclk edges, where the bench
  // samples the response, and of the bus's drive 1 ns after the rising edge.
  task automatic hclk_port_sweep(int memory, int words [2], int cycles);
    string name;
    name = memory == 0 ? "table" : "replica";
    if (!div_known)
      pulse_div_sync(0, 1);
    for (int k = 0; k <= cycles; k++) begin
      int taken_count;
      int okay_count;
      taken_count = 0;
      okay_count = 0;
      for (int j = 0; j < 5; j++) begin
        bit taken;
        bit okay;
        int i;
        i = 5 * k + j;
        hclk_port_try(memory, words[i % 2], words[(i + 1) % 2], k, 0.07 + 0.2 * real'((j + 2 * k) % 5), taken, okay);
        taken_count += taken;
        okay_count += okay;
      end
      note($sformatf("%s: rst_hclk_n %0d hclk cycles after the address phase was driven, %0d of 5 writes took effect, %0d ended OKAY",
                     name, k, taken_count, okay_count));
    end
    note($sformatf("%s: %0d rst_hclk_n resets, %0d writes took effect (%0d of them ended OKAY) and %0d did not",
                   name, hclk_port_tries[memory], hclk_port_taken[memory], hclk_port_okay[memory], hclk_port_tries[memory] - hclk_port_taken[memory]));
    if (hclk_port_taken[memory] == 0 || hclk_port_taken[memory] == hclk_port_tries[memory] || hclk_port_okay[memory] == 0)
      fail($sformatf("%s: the rst_hclk_n sweep missed either end of the write", name));
  endtask

  // rst_core_n at its minimum length across host writes to the source table and the replica, with the
  // fall swept over each write's transfer, first with no round running and then during rounds. The
  // setup writes every word of both memories, and the run reads them all back at the end.
  task automatic test_core_reset_ports();
    int table_word;
    int source_word;
    int replica_word;
    int unused;
    int table_cycles;
    int replica_cycles;
    int table_needed;
    int replica_needed;
    int kept;
    int sweep_words;
    real table_ns;
    real replica_ns;
    int table_round_cycles [4] = '{8, 16, 24, 32};
    int replica_round_cycles [3] = '{3, 7, 11};
    int hclk_table_words [2];
    int hclk_replica_words [2];
    bring_up(1'b1);
    for (int i = 0; i < PORT_SWEEPS; i++) begin
      port_tries[i] = 0;
      port_taken[i] = 0;
      port_okay[i] = 0;
      port_unplaced[i] = 0;
      for (int c = 0; c < PORT_CYCLES; c++)
        port_cycle_hits[i][c] = 0;
    end
    ready_error_last = '{-1.0, -1.0};
    ready_okay_first = '{1.0e9, 1.0e9};
    ready_earliest_ns = 14.0 * core_period + 2.0 * hclk_period;
    ready_latest_ns = 15.0 * core_period + 3.0 * hclk_period;

    // Words to write, and their transfers with no reset
    table_word = 16 * 3 + 1;
    source_word = 16 * 0 + 1;
    unused = -1;
    for (int r = 15; r >= 0; r--) begin
      if (!replica_used[r] && unused < 0)
        unused = r;
    end
    replica_word = 32 * unused + 13;
    port_transfer_ns(0, table_word, table_ns);
    port_transfer_ns(1, replica_word, replica_ns);
    table_cycles = int'($ceil(table_ns / core_period)) + 1;
    replica_cycles = int'($ceil(replica_ns / core_period)) + 1;
    table_needed = int'($floor(table_ns / (4.0 * core_period)));
    replica_needed = int'($floor(replica_ns / (2.0 * core_period)));
    note($sformatf("table word %0d takes %0.1f ns to write and replica word %0d %0.1f ns, so the sweeps cover %0d and %0d clk_core cycles",
                   table_word, table_ns, replica_word, replica_ns, table_cycles, replica_cycles));
    note($sformatf("ready flag after rst_core_n rises: seen between %0.1f and %0.1f ns", ready_earliest_ns, ready_latest_ns));

    // No round running
    port_sweep(SWEEP_TABLE, 0, table_word, table_cycles);
    port_sweep(SWEEP_SOURCE, 0, source_word, table_cycles);
    port_sweep(SWEEP_REPLICA, 1, replica_word, replica_cycles);

    // During rounds, aimed at the lookup and the fetch, and at the correlator's replica reads
    foreach (table_round_cycles[i])
      port_round_try(0, table_word, table_round_cycles[i], (real'(i) + 0.3) / 4.0);
    foreach (replica_round_cycles[i])
      port_round_try(1, replica_word, replica_round_cycles[i], (real'(i) + 0.6) / 3.0);
    poll_enable = 1'b0;

    // rst_hclk_n alone across writes to spare table words of two sources and to two words of the
    // unused replica, with no round running
    wait (ahb_queue.size() == 0 && !data_ours);
    hclk_table_words = '{16 * 6 + 9, 16 * 9 + 6};
    hclk_replica_words = '{32 * unused + 2, 32 * unused + 29};
    port_transfer_ns(0, hclk_table_words[0], table_ns);
    port_transfer_ns(1, hclk_replica_words[0], replica_ns);
    note($sformatf("rst_hclk_n sweeps: table words %0d and %0d take %0.1f ns to write and replica words %0d and %0d %0.1f ns",
                   hclk_table_words[0], hclk_table_words[1], table_ns, hclk_replica_words[0], hclk_replica_words[1], replica_ns));
    hclk_port_sweep(0, hclk_table_words, int'($ceil(table_ns / hclk_period)) + 1);
    hclk_port_sweep(1, hclk_replica_words, int'($ceil(replica_ns / hclk_period)) + 1);

    // Outcomes and the divided cycles that the falls reached
    for (int i = 0; i < PORT_SWEEPS; i++) begin
      int low;
      int high;
      int needed;
      int first_cycle;
      int last_cycle;
      low = 1 << 30;
      high = 0;
      first_cycle = -1;
      last_cycle = -1;
      needed = i == SWEEP_REPLICA ? replica_needed : table_needed;
      for (int c = 0; c < PORT_CYCLES; c++) begin
        if (port_cycle_hits[i][c] == 0)
          continue;
        if (first_cycle < 0)
          first_cycle = c;
        last_cycle = c;
        if (port_cycle_hits[i][c] < low)
          low = port_cycle_hits[i][c];
        if (port_cycle_hits[i][c] > high)
          high = port_cycle_hits[i][c];
      end
      note($sformatf("%s: %0d resets, %0d writes took effect (%0d of them ended OKAY) and %0d did not, the falls reached %s cycles %0d to %0d after the address phase, %0d to %0d times each",
                     port_sweep_name(i), port_tries[i], port_taken[i], port_okay[i], port_tries[i] - port_taken[i],
                     i == SWEEP_REPLICA || i == SWEEP_ROUND_REPLICA ? "clk_div2" : "clk_div4", first_cycle, last_cycle, low, high));
      if (port_unplaced[i] > 0)
        fail($sformatf("%s: %0d resets fell where the divider model had no phase", port_sweep_name(i), port_unplaced[i]));
      if (i < SWEEP_ROUND_TABLE) begin
        for (int c = 1; c <= needed; c++) begin
          if (port_cycle_hits[i][c] == 0)
            fail($sformatf("%s: no reset fell in %s cycle %0d after the address phase", port_sweep_name(i),
                           i == SWEEP_REPLICA ? "clk_div2" : "clk_div4", c));
        end
        if (port_taken[i] == 0 || port_taken[i] == port_tries[i])
          fail($sformatf("%s: the sweep missed either end of the write", port_sweep_name(i)));
      end
    end
    note($sformatf("ready flag: %0d table reads placed on the last hclk edge before %0.1f ns, and %0d table and %0d replica reads on the first edge from %0.1f ns",
                   ready_early_reads, ready_earliest_ns, ready_late_reads[0], ready_late_reads[1], ready_latest_ns));
    note($sformatf("ready flag: table reads ended in ERROR up to %0.3f ns after the release and OKAY from %0.3f ns, replica reads %s and OKAY from %0.3f ns",
                   ready_error_last[0], ready_okay_first[0],
                   ready_error_last[1] < 0.0 ? "never in ERROR" : $sformatf("in ERROR up to %0.3f ns", ready_error_last[1]), ready_okay_first[1]));
    if (ready_early_reads == 0 || ready_late_reads[0] == 0 || ready_late_reads[1] == 0)
      fail("no read was placed on one of the ready flag's bounds");

    // Every word of both memories: the swept words hold the value read after their last reset
    kept = 0;
    sweep_words = 0;
    for (int batch = 0; batch < 12; batch++) begin
      int slots [$];
      logic [12:0] addrs [$];
      for (int i = 0; i < 64; i++) begin
        int slot;
        addrs.push_back(batch < 4 ? SRCTAB_BASE + 13'(4 * (64 * batch + i)) : REPLICA_BASE + 13'(4 * (64 * (batch - 4) + i)));
        ahb_start(1'b0, addrs[i], 32'd0, 3'd2, slot);
        slots.push_back(slot);
      end
      foreach (addrs[i]) begin
        bit error;
        logic [31:0] value;
        logic [31:0] expected;
        int word;
        int memory;
        memory = batch < 4 ? 0 : 1;
        word = batch < 4 ? 64 * batch + i : 64 * (batch - 4) + i;
        ahb_wait(slots[i], 1'b0, addrs[i], 3'd2, error, value);
        expected = port_shadow(memory, word);
        if (error)
          fail($sformatf("read-back at %04h ended in ERROR", addrs[i]));
        else if (value != expected)
          fail($sformatf("read-back: %s word %0d reads %08h, expected %08h", memory == 0 ? "table" : "replica", word, value, expected));
        else if ((memory == 0 && (word == table_word || word == source_word || word == hclk_table_words[0] || word == hclk_table_words[1])) ||
                 (memory == 1 && (word == replica_word || word == hclk_replica_words[0] || word == hclk_replica_words[1])))
          sweep_words++;
        else
          kept++;
      end
    end
    note($sformatf("read-back: %0d of %0d table and replica words hold their setup values, and %0d swept words the value read after their last reset",
                   kept, 256 + 512 - 7, sweep_words));
  endtask

  // rst_hclk_n over each cycle of a transfer, with accesses during and just after
  task automatic test_hclk_reset();
    int length;
    bit error;
    logic [31:0] value;
    int slot;
    bring_up(1'b0);
    traffic_enable = 1'b1;
    start_rounds(ctrl_setup);
    wait_rounds(1);

    // Length of one register read
    traffic_enable = 1'b0;
    repeat (40) @(posedge hclk);
    ahb_access(1'b0, REG_ID, 32'd0, 3'd2, error, value, slot);
    length = int'((slot_done_ns[slot] - slot_accept_ns[slot]) / hclk_period) + 1;
    note($sformatf("register read takes %0d hclk cycles", length));
    for (int offset = 0; offset <= length + 1; offset++) begin
      for (int kind = 0; kind < 3; kind++)
        hclk_reset_in_transfer(kind, offset);
    end
    note($sformatf("rst_hclk_n swept over every cycle of a transfer: %0d transfers cut with ERROR, %0d completed first", cut_transfers, whole_transfers));
    if (cut_transfers == 0 || whole_transfers == 0)
      fail("rst_hclk_n sweep missed either end of the transfer");

    // Transfer to this slave accepted while it is in reset, through the other slave's ready
    hclk_transfer_in_reset();
    traffic_enable = 1'b1;
    stop_rounds();
    shift_mode_read();
  endtask

  // Shift mode with scan_en low moves the slave onto clk_core and holds its reset off
  task automatic shift_mode_read();
    real functional_period;
    traffic_enable = 1'b0;
    poll_enable = 1'b0;
    rx_run = 1'b0;
    #(4000.0);
    wait (ahb_queue.size() == 0 && !data_ours);

    // Hold the slave in reset, then stop hclk
    @(posedge hclk);
    #2;
    hclk_reset_assert();
    repeat (4) @(posedge hclk);
    hclk_stop = 1'b1;
    #(2.0 * hclk_period);

    // Drive the bus from clk_core at the shift period, and raise scan_mode while both clocks are low
    functional_period = core_period;
    @(negedge clk_core);
    #1;
    bus_on_core = 1'b1;
    core_period = 50.0;
    repeat (8) @(posedge clk_core);
    @(negedge clk_core);
    #1;
    scan_mode = 1'b1;
    note("shift mode with scan_en low, hclk stopped and rst_hclk_n held low");

    // Expect the slave to leave reset as at the end of rst_hclk_n, and to answer on clk_core
    repeat (12) @(posedge clk_core);
    if (hclk_reset_state != 0) begin
      fail("slave still in reset in shift mode");
      finish_run();
    end
    expect_read(REG_ID, ID_VALUE, "shift mode");
    expect_read(REG_CONFIG, {8'd0, 8'd64, 8'd16, 8'(lanes)}, "shift mode");
    note("ID and CONFIG read on clk_core in shift mode");

    // Return to functional mode, where rst_hclk_n holds the slave again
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
    hclk_reset_release();
    repeat (10) @(posedge hclk);
    expect_read(REG_ID, ID_VALUE, "after shift mode");
    note("rst_hclk_n released after shift mode");
  endtask

  int cut_transfers = 0;
  int whole_transfers = 0;

  // One rst_hclk_n at its minimum length, offset cycles into a transfer of the given kind
  task automatic hclk_reset_in_transfer(int kind, int offset);
    logic [12:0] addr;
    logic [31:0] data;
    logic [31:0] value;
    longint first;
    longint last;
    bit error;
    int slot;
    int after;
    int word;
    bit write;
    write = kind == 1;
    word = 16 * $urandom_range(15) + $urandom_range(4, 15);
    case (kind)
      0: addr = REG_ID;
      1: addr = SRCTAB_BASE + 13'(4 * word);
      default: addr = REPLICA_BASE + 13'(4 * $urandom_range(511));
    endcase
    data = $urandom;
    ahb_start(write, addr, data, 3'd2, slot);
    wait (slot_accepted[slot]);
    repeat (offset) @(posedge hclk);
    fork
      pulse_hclk_reset(16);
    join_none

    // Present the next read during the reset so that it is accepted in the first cycle after
    wait (!rst_hclk_n);
    ahb_start(1'b0, REG_CONFIG, 32'd0, 3'd2, after);
    ahb_wait(slot, write, addr, 3'd2, error, value);
    if (error)
      cut_transfers++;
    else
      whole_transfers++;
    if (!error && kind == 0 && value != ID_VALUE)
      fail($sformatf("read completed before rst_hclk_n returned %08h", value));
    ahb_wait(after, 1'b0, REG_CONFIG, 3'd2, error, value);
    if (error)
      fail("read presented during rst_hclk_n ended with ERROR");
    else if (value != {8'd0, 8'd64, 8'd16, 8'(lanes)})
      fail($sformatf("read just after rst_hclk_n returned %08h, expected CONFIG", value));

    // A cut write may or may not have taken effect
    if (write) begin
      read_ok(addr, value, first, last);
      if (value != data && table_known[word] && value != table_value[word])
        fail($sformatf("source table word %0d read %08h after a write cut by rst_hclk_n, neither %08h nor %08h", word, value, table_value[word], data));
      table_value[word] = value;
      table_old[word] = value;
      table_known[word] = 1'b1;
    end
    repeat (20) @(posedge hclk);
  endtask

  // An address phase accepted during rst_hclk_n must end in ERROR
  task automatic hclk_transfer_in_reset();
    int slot;
    logic [31:0] value;
    longint first;
    longint last;
    // Hold the poller, so that no transfer of its own waits on the slave ahead of this one through the reset
    poll_enable = 1'b0;
    wait (ahb_queue.size() == 0 && !data_ours);
    ahb_noise = 100;
    ahb_noise_other = 1'b1;
    wait (data_other);
    @(posedge hclk);
    #2;
    hclk_reset_assert();
    ahb_start(1'b0, REG_ID, 32'd0, 3'd2, slot);
    wait (slot_accepted[slot]);
    ahb_noise = 0;
    ahb_noise_other = 1'b0;
    repeat (16) @(posedge hclk);
    #2;
    hclk_reset_release();
    poll_enable = 1'b1;
    wait (slot_done[slot]);
    if (!slot_error[slot])
      fail("transfer accepted during rst_hclk_n ended with OKAY");
    else
      note("transfer accepted during rst_hclk_n ended with ERROR");
    read_ok(REG_ID, value, first, last);
    if (value != ID_VALUE)
      fail($sformatf("ID read %08h after rst_hclk_n", value));
  endtask

  // rst_core_n at its minimum length over each cycle of a transfer, then all three resets together
  task automatic test_reset_sweep();
    int length;
    bit error;
    logic [31:0] value;
    int slot;
    bring_up(1'b0);
    repeat (200) @(posedge hclk);
    ahb_access(1'b0, REG_CTRL, 32'd0, 3'd2, error, value, slot);
    length = int'((slot_done_ns[slot] - slot_accept_ns[slot]) / hclk_period) + 1;
    note($sformatf("register read takes %0d hclk cycles", length));
    for (int offset = 0; offset <= length + 2; offset++) begin
      for (int kind = 0; kind < 3; kind++)
        core_reset_in_transfer(kind, offset);
    end
    note($sformatf("rst_core_n at its minimum length swept over every cycle of a transfer: %0d transfers cut with ERROR, %0d completed first", cut_transfers, whole_transfers));
    if (cut_transfers == 0 || whole_transfers == 0)
      fail("rst_core_n sweep missed either end of the transfer");

    // CORE_RESETS has wrapped through the sweep's resets
    switch_read_all("after the rst_core_n sweep");

    // All three at their minimum lengths, with random offsets
    for (int i = 0; i < 4; i++)
      reset_together();
    check_reset_values("after the resets together");
    pulse_div_sync($urandom_range(3), 1);
    repeat (100) @(posedge clk_core);
    dpll_checkpoint(37'd0, dpll_expected(), phased_cycle, "div_sync after the resets");
    traffic_enable = 1'b1;
    start_rounds(ctrl_setup);
    wait_rounds(1);
    stop_rounds();
  endtask

  int sweep_total = 0;

  // One rst_core_n at its minimum length, offset hclk cycles into a CTRL read or write, or a replica read
  task automatic core_reset_in_transfer(int kind, int offset);
    logic [12:0] addr;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] expected;
    bit write;
    bit error;
    bit done;
    int slot;
    int after;
    int word;
    write = kind == 1;
    word = $urandom_range(511);
    addr = kind == 2 ? REPLICA_BASE + 13'(4 * word) : REG_CTRL;
    expected = kind == 2 ? replica_value[word] : ctrl_value;
    data = write ? 32'h0007_0500 : 32'd0;
    ahb_start(write, addr, data, 3'd2, slot);
    wait (slot_accepted[slot]);
    repeat (offset) @(posedge hclk);
    #(0.001 * $urandom_range(19000));
    core_reset_assert();
    done = 1'b0;

    // The cut access, then one during the reset
    sweep_total++;
    fork
      begin
        bit cut_error;
        logic [31:0] cut_value;
        int during;
        ahb_wait(slot, write, addr, 3'd2, cut_error, cut_value);
        if (cut_error)
          cut_transfers++;
        else
          whole_transfers++;
        if (!cut_error && !write && (kind == 0 || replica_known[word]) && cut_value != expected)
          fail($sformatf("read at %04h cut by rst_core_n returned %08h", addr, cut_value));
        ahb_access(1'b0, REG_ID, 32'd0, 3'd2, cut_error, cut_value, during);
        done = 1'b1;
      end
    join_none
    #(32 * core_period);
    core_reset_release();
    ahb_start(1'b0, REG_CTRL, 32'd0, 3'd2, after);
    ahb_wait(after, 1'b0, REG_CTRL, 3'd2, error, value);
    if (!error && value != CTRL_RESET)
      fail($sformatf("CTRL read just after rst_core_n returned %08h", value));
    wait (done);
    repeat (60) @(posedge hclk);
    expect_read(REG_CTRL, CTRL_RESET, "after a minimum rst_core_n");
    if (kind == 2 && replica_known[word])
      expect_read(addr, replica_value[word], "replica after a minimum rst_core_n");
  endtask

  // All three resets at their minimum lengths, starts spread at random, with accesses throughout
  task automatic reset_together();
    fork
      begin
        #(0.001 * $urandom_range(300000));
        pulse_core_reset(32);
      end
      begin
        #(0.001 * $urandom_range(300000));
        pulse_rx_reset(16);
      end
      begin
        #(0.001 * $urandom_range(300000));
        pulse_hclk_reset(16);
      end
      begin
        bit error;
        logic [31:0] value;
        int slot;
        repeat (60)
          ahb_access(1'b0, REG_ID + 13'(4 * $urandom_range(10)), 32'd0, 3'd2, error, value, slot);
      end
    join
    note("rst_core_n, rst_rx_n and rst_hclk_n together at their minimum lengths");
    repeat (200) @(posedge hclk);
  endtask

  // Random resets in random traffic, then one checked round
  task automatic test_reset_random();
    bring_up(1'b0);
    traffic_enable = 1'b1;
    ahb_noise = 30;
    rx_gap_percent = 10;
    start_rounds(ctrl_setup);
    repeat (2) begin
      int kind;
      string names;
      #(20000.0 + 0.001 * $urandom_range(150000000));
      kind = $urandom_range(1, 7);
      names = "";
      if (kind[0])
        names = {names, " rst_core_n"};
      if (kind[1])
        names = {names, " rst_rx_n"};
      if (kind[2])
        names = {names, " rst_hclk_n"};
      note($sformatf("random resets:%s", names));
      fork
        if (kind[0]) begin
          #(0.001 * $urandom_range(100000));
          pulse_core_reset(32 + $urandom_range(8));
        end
        if (kind[1]) begin
          #(0.001 * $urandom_range(100000));
          pulse_rx_reset(16 + $urandom_range(4));
        end
        if (kind[2]) begin
          #(0.001 * $urandom_range(100000));
          pulse_hclk_reset(16 + $urandom_range(4));
        end
      join
      repeat (200) @(posedge hclk);
      if (kind[0]) begin
        pulse_div_sync($urandom_range(3), 1);
        repeat (100) @(posedge clk_core);
        dpll_checkpoint(37'd0, dpll_expected(), phased_cycle, "div_sync after a random reset");
        start_rounds(ctrl_setup);
      end
    end
    begin
      int first;
      first = rounds;
      wait_rounds(first + 1);
    end
    stop_rounds();
  endtask

  // div_sync at each divider phase in mid-pass, and the DPLL port after rst_core_n
  task automatic test_div_sync();
    bring_up(1'b0);
    traffic_enable = 1'b1;
    dpll_input_rate = 4;
    start_rounds((ctrl_setup & ~32'h0000_0F00) | 32'h0000_0100);
    wait_rounds(1);
    for (int i = 0; i < 47; i++) begin
      longint at;
      at = round_high[0] + 150 + 740 * i + $urandom_range(300);
      wait (core_cycle >= at);
      pulse_div_sync(i % 4, i % 11 == 5 ? 40 : 1);
    end

    // Re-phase late in each round, so that the DPLL outputs change after phases 0, 1 and 2
    for (int r = 0; r < 2; r++) begin
      longint at;
      wait_rounds(r + 1);
      at = round_high[r] + 15 * search_cycles + 600;
      wait (core_cycle >= at);
      pulse_div_sync(r == 0 ? 0 : 1, 1);
      at = at + 1200;
      wait (core_cycle >= at);
      pulse_div_sync(r == 0 ? 1 : 2, 1);
    end
    for (int p = 0; p < 4; p++)
      note($sformatf("div_sync at divider phase %0d: %0d times", p, sync_phase_count[p]));
    wait_rounds(3);
    wait (round_settled[1]);

    // After rst_core_n the DPLL port keeps its reset values until div_sync
    repeat (3000) @(posedge clk_core);
    pulse_core_reset(40);
    note("rst_core_n with a source selected");
    repeat (200) @(posedge hclk);
    check_reset_values("after rst_core_n");
    repeat (4000) @(posedge clk_core);
    read_known(REG_DPLL_STATUS, "before div_sync");
    if (dpll_now() !== 37'd0)
      fail("DPLL outputs left their reset values before div_sync");
    pulse_div_sync($urandom_range(3), 1);
    repeat (200) @(posedge clk_core);
    dpll_checkpoint(37'd0, dpll_expected(), phased_cycle, "div_sync after rst_core_n");
    repeat (20)
      read_known(REG_DPLL_STATUS, "after div_sync");

    // A div_sync held high as rst_core_n ends is no rising edge, so the port waits for the next one
    sync_force = 1'b1;
    repeat (20) @(posedge clk_core);
    pulse_core_reset(40);
    note("rst_core_n ended with div_sync high");
    repeat (400) @(posedge clk_core);
    expect_read(REG_STATUS, STATUS_RESET, "div_sync high as rst_core_n ends");
    repeat (5)
      read_known(REG_DPLL_STATUS, "div_sync high as rst_core_n ends");
    if (dpll_now() !== 37'd0)
      fail("DPLL outputs left their reset values with div_sync held high after rst_core_n");

    // Drop it, and the port still waits
    sync_force = 1'b0;
    repeat (400) @(posedge clk_core);
    expect_read(REG_STATUS, STATUS_RESET, "after the held div_sync fell");
    repeat (5)
      read_known(REG_DPLL_STATUS, "after the held div_sync fell");
    if (dpll_now() !== 37'd0)
      fail("DPLL outputs left their reset values after the held div_sync fell");

    // The next rising edge phases the dividers
    pulse_div_sync($urandom_range(3), 1);
    repeat (200) @(posedge clk_core);
    dpll_checkpoint(37'd0, dpll_expected(), phased_cycle, "div_sync after the held one");
    expect_read(REG_STATUS, STATUS_RESET | 32'h0000_0040, "div_sync after the held one");
    repeat (5)
      read_known(REG_DPLL_STATUS, "after the held div_sync");
    for (int p = 0; p < 4; p++) begin
      if (sync_phase_count[p] == 0)
        fail($sformatf("no div_sync at divider phase %0d", p));
    end
  endtask

  // ------------------------------------------------------------------
  // div_sync around the release of rst_core_n

  // Cycles for which a held div_sync stays high after it rises. The ready flag comes up to 247.5 ns
  // after the release and a read takes about 260 ns more, so the hold runs past several reads.
  localparam int SYNC_HELD_CYCLES = 100;

  int held_answers = 0;
  int late_answers = 0;

  // Read STATUS and DPLL_STATUS until a cycle, and check each read that the slave answers against
  // the divider model. Returns the PHASED bit of the last STATUS read, or -1 if none was answered.
  task automatic read_after_release(string what, longint until_cycle, longint fall_cycle, output int answers, output int phased);
    answers = 0;
    phased = -1;
    while (core_cycle < until_cycle) begin
      bit error;
      logic [31:0] value;
      logic [31:0] expected;
      logic [31:0] mask;
      int slot;
      ahb_access(1'b0, REG_STATUS, 32'd0, 3'd2, error, value, slot);
      if (!error && !slot_hit[slot]) begin
        expected = STATUS_RESET | (phased_cycle >= 0 ? 32'd1 << ST_PHASED : 32'd0);
        mask = ~(32'd1 << ST_WINDOW_FULL);
        if (phased_cycle >= 0 && slot_accept_cycle[slot] <= phased_cycle)
          mask[ST_PHASED] = 1'b0;
        if ((value & mask) != (expected & mask))
          fail($sformatf("%s: STATUS %08h, expected %08h", what, value, expected));
        phased = value[ST_PHASED];
        if (slot_done_cycle[slot] <= fall_cycle)
          answers++;
      end
      ahb_access(1'b0, REG_DPLL_STATUS, 32'd0, 3'd2, error, value, slot);
      if (!error && !slot_hit[slot]) begin
        check_known_read(REG_DPLL_STATUS, value, slot_accept_cycle[slot], slot_done_cycle[slot], what);
        if (slot_done_cycle[slot] <= fall_cycle)
          answers++;
      end
    end
  endtask

  // Raise div_sync rise cycles into a reset of 45 clk_core cycles and hold it past the release, at
  // the block and the DPLL alike. The DPLL phases on it, and the block must not.
  task automatic held_sync_release(int number, int rise);
    longint rise_cycle;
    longint release_cycle;
    int away;
    int answers;
    int phased;
    string what;
    what = $sformatf("release %0d with div_sync held", number);
    @(posedge clk_core);
    #(1.0 + 0.001 * $urandom_range(10000));
    core_reset_assert();
    repeat (rise) @(posedge clk_core);
    #0.5;
    sync_force = 1'b1;
    rise_cycle = core_cycle;
    repeat (45 - rise) @(posedge clk_core);
    #(1.0 + 0.001 * $urandom_range(10000));
    core_reset_release();
    release_cycle = core_cycle;
    if (dpll_sync_edge != rise_cycle + 1)
      fail($sformatf("%s: the DPLL divider model took div_sync at cycle %0d, expected %0d", what, dpll_sync_edge, rise_cycle + 1));

    // Show where a block that took the held level at its first sample after the release would run
    away = int'((release_cycle + SYNC_FIRST_SAMPLE - dpll_sync_edge) % 4);
    note($sformatf("release %0d: div_sync rose %0d cycles into rst_core_n; taken at the release, it would put clk_div4 %0d clk_core edges off the DPLL's",
                   number, rise, away));

    // Read while it is held and after it falls
    fork
      begin
        wait (core_cycle >= rise_cycle + SYNC_HELD_CYCLES);
        sync_force = 1'b0;
      end
      read_after_release(what, rise_cycle + SYNC_HELD_CYCLES + 80, rise_cycle + SYNC_HELD_CYCLES, answers, phased);
    join
    held_answers += answers;
    repeat (200) @(posedge clk_core);
    expect_read(REG_STATUS, STATUS_RESET, $sformatf("%s, after it fell", what));
    repeat (3)
      read_known(REG_DPLL_STATUS, $sformatf("%s, after it fell", what));
    if (dpll_now() !== 37'd0)
      fail($sformatf("%s: DPLL outputs left their reset values before the next div_sync", what));
  endtask

  // A reset of 45 clk_core cycles with div_sync low, then div_sync first high on edge first_edge
  // after the release and high for width edges. The divider model decides whether the block takes
  // it, and the block's STATUS, DPLL_STATUS and DPLL outputs must agree.
  task automatic late_sync_release(int number, int first_edge, int width);
    longint release_cycle;
    longint fall_cycle;
    int answers;
    int phased;
    string what;
    what = $sformatf("release %0d, div_sync first high on edge R%s", number,
                     first_edge == SYNC_FIRST_SAMPLE - 1 ? "" : $sformatf(" + %0d", first_edge - SYNC_FIRST_SAMPLE + 1));
    @(posedge clk_core);
    #(0.1 * core_period + 0.0008 * core_period * $urandom_range(1000));
    core_reset_assert();
    repeat (45) @(posedge clk_core);
    #(0.1 * core_period + 0.0008 * core_period * $urandom_range(1000));
    core_reset_release();
    release_cycle = core_cycle;

    // Raise it just after edge first_edge - 1 and drop it just after its last high edge
    fall_cycle = release_cycle + first_edge + width - 1;
    wait (core_cycle >= release_cycle + first_edge - 1);
    #0.5;
    sync_force = 1'b1;
    fork
      begin
        wait (core_cycle >= fall_cycle);
        #0.5;
        sync_force = 1'b0;
      end
      read_after_release(what, fall_cycle + 80, fall_cycle, answers, phased);
    join
    late_answers += answers;
    repeat (200) @(posedge clk_core);

    // The DPLL outputs move to holdover after a taken edge and stay at zero otherwise
    dpll_checkpoint(37'd0, dpll_expected(), phased_cycle, what);
    if (phased_cycle >= 0 && (!div_known || !dpll_known || last_div4_edge != dpll_div4_edge))
      fail($sformatf("%s: the block's divider and the DPLL's differ", what));
    read_after_release(what, core_cycle + 1, -1, answers, phased);
    if (phased < 0)
      fail($sformatf("%s: no STATUS read was answered", what));
    repeat (3)
      read_known(REG_DPLL_STATUS, what);
    note($sformatf("%s, high for %0d clk_core edge%s: PHASED reads %0d, and the divider model %s", what, width, width == 1 ? "" : "s",
                   phased, phased_cycle >= 0 ? "took it" : "did not take it"));
  endtask

  // The block steers, then six releases of rst_core_n with div_sync held high across them and six
  // with div_sync rising on the edges around the block's first sample, while the DPLL keeps
  // running, then a real div_sync and a round that steers again
  task automatic test_div_sync_release();
    int rises [6] = '{21, 22, 23, 24, 27, 29};
    int late_edges [6] = '{5, 4, 6, 3, 5, 4};
    int late_widths [6] = '{1, 1, 3, 2, 60, 60};
    int first;
    bring_up(1'b0);
    dpll_inputs_strict = 1'b1;
    start_rounds((ctrl_setup & ~32'h0000_0F00) | 32'h0000_0100);
    wait_rounds(2);
    wait (round_settled[0]);
    if (!selected_valid || dpll_now() == 37'd0)
      fail("no source steers the DPLL before the resets");
    note($sformatf("source %0d steers: dpll_steer %08h, dpll_stratum %0d", selected, dpll_steer, dpll_stratum));
    repeat (5)
      read_known(REG_DPLL_STATUS, "before the resets");

    // Releases with div_sync held high
    for (int i = 0; i < 6; i++)
      held_sync_release(i + 1, rises[i]);
    note($sformatf("%0d reads answered with OKAY while div_sync was held after a release", held_answers));
    if (held_answers == 0)
      fail("no read was answered while div_sync was held after a release");

    // Releases with div_sync rising on edges R to R + 3. The block must not take it on R + 1, and
    // must take it on R + 2, so a divider model one edge off fails here.
    for (int i = 0; i < 6; i++)
      late_sync_release(7 + i, late_edges[i], late_widths[i]);
    note($sformatf("%0d reads answered with OKAY while a late div_sync was high", late_answers));

    // A real rising edge phases the block with the DPLL
    pulse_div_sync($urandom_range(3), 1);
    repeat (200) @(posedge clk_core);
    dpll_checkpoint(dpll_checked_value, dpll_expected(), phased_cycle, "div_sync after the releases");
    if (!div_known || !dpll_known || last_div4_edge != dpll_div4_edge)
      fail("the block's divider and the DPLL's differ after div_sync");
    expect_read(REG_STATUS, STATUS_RESET | (32'd1 << ST_PHASED), "div_sync after the releases");
    repeat (10)
      read_known(REG_DPLL_STATUS, "after div_sync");

    // Steer again, on the DPLL's edges
    first = rounds;
    start_rounds((ctrl_setup & ~32'h0000_0F00) | 32'h0000_0100);
    wait_rounds(first + 1);
    stop_rounds();
    if (!selected_valid)
      fail("no source steers the DPLL after div_sync");
  endtask

  // Registers that hold their values while no round has run
  task automatic check_idle_values(string what);
    logic [31:0] value;
    longint first;
    longint last;
    expect_read(REG_ID, ID_VALUE, what);
    expect_read(REG_CONFIG, {8'd0, 8'd64, 8'd16, 8'(lanes)}, what);
    expect_read(REG_CTRL, ctrl_value, what);
    read_ok(REG_STATUS, value, first, last);
    if ((value & ~32'h0000_0080) != 32'h0000_0060)
      fail($sformatf("%s: STATUS %08h", what, value));
    expect_read(REG_ROUND_CYCLES, 32'd0, what);
    expect_read(REG_FOUND, 32'd0, what);
    expect_read(REG_STEER, 32'd0, what);
    expect_read(REG_DRIFT, 32'd0, what);
    read_known(REG_DPLL_STATUS, what);
    expect_read(REG_EVENT_COUNT, 32'd0, what);
    expect_read(REG_WINDOW_TS, 32'd0, what);
    for (int s = 0; s < 16; s++)
      expect_read(REG_LOG_STATE + 13'(4 * s), 32'd0, what);
    switch_read_all(what);
  endtask

  // Register map, responses and collisions
  task automatic test_ahb();
    bit error;
    logic [31:0] value;
    int slot;
    logic [12:0] spare;
    bring_up(1'b1);
    ahb_noise = 40;
    spare = SRCTAB_BASE + 13'(64 + 4 * 5);

    // Sizes and alignment
    for (int size = 0; size < 8; size++) begin
      for (int offset = 0; offset < 4; offset++) begin
        if (size == 2 && offset == 0)
          continue;
        ahb_access(1'b0, REG_ID + 13'(offset), 32'd0, 3'(size), error, value, slot);
        ahb_access(1'b1, REG_CTRL + 13'(offset), 32'h0000_0F00, 3'(size), error, value, slot);
        ahb_access(1'b1, spare + 13'(offset), 32'hFFFF_FFFF, 3'(size), error, value, slot);
        ahb_access(1'b0, REPLICA_BASE + 13'(offset), 32'd0, 3'(size), error, value, slot);
      end
    end
    expect_read(REG_CTRL, ctrl_value, "after refused writes");
    read_known(spare, "after refused writes");
    note("byte, halfword, wider and misaligned transfers refused");

    // Unmapped addresses and log writes
    for (int addr = 'h02C; addr < 'h0400; addr += 4) begin
      if (region_of(13'(addr)) < 0 && (addr < 'h0100 || $urandom_range(3) == 0)) begin
        ahb_access(1'b0, 13'(addr), 32'd0, 3'd2, error, value, slot);
        ahb_access(1'b1, 13'(addr), $urandom, 3'd2, error, value, slot);
      end
    end
    for (int i = 0; i < 16; i++)
      ahb_access(1'b1, LOG_BASE + 13'(256 * i + 4 * $urandom_range(63)), $urandom, 3'd2, error, value, slot);
    note("unmapped addresses and log writes refused");

    // Read-only registers keep their values
    for (int i = 0; i < $size(READ_ONLY); i++)
      write_ok(READ_ONLY[i], $urandom);
    for (int s = 0; s < 16; s++)
      write_ok(REG_LOG_STATE + 13'(4 * s), $urandom);
    check_idle_values("after writes to read-only registers");

    // CTRL fields
    write_ok(REG_CTRL, 32'h007F_0F00);
    expect_read(REG_CTRL, 32'h007F_0F00, "CTRL fields");
    write_ok(REG_CTRL, ctrl_setup);
    expect_read(REG_CTRL, ctrl_setup, "CTRL fields");

    // Rounds with collisions
    traffic_enable = 1'b1;
    start_rounds(ctrl_setup);
    wait_rounds(1);
    wait (core_cycle >= round_high[0] + 2 * search_cycles);
    collide_replica();
    collide_table();
    wait_rounds(2);
    stop_rounds();
    traffic_enable = 1'b0;
    read_back_setup();
  endtask

  // Read back the whole table and replica memory
  task automatic read_back_setup();
    for (int batch = 0; batch < 12; batch++) begin
      logic [12:0] addrs [$];
      for (int i = 0; i < 64; i++)
        addrs.push_back(batch < 4 ? SRCTAB_BASE + 13'(4 * (64 * batch + i)) : REPLICA_BASE + 13'(4 * (64 * (batch - 4) + i)));
      read_known_list(addrs, "table and replica read-back");
    end
    note("table and replicas read back");
  endtask

  // Rewrite replicas in use with the same words, and an unused replica with new words
  task automatic collide_replica();
    int unused;
    unused = -1;
    for (int r = 15; r >= 0; r--) begin
      if (!replica_used[r] && unused < 0)
        unused = r;
    end
    for (int word = 0; word < 512; word++) begin
      if (replica_used[word / 32])
        write_ok(REPLICA_BASE + 13'(4 * word), replica_value[word]);
      else if (word / 32 == unused)
        write_ok(REPLICA_BASE + 13'(4 * word), $urandom);
    end
    note($sformatf("replicas rewritten during round %0d, replica %0d changed", rounds - 1, unused));
  endtask

  // Change the enable of a found source and the delay of another during a round
  task automatic collide_table();
    int enabled_source;
    int delayed_source;
    enabled_source = -1;
    delayed_source = -1;
    for (int s = 15; s >= 0; s--) begin
      if (round_found[rounds - 1][s] && source_enable(s) && enabled_source < 0)
        enabled_source = s;
      else if (round_found[rounds - 1][s] && delayed_source < 0)
        delayed_source = s;
    end
    if (enabled_source >= 0)
      write_ok(SRCTAB_BASE + 13'(64 * enabled_source), table_value[16 * enabled_source] & ~32'd1);
    if (delayed_source >= 0)
      write_ok(SRCTAB_BASE + 13'(64 * delayed_source + 8), table_value[16 * delayed_source + 2] + 32'h0000_1234);
    for (int s = 0; s < 16; s++)
      write_ok(SRCTAB_BASE + 13'(64 * s + 4 * $urandom_range(4, 15)), $urandom);
    note($sformatf("table written during round %0d: source %0d disabled, delay of source %0d moved", rounds - 1, enabled_source, delayed_source));
  endtask

  // Drift: clk_core fast, slow and at the nominal period against clk_rx, each for three windows.
  // The period changes in mid-round, after the round's own window is full, so that every window
  // that a round searches was taken at one period.
  task automatic test_drift();
    real nominal_period;
    real periods [3];
    string names [3];
    logic [31:0] control;
    int segment_rounds;
    nominal_period = core_period;
    periods = '{nominal_period / 1.0004, nominal_period * 1.0004, nominal_period};
    names = '{"fast", "slow", "nominal"};
    segment_rounds = 3;
    void'($value$plusargs("segment_rounds=%d", segment_rounds));
    drift_report = 1'b1;
    drift_source = 0;
    core_period = periods[0];
    note($sformatf("clk_core %s at %0d ps, epsilon %0.1f ppm", names[0], period_ps(core_period),
                   1.0e6 * (true_ratio(period_ps(core_period)) / NOMINAL_RATIO - 1.0)));
    bring_up(1'b0);
    traffic_enable = 1'b1;

    // Select source 0 after one round and fit it from two entries on
    control = (ctrl_setup & ~32'h007F_0F00) | 32'h0002_0100;
    start_rounds(control);
    for (int segment = 1; segment < 3; segment++) begin
      int change;
      change = segment * segment_rounds - 2;
      wait_rounds(change + 1);
      wait (core_cycle >= round_high[change] + 16000);
      core_period = periods[segment];
      note($sformatf("clk_core %s at %0d ps from the window of round %0d on, epsilon %0.1f ppm", names[segment],
                     period_ps(core_period), change + 2, 1.0e6 * (true_ratio(period_ps(core_period)) / NOMINAL_RATIO - 1.0)));
    end
    wait_rounds(3 * segment_rounds);
    stop_rounds();
    check_log_contents();
    if (drift_checked < 3 * segment_rounds - 1)
      fail($sformatf("only %0d moves between rounds checked", drift_checked));
    if (windows_steady < 3 * segment_rounds)
      fail($sformatf("only %0d of the rounds searched a steady window", windows_steady));
  endtask

  // Age clear, at the shorter age step that this build of the bench gives the block: a source with no
  // entry for 15 steps loses its count, and the fit afterwards takes only the entries written since
  task automatic test_age_clear();
    longint step;
    longint watch_end;
    logic [31:0] control;
    int ages_seen;
    bit cleared_seen;
    int last_age;
    step = longint'(4) << AGE_STEP_BITS;
    note($sformatf("age step 2^%0d clk_div4 cycles, %0d core cycles", AGE_STEP_BITS, step));
    if (AGE_STEP_BITS == 21) begin
      fail("the age run needs the bench built with a shorter age step (BENCH_AGE_STEP_BITS)");
      finish_run();
    end
    bring_up(1'b0);
    if (14 * step < round_limit + 4000) begin
      fail($sformatf("an age step of %0d core cycles clears the count between two rounds", step));
      finish_run();
    end
    traffic_enable = 1'b1;
    control = (ctrl_setup & ~32'h007F_0F00) | 32'h0002_0100;
    start_rounds(control);
    wait_rounds(3);
    stop_rounds();
    if (log_written[0] != 3)
      fail($sformatf("source 0 logged %0d times in three rounds", log_written[0]));

    // Move the delay, so that a fit over the old entries too would give another drift
    write_ok(SRCTAB_BASE + 13'd8, table_value[2] + 32'd40_000);

    // Watch the age of source 0 climb to 15 and its count fall to 0
    ages_seen = 0;
    cleared_seen = 1'b0;
    last_age = -1;
    watch_end = event_history_cycle[0][log_written[0] - 1] + 16 * step + 200;
    while (core_cycle < watch_end) begin
      logic [31:0] value;
      longint first;
      longint last;
      read_ok(REG_LOG_STATE, value, first, last);
      check_known_read(REG_LOG_STATE, value, first, last, "age of source 0");
      if (int'(value[19:16]) != last_age) begin
        note($sformatf("source 0: age %0d, count %0d, write pointer %0d", value[19:16], value[6:0], value[13:8]));
        if (last_age >= 0 && int'(value[19:16]) != last_age + 1)
          fail($sformatf("age of source 0 went from %0d to %0d without a write", last_age, value[19:16]));
        last_age = value[19:16];
        ages_seen++;
      end
      if (value[19:16] == 4'd15 && value[6:0] == 7'd0 && value[13:8] == 6'd3)
        cleared_seen = 1'b1;
      repeat (int'(step / 3)) @(posedge clk_core);
    end
    if (!cleared_seen)
      fail("source 0 never showed age 15 with its count cleared and its write pointer kept");
    if (ages_seen < 4)
      fail($sformatf("only %0d ages of source 0 seen on the way to 15", ages_seen));

    // New history: the fit from the second new entry on must ignore the old ones
    start_rounds(control);
    wait_rounds(6);
    stop_rounds();
    if (age_clears == 0)
      fail("the bench saw no count cleared by the age rule");
    if (fits_new_history == 0)
      fail("no fit after the clear that the old entries would have changed");
    begin
      logic [31:0] value;
      longint first;
      longint last;
      read_ok(REG_LOG_STATE, value, first, last);
      check_known_read(REG_LOG_STATE, value, first, last, "source 0 after the clear");
      if (value[13:0] != {6'd6, 1'b0, 7'd3})
        fail($sformatf("source 0 after the clear and three rounds: LOG_STATE %08h, expected count 3 and write pointer 6", value));
    end
    check_log_contents();
  endtask

  // Log wrap: more than 64 arrivals of one source, and the fit after the wrap in age order. After
  // each of its events source 0's delay is lowered by a random number of periods of 65,536 and
  // 8,000 units, so that the fit's slope is far from zero and a fit in slot order would differ.
  task automatic test_log_wrap();
    logic [31:0] control;
    int total;
    total = 68;
    void'($value$plusargs("rounds=%d", total));
    bring_up(1'b0);
    traffic_enable = 1'b1;
    write_ok(SRCTAB_BASE + 13'd12, FIT_MIN_PERIOD);
    control = (ctrl_setup & ~32'h007F_0F00) | 32'h0002_0100;
    start_rounds(control);
    for (int k = 1; k < total; k++) begin
      logic [31:0] shift;
      wait (log_written[0] >= k || rounds >= total);
      if (rounds >= total)
        break;
      shift = 32'(k * 69_069 % 2048) * FIT_MIN_PERIOD + 32'd8_000;
      write_ok(SRCTAB_BASE + 13'd8, table_value[2] - shift);
      if (k % 16 == 0)
        note($sformatf("source 0: %0d arrivals logged", log_written[0]));
    end
    wait_rounds(total);
    stop_rounds();
    check_log_contents();
    if (log_written[0] <= 64)
      fail($sformatf("source 0 logged %0d times, which does not wrap its log", log_written[0]));
    if (fits_wrapped == 0)
      fail("no drift fit after the log wrapped");
    else if (fits_order_matters < fits_wrapped)
      fail($sformatf("%0d of %0d fits after the wrap would give the same drift in slot order", fits_wrapped - fits_order_matters, fits_wrapped));
    else
      note($sformatf("%0d drift fits after the log wrapped, each of which differs in slot order", fits_wrapped));
  endtask

  // A case through back-to-back rounds
  task automatic test_case(int count);
    logic [31:0] control;
    bring_up(1'b0);
    traffic_enable = 1'b1;
    ahb_noise = 10;

    // Run the weak case with HYST = 0, taken as 1, and a fit from two entries
    control = ctrl_setup;
    if (case_name == "weak")
      control = (ctrl_setup & ~32'h007F_0F00) | 32'h0002_0000;
    start_rounds(control);
    if (case_name == "weak") begin
      weak_periods();
      wait_rounds(4);
    end else begin
      wait_rounds(count);
    end
    stop_rounds();
    check_log_contents();
    if (case_name == "weak" && (fits_held < 2 || fits_wide == 0))
      fail($sformatf("weak case fits: %0d held, %0d above 2^34, expected two and one", fits_held, fits_wide));
  endtask

  // Give the weak case's fits a zero denominator, a period just below the fit's and one above 2^34
  task automatic weak_periods();
    logic [31:0] jump;
    jump = 32'd65_000 * FIT_MIN_PERIOD + 32'd6_000;

    // Round 1: a period far above the arrival spread, so that every n_i is 0 and the drift holds
    wait (log_written[0] >= 1);
    write_ok(SRCTAB_BASE + 13'd12, 32'h4000_0000);

    // Round 2: one unit below the smallest period that the fit takes, so that the drift holds again
    wait (log_written[0] >= 2);
    write_ok(SRCTAB_BASE + 13'd12, FIT_MIN_PERIOD - 32'd1);
    write_ok(SRCTAB_BASE + 13'd8, table_value[2] - jump);

    // Round 3: the smallest period, with the last two arrivals each moved on by 65,000 periods and
    // 6,000 units. The denominator is then above 2^34, which no natural spread of a few rounds reaches.
    wait (log_written[0] >= 3);
    write_ok(SRCTAB_BASE + 13'd12, FIT_MIN_PERIOD);
    write_ok(SRCTAB_BASE + 13'd8, table_value[2] - jump);
    note("source 0 period and delay changed after each of its first three arrivals");
  endtask

  // ------------------------------------------------------------------
  // Bus steps and round checks

  // Keep the bus steps in a class, because the simulator inlines module tasks at every call site,
  // and the bench then takes minutes to compile.
  class bench_steps;

    static task automatic dpll_checkpoint(logic [36:0] old_value, logic [36:0] new_value, longint earliest, string what);
      logic [36:0] final_value;
      final_value = dpll_checked_value;
      while (dpll_changes.size() > 0) begin
        dpll_change_t entry;
        entry = dpll_changes.pop_front();
        if (entry.cycle < earliest)
          fail($sformatf("%s: DPLL outputs changed to %010h at cycle %0d, before the round could end", what, entry.value, entry.cycle));
        if ((entry.value[36:5] != old_value[36:5] && entry.value[36:5] != new_value[36:5]) ||
            (entry.value[4:1] != old_value[4:1] && entry.value[4:1] != new_value[4:1]) ||
            (entry.value[0] != old_value[0] && entry.value[0] != new_value[0]))
          fail($sformatf("%s: DPLL outputs passed through %010h between %010h and %010h", what, entry.value, old_value, new_value));
        final_value = entry.value;
      end
      if (dpll_now() !== new_value)
        fail($sformatf("%s: DPLL outputs steer %08h stratum %0d holdover %0d, expected steer %08h stratum %0d holdover %0d",
                       what, dpll_steer, dpll_stratum, dpll_holdover, new_value[36:5], new_value[4:1], new_value[0]));
      dpll_checked_value = new_value;
      dpll_checked_cycle = core_cycle;
    endtask

    // Wait for a transfer and check its response class
    static task automatic ahb_wait(int slot, bit write, logic [12:0] addr, logic [2:0] size, output bit error, output logic [31:0] rdata);
      int state;
      wait (slot_done[slot]);
      error = slot_error[slot];
      rdata = slot_rdata[slot];
      state = core_state(slot_accept_ns[slot], slot_done_ns[slot]);
      if (slot_hit[slot]) begin
        if (!error)
          fail($sformatf("transfer at %04h across rst_hclk_n ended with OKAY", addr));
      end else if (decode_error(addr, write, size)) begin
        if (!error)
          fail($sformatf("%s at %04h size %0d completed with OKAY, expected ERROR", write ? "write" : "read", addr, size));
        else if (state != 2 && slot_waits[slot] != 0)
          fail($sformatf("ERROR at %04h after %0d wait cycles, expected a two-cycle ERROR", addr, slot_waits[slot]));
      end else if (state == 1) begin
        if (!error)
          fail($sformatf("%s at %04h during rst_core_n completed with OKAY", write ? "write" : "read", addr));
        else if (slot_waits[slot] != 0)
          fail($sformatf("ERROR at %04h during rst_core_n after %0d wait cycles", addr, slot_waits[slot]));
      end else if (state == 0 && error) begin
        fail($sformatf("%s at %04h ended with ERROR", write ? "write" : "read", addr));
      end
    endtask

    static task automatic ahb_access(bit write, logic [12:0] addr, logic [31:0] wdata, logic [2:0] size,
                            output bit error, output logic [31:0] rdata, output int slot);
      ahb_start(write, addr, wdata, size, slot);
      ahb_wait(slot, write, addr, size, error, rdata);
    endtask

    static task automatic ahb_read(logic [12:0] addr, output logic [31:0] rdata, output bit error);
      int slot;
      ahb_access(1'b0, addr, 32'd0, 3'd2, error, rdata, slot);
    endtask

    static task automatic ahb_write(logic [12:0] addr, logic [31:0] wdata, output bit error);
      logic [31:0] rdata;
      int slot;
      ahb_access(1'b1, addr, wdata, 3'd2, error, rdata, slot);
      if (!error)
        note_write(addr, wdata, slot_done_cycle[slot]);
    endtask

    // Read that must complete with OKAY
    static task automatic read_ok(logic [12:0] addr, output logic [31:0] rdata, output longint first, output longint last);
      bit error;
      int slot;
      ahb_access(1'b0, addr, 32'd0, 3'd2, error, rdata, slot);
      first = slot_accept_cycle[slot];
      last = slot_done_cycle[slot];
      if (error)
        rdata = 32'hDEAD_0000;
    endtask

    static task automatic write_ok(logic [12:0] addr, logic [31:0] wdata);
      bit error;
      ahb_write(addr, wdata, error);
    endtask

    static task automatic expect_read(logic [12:0] addr, logic [31:0] expected, string what);
      logic [31:0] value;
      longint first;
      longint last;
      read_ok(addr, value, first, last);
      if (value !== expected)
        fail($sformatf("%s: read %08h at %04h, expected %08h", what, value, addr, expected));
    endtask

    // Check a read of any address that has a known value
    static task automatic check_known_read(logic [12:0] addr, logic [31:0] value, longint first, longint last, string what);
      int region;
      region = region_of(addr);
      if (addr == REG_ID) begin
        if (value != ID_VALUE)
          fail($sformatf("%s: ID read %08h", what, value));
      end else if (addr == REG_CONFIG) begin
        if (value != {8'd0, 8'd64, 8'd16, 8'(lanes)})
          fail($sformatf("%s: CONFIG read %08h", what, value));
      end else if (addr == REG_CTRL) begin
        if (value != ctrl_value && !(value == ctrl_old && ctrl_change >= first - 8))
          fail($sformatf("%s: CTRL read %08h, expected %08h", what, value, ctrl_value));
      end else if (addr == REG_EVENT_COUNT) begin
        if (!event_count_allowed(value, first, last))
          fail($sformatf("%s: EVENT_COUNT read %0d, bench counted %0d", what, value, all_events_until(last)));
      end else if (addr == REG_DPLL_STATUS) begin
        if (!dpll_status_allowed(value, first, last))
          fail($sformatf("%s: DPLL_STATUS read %08h", what, value));
      end else if (addr >= REG_LOG_STATE && addr < 13'h0080) begin
        if (!log_state_allowed((addr - REG_LOG_STATE) >> 2, value, first, last))
          fail($sformatf("%s: LOG_STATE[%0d] read %08h", what, (addr - REG_LOG_STATE) >> 2, value));
      end else if (switch_register(addr)) begin
        switch_read(addr, value, first, last, core_generation, what);
      end else if (region == 1) begin
        int word;
        word = (addr - SRCTAB_BASE) >> 2;
        if (table_known[word] && value != table_value[word] && !(value == table_old[word] && table_change[word] >= first - 8))
          fail($sformatf("%s: source table word %0d read %08h, expected %08h", what, word, value, table_value[word]));
      end else if (region == 2) begin
        int word;
        word = (addr - REPLICA_BASE) >> 2;
        if (replica_known[word] && value != replica_value[word])
          fail($sformatf("%s: replica word %0d read %08h, expected %08h", what, word, value, replica_value[word]));
      end else if (region == 3) begin
        int s;
        int slot;
        s = (addr - LOG_BASE) >> 8;
        slot = ((addr - LOG_BASE) >> 2) % 64;
        if (!log_read_allowed(s, slot, value, first, last))
          fail($sformatf("%s: log slot %0d of source %0d read %08h, expected %08h", what, slot, s, value, slot_value[s][slot]));
      end
    endtask

    // Read an address with a known value, letting the events around it settle first
    static task automatic read_known(logic [12:0] addr, string what);
      logic [31:0] value;
      longint first;
      longint last;
      bit error;
      int slot;
      int generation;
      generation = core_generation;
      ahb_access(1'b0, addr, 32'd0, 3'd2, error, value, slot);
      if (error || slot_hit[slot])
        return;
      first = slot_accept_cycle[slot];
      last = slot_done_cycle[slot];
      wait (core_cycle >= last + LOG_MARGIN + 4);
      if (generation == core_generation && !core_reset_between(slot_accept_ns[slot], $realtime))
        check_known_read(addr, value, first, last, what);
    endtask

    // Check registers and DPLL port after round r
    static task automatic settle_round(int r, longint at_cycle);
      logic [31:0] value;
      logic [31:0] expected;
      longint first;
      longint last;
      bit [15:0] qualified;
      bit [15:0] unsure;
      logic [31:0] found_value;
      logic [31:0] status_value;
      logic [36:0] dpll_before;
      int generation;
      int longest;
      generation = round_generation[r];
      wait (core_cycle >= at_cycle);
      if (generation != core_generation || round_aborted[r])
        return;
      process_events(core_cycle);

      // Give the fit 200 core cycles an entry on top, since the specification sets no time for it
      longest = 0;
      for (int s = 0; s < 16; s++) begin
        if (round_seen[r][s] && round_log_count[r][s] > longest)
          longest = round_log_count[r][s];
      end
      wait (core_cycle >= at_cycle + 200 * longest);
      if (generation != core_generation || round_aborted[r])
        return;
      process_events(core_cycle);

      // Missing events
      for (int s = 0; s < 16; s++) begin
        if (round_found[r][s] && !round_seen[r][s])
          fail($sformatf("round %0d (sample %0d): no event from source %0d", r, round_sample[r], s));
      end

      // Found and qualified sources
      read_ok(REG_FOUND, value, first, last);
      if (generation != core_generation)
        return;
      found_value = value;
      if (value[15:0] != round_found[r])
        fail($sformatf("round %0d: FOUND %04h, model %04h", r, value[15:0], round_found[r]));
      qualified = 16'd0;
      unsure = 16'd0;
      for (int s = 0; s < 16; s++) begin
        logic [31:0] control_old;
        logic [31:0] control_new;
        round_word(r, 16 * s, control_old, control_new);
        if (usable(control_old) != usable(control_new))
          unsure[s] = round_found[r][s];
        if (control_old[7:4] != control_new[7:4] && usable(control_old) && usable(control_new) && round_found[r][s])
          note($sformatf("round %0d: source %0d may have used stratum %0d or %0d, the bench takes the new one", r, s, control_old[7:4], control_new[7:4]));
        qualified[s] = round_found[r][s] && usable(control_new);
        round_stratum[r][s] = control_new[7:4];
        if (usable(control_old) && !usable(control_new))
          round_stratum[r][s] = control_old[7:4];
      end
      if ((value[31:16] & ~unsure) != (qualified & ~unsure))
        fail($sformatf("round %0d: FOUND qualified %04h, expected %04h", r, value[31:16], qualified));
      qualified = (qualified & ~unsure) | (value[31:16] & unsure);

      // Selection
      dpll_before = dpll_checked_value;
      select_round(r, qualified);
      round_settled[r] = 1'b1;
      rounds_completed_generation++;
      dpll_checkpoint(dpll_before, dpll_expected(), round_low[r] + 15 * search_cycles, $sformatf("round %0d", r));
      selection_from = core_cycle;
      read_ok(REG_STATUS, value, first, last);
      status_value = value;
      expected = {16'(rounds_completed_generation), 7'd0, value[8], value[7], 1'(phased_cycle >= 0), holdover, selected_valid, selected_valid ? 4'(selected) : value[3:0]};
      if (value != expected)
        fail($sformatf("round %0d: STATUS %08h, expected %08h", r, value, expected));
      if (value[8] != !round_last[r])
        fail($sformatf("round %0d: ROUND_ACTIVE %0d", r, value[8]));
      read_ok(REG_STEER, value, first, last);
      if (value != steer)
        fail($sformatf("round %0d: STEER %08h, expected %08h", r, value, steer));
      if (drift_report && selected_valid && qualified[selected] && r > 0 && round_seen[r - 1][selected]) begin
        logic [31:0] entry;
        int slot;
        slot = (round_log_written[r][selected] - 1) % 64;
        read_ok(LOG_BASE + 13'(256 * selected + 4 * slot), entry, first, last);
        check_known_read(LOG_BASE + 13'(256 * selected + 4 * slot), entry, first, last, $sformatf("round %0d", r));
        note($sformatf("round %0d: STEER %08h moved %0d units and log slot %0d %0d units, the true arrival %0.2f",
                       r, value, $signed(value - round_offset[r - 1][selected]), slot, $signed(entry - round_offset[r - 1][selected]),
                       wrapped_difference(round_true[r][selected], round_true[r - 1][selected])));
      end
      read_ok(REG_DRIFT, value, first, last);
      if (value != drift)
        fail($sformatf("round %0d: DRIFT %08h, expected %08h", r, value, drift));
      read_ok(REG_ROUND_CYCLES, value, first, last);
      round_cycles_read[r] = value;
      if (value > round_limit || value < 64 * (512 + lanes))
        fail($sformatf("round %0d: ROUND_CYCLES %0d outside %0d to %0d", r, value, 64 * (512 + lanes), round_limit));
      if (int'(value) > worst_round)
        worst_round = value;

      // Round length seen from outside, first event to first event
      if (r > 0 && round_generation[r - 1] == generation && round_settled[r - 1] && !round_last[r - 1] && round_first_source[r - 1] >= 0 &&
          round_first_source[r - 1] == round_first_source[r]) begin
        longint measured;
        measured = round_first_cycle[r] - round_first_cycle[r - 1];
        measured_rounds++;
        if (measured > worst_round)
          worst_round = measured;
        if (measured - longint'(round_cycles_read[r - 1]) > 8 || longint'(round_cycles_read[r - 1]) - measured > 8)
          fail($sformatf("round %0d: %0d core cycles between first events, ROUND_CYCLES read %0d", r - 1, measured, round_cycles_read[r - 1]));
        else
          note($sformatf("round %0d: %0d core cycles measured, ROUND_CYCLES %0d", r - 1, measured, round_cycles_read[r - 1]));
      end

      // Counts and log state
      begin
        logic [12:0] addrs [$];
        addrs.push_back(REG_EVENT_COUNT);
        for (int s = 0; s < 16; s++)
          addrs.push_back(REG_LOG_STATE + 13'(4 * s));
        read_known_list(addrs, $sformatf("round %0d", r));
      end

      // Switch record after the update
      switch_read_all($sformatf("round %0d", r));
      if (generation == core_generation)
        trace_round(r, found_value, status_value);
      switch_settles++;
      note($sformatf("round %0d settled: qualified %04h, steer %08h, holdover %0d, %0d changes", r, qualified, steer, holdover, switch_count));
    endtask


    // Read known addresses as one batch
    static task automatic read_known_list(logic [12:0] addrs [$], string what);
      int slots [$];
      logic [31:0] values [$];
      bit errors [$];
      longint settle;
      int generation;
      realtime start_ns;
      generation = core_generation;
      start_ns = $realtime;
      foreach (addrs[i]) begin
        int slot;
        ahb_start(1'b0, addrs[i], 32'd0, 3'd2, slot);
        slots.push_back(slot);
      end
      settle = 0;
      foreach (addrs[i]) begin
        bit error;
        logic [31:0] value;
        ahb_wait(slots[i], 1'b0, addrs[i], 3'd2, error, value);
        values.push_back(value);
        errors.push_back(error || slot_hit[slots[i]]);
        if (slot_done_cycle[slots[i]] > settle)
          settle = slot_done_cycle[slots[i]];
      end
      settle = settle + LOG_MARGIN + 4;
      wait (core_cycle >= settle);
      if (generation != core_generation || core_reset_between(start_ns, $realtime))
        return;
      foreach (addrs[i]) begin
        if (!errors[i])
          check_known_read(addrs[i], values[i], slot_accept_cycle[slots[i]], slot_done_cycle[slots[i]], what);
      end
    endtask

  endclass

  task automatic dpll_checkpoint(logic [36:0] old_value, logic [36:0] new_value, longint earliest, string what);
    bench_steps::dpll_checkpoint(old_value, new_value, earliest, what);
  endtask

  task automatic ahb_wait(int slot, bit write, logic [12:0] addr, logic [2:0] size, output bit error, output logic [31:0] rdata);
    bench_steps::ahb_wait(slot, write, addr, size, error, rdata);
  endtask

  task automatic ahb_access(bit write, logic [12:0] addr, logic [31:0] wdata, logic [2:0] size,
                            output bit error, output logic [31:0] rdata, output int slot);
    bench_steps::ahb_access(write, addr, wdata, size, error, rdata, slot);
  endtask

  task automatic ahb_read(logic [12:0] addr, output logic [31:0] rdata, output bit error);
    bench_steps::ahb_read(addr, rdata, error);
  endtask

  task automatic ahb_write(logic [12:0] addr, logic [31:0] wdata, output bit error);
    bench_steps::ahb_write(addr, wdata, error);
  endtask

  task automatic read_ok(logic [12:0] addr, output logic [31:0] rdata, output longint first, output longint last);
    bench_steps::read_ok(addr, rdata, first, last);
  endtask

  task automatic write_ok(logic [12:0] addr, logic [31:0] wdata);
    bench_steps::write_ok(addr, wdata);
  endtask

  task automatic expect_read(logic [12:0] addr, logic [31:0] expected, string what);
    bench_steps::expect_read(addr, expected, what);
  endtask

  task automatic check_known_read(logic [12:0] addr, logic [31:0] value, longint first, longint last, string what);
    bench_steps::check_known_read(addr, value, first, last, what);
  endtask

  task automatic read_known(logic [12:0] addr, string what);
    bench_steps::read_known(addr, what);
  endtask

  task automatic read_known_list(logic [12:0] addrs [$], string what);
    bench_steps::read_known_list(addrs, what);
  endtask

  task automatic settle_round(int r, longint at_cycle);
    bench_steps::settle_round(r, at_cycle);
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
    for (int s = 0; s < 16; s++)
      log_written[s] = 0;
    for (int s = 0; s < 16; s++)
      for (int slot = 0; slot < 64; slot++)
        slot_known[s][slot] = 1'b0;
    for (int p = 0; p < 4; p++)
      sync_phase_count[p] = 0;
    load_case();
    note($sformatf("run %s, case %s, seed %0d, clk_core %0.3f ns", test_name, case_name, seed, core_period));
    case (test_name)
      "workload": watchdog_us = 2600.0;
      "case": watchdog_us = 3000.0;
      "holdover": watchdog_us = 4000.0;
      "sw_ring": watchdog_us = 7000.0;
      "sw_core_reset": watchdog_us = 3200.0;
      "drift", "age_clear": watchdog_us = 7000.0;
      "log_wrap": watchdog_us = 40000.0;
      "st15_challenger", "st15_alternate", "lost_challenger", "st15_all", "st15_lookup_write": watchdog_us = 3500.0;
      "st15_logged": watchdog_us = 3000.0;
      "st15_core_reset": watchdog_us = 3500.0;
      "core_reset", "rx_reset", "ahb": watchdog_us = 2600.0;
      "core_reset_ports": watchdog_us = 6000.0;
      default: watchdog_us = 2200.0;
    endcase
    case (test_name)
      "workload", "rx_reset": rephase = 0;
      "holdover", "hclk_reset", "case", "sw_ring": rephase = 1;
      "core_reset", "reset_sweep", "ahb", "sw_core_reset": rephase = 2;
      "reset_random": rephase = seed % 3;
      "drift", "log_wrap": rephase = 2;
      "age_clear": rephase = 1;
      default: rephase = -1;
    endcase
    case (test_name)
      "workload": test_workload();
      "holdover": test_holdover();
      "core_reset": test_core_reset(1'b0);
      "sw_ring": test_sw_ring();
      "sw_core_reset": test_core_reset(1'b1);
      "rx_reset": test_rx_reset();
      "hclk_reset": test_hclk_reset();
      "reset_sweep": test_reset_sweep();
      "reset_random": test_reset_random();
      "div_sync": test_div_sync();
      "div_sync_release": test_div_sync_release();
      "rx_reset_last_write": test_rx_reset_last_write();
      "core_reset_ports": test_core_reset_ports();
      "ahb": test_ahb();
      "case": test_case(2);
      "drift": test_drift();
      "age_clear": test_age_clear();
      "log_wrap": test_log_wrap();
      "st15_challenger": test_challenger(1'b0, 1'b0);
      "st15_alternate": test_challenger(1'b0, 1'b1);
      "lost_challenger": test_challenger(1'b1, 1'b0);
      "st15_all": test_st15_all();
      "st15_logged": test_st15_logged();
      "st15_lookup_write": test_st15_lookup_write();
      "st15_core_reset": test_st15_core_reset();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    process_events(core_cycle);
    switch_check_reads();
    dpll_checkpoint(dpll_checked_value, dpll_checked_value, core_cycle, "end of run");
    note($sformatf("switch record: %0d changes, %0d reads checked, %0d dropped at a reset, %0d left unchecked",
                   switch_changes.size(), switch_reads_checked, switch_reads_dropped, switch_pending.size()));
    note($sformatf("%0d rounds, %0d events, %0d div_sync pulses", rounds, events_total, sync_count));
    note($sformatf("local time: %0d windows found by WINDOW_TS, %0d steady, %0d with a stamp edge within 2 ps of clk_core, %0d of them one unit off",
                   windows_matched, windows_steady, windows_near, windows_off));
    if (accuracy_checked > 0)
      note($sformatf("accuracy: %0d arrivals in steady windows, worst %0.2f units from the true time against a bound of %0.2f",
                     accuracy_checked, accuracy_worst, accuracy_worst_bound));
    finish_run();
  end

endmodule
