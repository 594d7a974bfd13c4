// Window local-time unit bench

`timescale 1ns/1ps

`ifndef WINDOW_TIME_CLOCK
  `define WINDOW_TIME_CLOCK clk_div2
`endif

module tb_window_time;

  localparam int AVERAGED = 256;
  localparam int MAX_WINDOWS = 256;
  localparam int RISE_EDGES = 4;
  localparam int WINDOW_SAMPLES = 832;
  localparam int SHOWN_MISSES = 10;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        rate = 1'b0;
  logic        sample_valid = 1'b0;
  logic        sample_first = 1'b0;
  logic [31:0] sample_stamp = '0;
  logic        time_valid;
  logic [31:0] window_time;

  ribs_window_time dut (
    .`WINDOW_TIME_CLOCK(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .rate(rate),
    .sample_valid(sample_valid),
    .sample_first(sample_first),
    .sample_stamp(sample_stamp),
    .time_valid(time_valid),
    .window_time(window_time)
  );

  // clk_div2 at 25 ns, high for 6.25 ns
  always begin
    #18.75 clk = 1'b1;
    #6.25 clk = 1'b0;
  end

  // Vectors from the reference model
  logic [31:0] info [0:1];
  logic [31:0] stamps [0:MAX_WINDOWS * AVERAGED - 1];
  logic [31:0] expected [0:MAX_WINDOWS - 1];
  int windows;

  // Results
  int misses = 0;
  string first_miss = "";
  int checked = 0;
  int rise_limit = RISE_EDGES;
  int rise_count [0:RISE_EDGES];

  task automatic miss(input string text);
    if (misses < SHOWN_MISSES)
      $display("MISS at %0.3f us: %s", $realtime / 1000.0, text);
    if (misses == 0)
      first_miss = text;
    misses++;
  endtask

  // Monitor: the window being filled, as written on each clk_div2 edge
  int filled = 0;
  int edges_after_last = -1;
  int window_serial = 0;
  int seen_serial = -1;
  logic [31:0] held_time;
  logic [31:0] pending_expect;
  logic [31:0] window_expect;
  bit pending_known = 1'b0;
  bit window_known = 1'b0;
  int window_label = -1;
  int pending_label = -1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filled <= 0;
      edges_after_last <= -1;
      window_serial <= window_serial + 1;
    end else if (sample_valid && sample_first) begin
      filled <= 1;
      edges_after_last <= -1;
      window_serial <= window_serial + 1;
      window_expect <= pending_expect;
      window_known <= pending_known;
      window_label <= pending_label;
    end else begin
      if (edges_after_last >= 0)
        edges_after_last <= edges_after_last + 1;
      if (sample_valid && filled > 0 && filled < AVERAGED) begin
        filled <= filled + 1;
        if (filled == AVERAGED - 1)
          edges_after_last <= 0;
      end
    end
  end

  // Check the outputs between edges
  always @(negedge clk) begin
    if (!rst_n) begin
      if (time_valid !== 1'b0)
        miss("time_valid is not low during reset");
    end else if (edges_after_last < 0) begin
      if (time_valid !== 1'b0)
        miss($sformatf("time_valid is high with %0d samples of window %0d written", filled, window_label));
    end else if (time_valid === 1'b1) begin
      if (seen_serial != window_serial) begin
        seen_serial = window_serial;
        held_time = window_time;
        rise_count[edges_after_last > RISE_EDGES ? RISE_EDGES : edges_after_last]++;
        if (window_known) begin
          checked++;
          if (window_time !== window_expect)
            miss($sformatf("window %0d: window_time %08x, model %08x", window_label, window_time, window_expect));
        end
      end else if (window_time !== held_time) begin
        miss($sformatf("window %0d: window_time changed from %08x to %08x while time_valid is high",
                       window_label, held_time, window_time));
      end
    end else begin
      if (seen_serial == window_serial)
        miss($sformatf("window %0d: time_valid fell before the next sample_first", window_label));
      else if (edges_after_last >= rise_limit)
        miss($sformatf("window %0d: time_valid still low %0d edges after sample 255", window_label, edges_after_last));
    end
  end

  // Stimulus, changed just after the falling edge
  int gap_mode = 0;

  task automatic idle(input int edges);
    repeat (edges) begin
      @(negedge clk);
      #1;
      sample_valid = 1'b0;
      sample_first = 1'($urandom_range(1));
      sample_stamp = $urandom;
    end
  endtask

  function automatic int gap();
    case (gap_mode)
      0: return $urandom_range(9);
      1: return 0;
      default: return ($urandom_range(15) == 0) ? $urandom_range(40, 20) : $urandom_range(2);
    endcase
  endfunction

  task automatic put(input logic [31:0] stamp, input bit first);
    idle(gap());
    @(negedge clk);
    #1;
    sample_valid = 1'b1;
    sample_first = first;
    sample_stamp = stamp;
  endtask

  // A window that restarts before sample 255, with stamps about one sample apart
  task automatic partial_window(input int count);
    logic [31:0] stamp = $urandom;
    pending_known = 1'b0;
    pending_label = -1;
    for (int i = 0; i < count; i++) begin
      put(stamp, i == 0);
      stamp = stamp + 32'($urandom_range(11, 10));
    end
  endtask

  // A vector window, then the rest of the window's samples with random stamps
  task automatic vector_window(input int w, input int reset_at);
    pending_expect = expected[w];
    pending_known = 1'b1;
    pending_label = w;
    for (int i = 0; i < AVERAGED; i++) begin
      put(stamps[w * AVERAGED + i], i == 0);
      if (i == reset_at) begin
        pulse_reset();
        pending_expect = expected[w];
        pending_known = 1'b1;
        pending_label = w;
        i = -1;
        reset_at = -1;
      end
    end
    idle(RISE_EDGES + 1);
    for (int i = AVERAGED; i < AVERAGED + int'($urandom_range(WINDOW_SAMPLES - AVERAGED)); i++)
      put($urandom, 1'b0);
    idle(2);
  endtask

  // Assert rst_n between edges, check that time_valid drops at once, release after two edges
  task automatic pulse_reset();
    @(negedge clk);
    #3;
    sample_valid = 1'b0;
    rst_n = 1'b0;
    #1;
    if (time_valid !== 1'b0)
      miss("time_valid did not fall with rst_n");
    repeat (2) @(posedge clk);
    @(negedge clk);
    #2;
    rst_n = 1'b1;
  endtask

  initial begin
    string folder;
    int seed;
    int rate_value;

    if (!$value$plusargs("vectors=%s", folder))
      folder = "tests/cases/window_time/";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("rise_edges=%d", rise_limit))
      rise_limit = RISE_EDGES;
    if (!$value$plusargs("rate=%d", rate_value))
      rate_value = 0;
    rate = 1'(rate_value);
    void'($urandom(seed));
    for (int k = 0; k <= RISE_EDGES; k++)
      rise_count[k] = 0;

    // Read the vectors, and fail if they are missing
    info[0] = 0;
    info[1] = 0;
    $readmemh({folder, "info.hex"}, info);
    windows = int'(info[0]);
    if (windows == 0 || windows > MAX_WINDOWS || info[1] != AVERAGED) begin
      $display("WINDOW TIME FAIL: no usable vectors in %s (windows %0d, samples %0d)", folder, info[0], info[1]);
      $fatal(1, "vectors missing");
    end
    $readmemh({folder, "stamps.hex"}, stamps, 0, windows * AVERAGED - 1);
    $readmemh({folder, "expect.hex"}, expected, 0, windows - 1);
    $display("window time: %0d windows from %s at RATE %0d, seed %0d, time_valid due %0d edges after sample 255",
             windows, folder, rate, seed, rise_limit);

    // Leave reset between edges
    repeat (3) @(negedge clk);
    #2;
    rst_n = 1'b1;

    // Run every window with each pattern of gaps between samples
    for (gap_mode = 0; gap_mode < 3; gap_mode++) begin
      string pattern;
      case (gap_mode)
        0: pattern = "0 to 9 idle edges between samples";
        1: pattern = "samples back to back";
        default: pattern = "bursts and long gaps";
      endcase
      $display("window time at %0.3f us: pass %0d of 3, %s", $realtime / 1000.0, gap_mode + 1, pattern);
      for (int w = 0; w < windows; w++) begin
        if (w % 5 == 2)
          partial_window($urandom_range(AVERAGED - 1, 1));
        if (w % 16 == 7)
          partial_window(AVERAGED - 1);
        vector_window(w, w == 10 ? 100 : -1);

        // Reset while time_valid is high
        if (w == 20) begin
          pulse_reset();
          idle(3);
        end
      end
    end

    $display("window time: %0d windows compared, time_valid rose after sample 255 by edges:", checked);
    for (int k = 0; k < RISE_EDGES; k++)
      $display("  %0d edges: %0d windows", k, rise_count[k]);
    $display("  %0d or more edges: %0d windows", RISE_EDGES, rise_count[RISE_EDGES]);
    if (checked != 3 * windows)
      miss($sformatf("only %0d of %0d windows reached time_valid", checked, 3 * windows));
    if (misses != 0) begin
      $display("WINDOW TIME FAIL: %0d misses, first: %s", misses, first_miss);
      $fatal(1, "window time misses");
    end
    $display("WINDOW TIME PASS");
    $finish;
  end

  // Watchdog on simulated time
  initial begin
    #50ms;
    $display("WINDOW TIME FAIL: watchdog at %0.3f us", $realtime / 1000.0);
    $fatal(1, "watchdog");
  end

endmodule
