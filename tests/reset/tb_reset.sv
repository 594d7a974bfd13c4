// Four-state reset check

`timescale 1ns/1ps

module tb_reset;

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
  logic [1:0]  ahb_htrans = 2'd0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd0;
  logic [31:0] ahb_hwdata = 32'd0;
  logic        ahb_hready = 1'b0;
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

  // Minimum reset lengths, in cycles of each reset's own clock
  localparam int CORE_RESET_CYCLES = 32;
  localparam int RX_RESET_CYCLES = 16;
  localparam int HCLK_RESET_CYCLES = 16;

  // Core cycles checked after the last release, and the cycle of the div_sync pulse
  localparam int RUN_CYCLES = 400;
  localparam int SYNC_CYCLE = 200;

  localparam real CORE_PERIOD = 12.5;
  localparam real RX_PERIOD = 32.552;
  localparam real HCLK_PERIOD = 20.0;

  // Run options
  string inputs = "zero";
  bit    x_inputs;

  initial begin
    void'($value$plusargs("inputs=%s", inputs));
    x_inputs = inputs == "x";
    if (inputs != "zero" && inputs != "x")
      $fatal(1, "reset check: +inputs=%s, expected zero or x", inputs);
  end

  // Clocks at unrelated offsets
  initial begin
    #1.3;
    forever begin
      clk_core = 1'b1;
      #(CORE_PERIOD / 2.0);
      clk_core = 1'b0;
      #(CORE_PERIOD / 2.0);
    end
  end

  initial begin
    #4.7;
    forever begin
      clk_rx = 1'b1;
      #(RX_PERIOD / 2.0);
      clk_rx = 1'b0;
      #(RX_PERIOD / 2.0);
    end
  end

  initial begin
    #7.9;
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD / 2.0);
    end
  end

  // Drive unknown inputs where the interface lets them be unknown
  initial begin
    #0.1;
    if (x_inputs) begin
      rx_i = 12'bx;
      rx_q = 12'bx;
      ahb_haddr = 13'bx;
      ahb_htrans = 2'bx;
      ahb_hwrite = 1'bx;
      ahb_hsize = 3'bx;
      ahb_hwdata = 32'bx;
      dpll_lock = 1'bx;
      dpll_phase_err = 24'bx;
      scan_in = 8'bx;
    end
    $display("reset check: inputs %s, resets at their minimum lengths", inputs);
  end

  // Release each reset after its minimum length, counting the edges that it spans
  // The resets are asserted at power-up, so the design assertions, which are disabled by reset,
  // never see the unknown start state.
  int  core_edges = 0;
  int  rx_edges = 0;
  int  hclk_edges = 0;
  bit  core_released = 1'b0;
  bit  rx_released = 1'b0;
  bit  hclk_released = 1'b0;

  always @(posedge clk_core) if (!rst_core_n) core_edges++;
  always @(posedge clk_rx) if (!rst_rx_n) rx_edges++;
  always @(posedge hclk) if (!rst_hclk_n) hclk_edges++;

  initial begin
    #(CORE_RESET_CYCLES * CORE_PERIOD);
    rst_core_n = 1'b1;
    core_released = 1'b1;
    $display("reset check: rst_core_n released at %0.1f ns after %0d clk_core edges", $realtime, core_edges);
  end

  initial begin
    #(RX_RESET_CYCLES * RX_PERIOD);
    rst_rx_n = 1'b1;
    rx_released = 1'b1;
    $display("reset check: rst_rx_n released at %0.1f ns after %0d clk_rx edges", $realtime, rx_edges);
  end

  initial begin
    #(HCLK_RESET_CYCLES * HCLK_PERIOD);
    rst_hclk_n = 1'b1;
    hclk_released = 1'b1;
    $display("reset check: rst_hclk_n released at %0.1f ns after %0d hclk edges", $realtime, hclk_edges);
  end

  // Outputs that must be known after reset
  localparam int OUTPUTS = 10;
  string output_name [OUTPUTS] = '{
    "ahb_hreadyout", "ahb_hresp", "ahb_hrdata", "evt_valid", "evt_offset",
    "evt_source", "dpll_holdover", "dpll_stratum", "dpll_steer", "scan_out"
  };
  bit     output_unknown [OUTPUTS];
  bit     seen_unknown [OUTPUTS];
  int     unknown_count = 0;
  bit     checking = 1'b0;

  always_comb begin
    output_unknown[0] = $isunknown(ahb_hreadyout);
    output_unknown[1] = $isunknown(ahb_hresp);
    output_unknown[2] = $isunknown(ahb_hrdata);
    output_unknown[3] = $isunknown(evt_valid);
    output_unknown[4] = $isunknown(evt_offset);
    output_unknown[5] = $isunknown(evt_source);
    output_unknown[6] = $isunknown(dpll_holdover);
    output_unknown[7] = $isunknown(dpll_stratum);
    output_unknown[8] = $isunknown(dpll_steer);
    output_unknown[9] = $isunknown(scan_out);
  end

  // Sample the outputs between the edges of the clocks that drive them
  task automatic sample_outputs(string clock_name);
    for (int i = 0; i < OUTPUTS; i++) begin
      if (output_unknown[i] && !seen_unknown[i]) begin
        seen_unknown[i] = 1'b1;
        unknown_count++;
        $display("reset check: FAIL %s is unknown at %0.1f ns (sampled on %s)", output_name[i], $realtime, clock_name);
      end
    end
  endtask

  always @(negedge clk_core) begin
    if (checking)
      sample_outputs("clk_core");
  end

  always @(negedge hclk) begin
    if (checking)
      sample_outputs("hclk");
  end

  // Run after the last release, with one div_sync pulse halfway
  initial begin
    wait (core_released && rx_released && hclk_released);
    @(posedge clk_core);
    checking = 1'b1;
    $display("reset check: all resets released, checking %0d outputs for %0d clk_core cycles", OUTPUTS, RUN_CYCLES);

    for (int cycle = 1; cycle <= RUN_CYCLES; cycle++) begin
      @(posedge clk_core);
      #1;
      if (cycle == SYNC_CYCLE) begin
        dpll_lock = 1'b0;
        dpll_phase_err = 24'd0;
        div_sync = 1'b1;
        $display("reset check: div_sync pulse at cycle %0d", cycle);
      end
      if (cycle == SYNC_CYCLE + 2)
        div_sync = 1'b0;
      if (cycle % 100 == 0)
        $display("reset check: cycle %0d, %0d of %0d outputs unknown so far", cycle, unknown_count, OUTPUTS);
    end

    // Verdict
    if (unknown_count == 0) begin
      $display("reset check: every output known for %0d cycles after reset", RUN_CYCLES);
      $display("RESET CHECK PASS");
    end else begin
      $display("RESET CHECK FAIL: %0d of %0d outputs unknown after reset", unknown_count, OUTPUTS);
      $error("reset check failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20us;
    $display("RESET CHECK FAIL: watchdog at %0.1f ns", $realtime);
    $error("reset check watchdog");
    $finish;
  end

endmodule
