// Holdover fit miter against release 3.0

`timescale 1ns/1ps

module fit_miter;

  localparam int SOURCES = 16;
  localparam int ENTRIES = 64;
  localparam int SHOWN_MISSES = 10;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;

  // Shared inputs
  logic [3:0]  cfg_hyst = 4'd1;
  logic [6:0]  cfg_min_count = 7'd0;
  logic        tr_valid = 1'b0;
  logic [3:0]  tr_source = '0;
  logic        tr_found = 1'b0;
  logic        tr_qualified = 1'b0;
  logic [31:0] tr_arrival = '0;
  logic [3:0]  tr_stratum = '0;
  logic [31:0] tr_period = '0;
  logic        tr_last = 1'b0;
  logic        dpll_lock = 1'b0;
  logic [23:0] dpll_phase_err = '0;

  // Log contents, one copy that answers both designs
  logic [31:0] log_word [SOURCES][ENTRIES];
  logic [6:0]  log_count [SOURCES];
  logic [5:0]  log_wptr [SOURCES];

  // Ports of each design
  typedef struct packed {
    logic        lr_req;
    logic [3:0]  lr_source;
    logic [5:0]  lr_slot;
    logic [3:0]  ls_source;
    logic [31:0] dpll_steer;
    logic [3:0]  dpll_stratum;
    logic        dpll_holdover;
    logic [3:0]  sel_source;
    logic        sel_valid;
    logic        holdover;
    logic [31:0] drift;
    logic [15:0] found_mask;
    logic [15:0] qualified_mask;
    logic [15:0] round_count;
    logic [31:0] dpll_status;
  } outputs_t;

  outputs_t    port_new;
  outputs_t    port_old;
  logic        lr_done_new;
  logic        lr_done_old;
  logic [31:0] lr_data_new;
  logic [31:0] lr_data_old;

  ribs_select u_new (
    .clk_div4       (clk),
    .rst_div4_n     (rst_n),
    .scan_en        (1'b0),
    .phased         (1'b1),
    .cfg_hyst       (cfg_hyst),
    .cfg_min_count  (cfg_min_count),
    .tr_valid       (tr_valid),
    .tr_source      (tr_source),
    .tr_found       (tr_found),
    .tr_qualified   (tr_qualified),
    .tr_arrival     (tr_arrival),
    .tr_stratum     (tr_stratum),
    .tr_period      (tr_period),
    .tr_last        (tr_last),
    .lr_req         (port_new.lr_req),
    .lr_source      (port_new.lr_source),
    .lr_slot        (port_new.lr_slot),
    .lr_done        (lr_done_new),
    .lr_data        (lr_data_new),
    .ls_source      (port_new.ls_source),
    .ls_count       (log_count[port_new.ls_source]),
    .ls_wptr        (log_wptr[port_new.ls_source]),
    .dpll_lock      (dpll_lock),
    .dpll_phase_err (dpll_phase_err),
    .dpll_steer     (port_new.dpll_steer),
    .dpll_stratum   (port_new.dpll_stratum),
    .dpll_holdover  (port_new.dpll_holdover),
    .sel_source     (port_new.sel_source),
    .sel_valid      (port_new.sel_valid),
    .holdover       (port_new.holdover),
    .drift          (port_new.drift),
    .found_mask     (port_new.found_mask),
    .qualified_mask (port_new.qualified_mask),
    .round_count    (port_new.round_count),
    .dpll_status    (port_new.dpll_status)
  );

  ribs_select_3_0 u_old (
    .clk_div4       (clk),
    .rst_div4_n     (rst_n),
    .scan_en        (1'b0),
    .phased         (1'b1),
    .cfg_hyst       (cfg_hyst),
    .cfg_min_count  (cfg_min_count),
    .tr_valid       (tr_valid),
    .tr_source      (tr_source),
    .tr_found       (tr_found),
    .tr_qualified   (tr_qualified),
    .tr_arrival     (tr_arrival),
    .tr_stratum     (tr_stratum),
    .tr_period      (tr_period),
    .tr_last        (tr_last),
    .lr_req         (port_old.lr_req),
    .lr_source      (port_old.lr_source),
    .lr_slot        (port_old.lr_slot),
    .lr_done        (lr_done_old),
    .lr_data        (lr_data_old),
    .ls_source      (port_old.ls_source),
    .ls_count       (log_count[port_old.ls_source]),
    .ls_wptr        (log_wptr[port_old.ls_source]),
    .dpll_lock      (dpll_lock),
    .dpll_phase_err (dpll_phase_err),
    .dpll_steer     (port_old.dpll_steer),
    .dpll_stratum   (port_old.dpll_stratum),
    .dpll_holdover  (port_old.dpll_holdover),
    .sel_source     (port_old.sel_source),
    .sel_valid      (port_old.sel_valid),
    .holdover       (port_old.holdover),
    .drift          (port_old.drift),
    .found_mask     (port_old.found_mask),
    .qualified_mask (port_old.qualified_mask),
    .round_count    (port_old.round_count),
    .dpll_status    (port_old.dpll_status)
  );

  // clk_div4 at 40 ns
  always #20 clk = ~clk;

  // Settings
  int seed = 1;
  int fits_wanted = 2000;
  int fixed_entries = 0;
  int fixed_delay = 0;
  bit show_latency = 0;

  // Results
  int misses = 0;
  int cycle = 0;
  int fits_compared = 0;
  int saturated = 0;
  int bounded = 0;
  int rounds = 0;
  int wraps = 0;
  int entries_least = ENTRIES;
  int entries_most = 0;
  int holdover_rounds = 0;
  longint unsigned slowest_old = 0;
  longint unsigned slowest_new = 0;

  task automatic miss(input string text);
    if (misses < SHOWN_MISSES)
      $display("MISS at cycle %0d: %s", cycle, text);
    misses++;
  endtask

  always @(posedge clk) cycle <= cycle + 1;

  // Answer each design's reads from the one log
  int overlaps_new;
  int overlaps_old;
  int long_new;
  int long_old;

  fit_log_port u_port_new (
    .clk         (clk),
    .rst_n       (rst_n),
    .fixed_delay (fixed_delay),
    .lr_req      (port_new.lr_req),
    .stored      (log_word[port_new.lr_source][port_new.lr_slot]),
    .lr_done     (lr_done_new),
    .lr_data     (lr_data_new),
    .overlaps    (overlaps_new),
    .long_reads  (long_new)
  );

  fit_log_port u_port_old (
    .clk         (clk),
    .rst_n       (rst_n),
    .fixed_delay (fixed_delay),
    .lr_req      (port_old.lr_req),
    .stored      (log_word[port_old.lr_source][port_old.lr_slot]),
    .lr_done     (lr_done_old),
    .lr_data     (lr_data_old),
    .overlaps    (overlaps_old),
    .long_reads  (long_old)
  );

  // Record every drift load and fit start of each design
  logic [31:0] loads_new [$];
  logic [31:0] loads_old [$];
  int          start_new = 0;
  int          start_old = 0;
  int          latency_new = 0;
  int          latency_old = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (u_new.fit_start)
        start_new = cycle;
      if (u_old.fit_start)
        start_old = cycle;
      if (u_new.drift_load) begin
        loads_new.push_back(u_new.drift_next);
        latency_new = cycle - start_new;
      end
      if (u_old.drift_load) begin
        loads_old.push_back(u_old.drift_next);
        latency_old = cycle - start_old;
      end
    end
  end

  // Compare the loads in order
  always @(negedge clk) begin
    while (loads_new.size() > 0 && loads_old.size() > 0) begin
      logic [31:0] drift_new;
      logic [31:0] drift_old;
      drift_new = loads_new.pop_front();
      drift_old = loads_old.pop_front();
      fits_compared++;
      if (drift_old == 32'h7fff_ffff || drift_old == 32'h8000_0000)
        saturated++;
      else if ($signed(drift_old) > -32'sd1048576 && $signed(drift_old) < 32'sd1048576)
        bounded++;
      if (drift_new !== drift_old)
        miss($sformatf("fit %0d loads drift %08h, release 3.0 %08h", fits_compared, drift_new, drift_old));
    end
  end

  // Draw a period, mostly in the fitted range, at times at its ends or below it
  function automatic logic [31:0] draw_period();
    case ($urandom_range(0, 9))
      0: return 32'd65536;
      1: return 32'hffff_ffff;
      2: return $urandom_range(1, 65535);
      3: return 32'd65536 + $urandom_range(0, 255);
      4: return $urandom_range(32'h0001_0000, 32'h0010_0000);
      default: return $urandom_range(32'h0001_0000, 32'hffff_ffff);
    endcase
  endfunction

  // Draw a gap for a period
  function automatic logic [31:0] draw_gap(input logic [31:0] period, input int style);
    longint unsigned whole;
    longint signed offset;
    longint unsigned gap;
    case (style)
      0: begin
        whole = $urandom_range(0, 3);
        offset = $signed(longint'($urandom_range(0, 2047))) - 1024;
      end
      1: begin
        whole = $urandom_range(0, 20);
        offset = $urandom_range(0, 1) ? longint'(period / 2) : -longint'(period / 2);
        offset = offset + $signed(longint'($urandom_range(0, 2))) - 1;
      end
      2: return $urandom;
      3: return 32'hffff_ffff - $urandom_range(0, 65535);
      default: begin
        whole = $urandom_range(0, 2);
        offset = $signed(longint'($urandom)) % longint'(period);
      end
    endcase
    gap = whole * period + offset;
    return gap[31:0];
  endfunction

  // Fill one source's log: count, write pointer and entries in age order
  task automatic fill_log(input int source, input logic [31:0] period);
    int count;
    int style;
    logic [5:0] first;
    logic [31:0] entry;
    logic [31:0] gap;
    case ($urandom_range(0, 15))
      0: count = $urandom_range(0, 1);
      1: count = ENTRIES;
      2: count = 2;
      default: count = $urandom_range(2, ENTRIES);
    endcase
    if (fixed_entries != 0)
      count = fixed_entries;
    style = $urandom_range(0, 5);
    log_count[source] = 7'(count);
    log_wptr[source] = 6'($urandom);
    for (int slot = 0; slot < ENTRIES; slot++)
      log_word[source][slot] = $urandom;
    first = log_wptr[source] - 6'(count);
    entry = $urandom;
    for (int index = 0; index < count; index++) begin
      if (index > 0) begin
        gap = draw_gap(period, style);
        if (entry + gap < entry)
          wraps++;
        entry = entry + gap;
      end
      log_word[source][first + 6'(index)] = entry;
    end
  endtask

  // Cycles of each design for one fit, from the edge that starts it to the edge that loads drift
  // Release 3.0 takes 38 cycles an entry and the new fit 41, each plus the bits of n, with reads
  // answered two cycles after their request.
  function automatic int bit_length(input longint unsigned value);
    int bits = 0;
    while (value != 0) begin
      bits++;
      value = value >> 1;
    end
    return bits;
  endfunction

  task automatic expected_latency(input int source, input logic [31:0] period, output int old_cycles,
                                  output int new_cycles);
    int count;
    logic [5:0] first;
    longint unsigned periods;
    longint unsigned sum_n;
    int bits;
    count = log_count[source];
    first = log_wptr[source] - 6'(count);
    periods = 0;
    sum_n = 0;
    bits = 0;
    for (int index = 1; index < count; index++) begin
      logic [31:0] gap;
      gap = log_word[source][first + 6'(index)] - log_word[source][first + 6'(index - 1)];
      periods += (longint'(gap) + longint'(period / 2)) / longint'(period);
      sum_n += periods;
      bits += bit_length(periods);
    end
    old_cycles = 38 * count + bits + bit_length(count) + bit_length(sum_n) + 132;
    new_cycles = old_cycles + 3 * count + 1;
  endtask

  // One round: every source once, in order, with the fitted source mostly qualified
  int favoured = 0;
  logic [31:0] round_periods [SOURCES];

  task automatic run_round();
    for (int source = 0; source < SOURCES; source++) begin
      round_periods[source] = draw_period();
      fill_log(source, round_periods[source]);
    end
    if ($urandom_range(0, 31) == 0)
      favoured = $urandom_range(0, SOURCES - 1);
    for (int source = 0; source < SOURCES; source++) begin
      repeat ($urandom_range(0, 2)) @(posedge clk);
      tr_valid <= 1'b1;
      tr_source <= 4'(source);
      tr_found <= $urandom_range(0, 3) != 0;
      if (source == favoured) begin
        tr_qualified <= $urandom_range(0, 9) != 0;
        tr_stratum <= 4'($urandom_range(0, 2));
      end else begin
        tr_qualified <= $urandom_range(0, 5) == 0;
        tr_stratum <= 4'($urandom_range(1, 14));
      end
      tr_arrival <= $urandom;
      tr_period <= round_periods[source];
      tr_last <= source == SOURCES - 1;
      @(posedge clk);
      tr_valid <= 1'b0;
      tr_last <= 1'b0;
    end
    rounds++;
  endtask

  // Wait until both fits are idle, then check that every output agrees
  logic both_idle;
  assign both_idle = u_new.fit_state == 0 && u_old.fit_state == 0;

  task automatic settle();
    int waited = 0;
    repeat (4) @(posedge clk);
    while (!both_idle) begin
      @(posedge clk);
      waited++;
      if (waited > 100000) begin
        miss($sformatf("a fit never ended (state %0d here, %0d in release 3.0)", u_new.fit_state, u_old.fit_state));
        return;
      end
    end
    repeat (3) @(posedge clk);
    @(negedge clk);
    if (loads_new.size() != 0 || loads_old.size() != 0)
      miss($sformatf("round %0d: %0d drift loads here, %0d in release 3.0", rounds,
                     fits_compared + loads_new.size(), fits_compared + loads_old.size()));
    if (port_new !== port_old)
      miss($sformatf("round %0d: outputs differ (steer %08h/%08h, drift %08h/%08h, holdover %0b/%0b)", rounds,
                     port_new.dpll_steer, port_old.dpll_steer, port_new.drift, port_old.drift,
                     port_new.dpll_holdover, port_old.dpll_holdover));
    if (port_new.dpll_holdover)
      holdover_rounds++;
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("fits=%d", fits_wanted));
    void'($value$plusargs("entries=%d", fixed_entries));
    void'($value$plusargs("delay=%d", fixed_delay));
    show_latency = $test$plusargs("latency");
    void'($urandom(seed));
    for (int source = 0; source < SOURCES; source++) begin
      log_count[source] = '0;
      log_wptr[source] = '0;
    end
    $display("fit miter: seed %0d, %0d fits wanted%s", seed, fits_wanted,
             fixed_entries != 0 ? $sformatf(", %0d entries each", fixed_entries) : "");

    // Reset
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    while (fits_compared < fits_wanted && rounds < 20 * fits_wanted && misses == 0) begin
      int loads_before;
      int old_cycles;
      int new_cycles;
      loads_before = fits_compared;
      if ($urandom_range(0, 15) == 0) begin
        cfg_hyst <= 4'($urandom_range(0, 3));
        cfg_min_count <= $urandom_range(0, 3) == 0 ? 7'($urandom_range(0, 70)) : 7'd0;
      end
      dpll_lock <= $urandom_range(0, 1);
      dpll_phase_err <= 24'($urandom);
      run_round();
      settle();
      if (u_new.fit_start === 1'bx)
        miss("fit start unknown");

      // Count the fit, and check its length where the reads took two cycles
      if (fits_compared > loads_before) begin
        int source;
        source = u_new.fit_source;
        if (log_count[source] < entries_least)
          entries_least = log_count[source];
        if (log_count[source] > entries_most)
          entries_most = log_count[source];
        if (latency_old > slowest_old)
          slowest_old = latency_old;
        if (latency_new > slowest_new)
          slowest_new = latency_new;
        if (fixed_delay == 2) begin
          expected_latency(source, u_new.fit_period, old_cycles, new_cycles);
          if (show_latency)
            $display("latency: K %0d, release 3.0 %0d cycles (formula %0d), new %0d cycles (formula %0d), %0d more",
                     log_count[source], latency_old, old_cycles, latency_new, new_cycles, latency_new - latency_old);
          if (latency_old != old_cycles || latency_new != new_cycles)
            miss($sformatf("K %0d: latency %0d and %0d, formula %0d and %0d", log_count[source],
                           latency_old, latency_new, old_cycles, new_cycles));
        end
      end
      if (rounds % 500 == 0)
        $display("fit miter: %0d rounds, %0d fits compared", rounds, fits_compared);
      repeat ($urandom_range(0, 40)) @(posedge clk);
    end

    $display("fit miter: %0d rounds, %0d fits compared, K from %0d to %0d, %0d rounds in holdover",
             rounds, fits_compared, entries_least, entries_most, holdover_rounds);
    $display("fit miter: %0d drifts saturated, %0d within 256 units a period", saturated, bounded);
    $display("fit miter: %0d wraps of T in the logs, %0d reads held longer, slowest fit %0d cycles (release 3.0 %0d)",
             wraps, long_new + long_old, slowest_new, slowest_old);
    if (overlaps_new + overlaps_old != 0)
      miss($sformatf("%0d reads asked for while one was in flight", overlaps_new + overlaps_old));
    if (fits_compared < fits_wanted)
      miss($sformatf("only %0d fits in %0d rounds", fits_compared, rounds));
    if (misses != 0) begin
      $display("fit miter: %0d differences", misses);
      $display("FIT MITER FAIL");
      $fatal(1, "fit miter differences");
    end
    $display("FIT MITER PASS");
    $finish;
  end

endmodule
