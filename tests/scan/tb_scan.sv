// Scan shift testbench

`timescale 1ns/1ps

module tb_scan;

  // Shift clock, 20 MHz
  localparam real PERIOD = 50.0;

  logic       clk_core = 1'b0;
  logic       scan_mode = 1'b1;
  logic       scan_en = 1'b1;
  logic [7:0] scan_in = 8'h00;
  wire  [7:0] scan_out;

  always #(PERIOD / 2) clk_core = ~clk_core;

  // The other clocks stay low, since shift runs every tree from clk_core. The resets are held
  // asserted, so a flop that scan_mode fails to release shows up as a stuck bit.
  iasi_ribs dut (
    .clk_core       (clk_core),
    .clk_rx         (1'b0),
    .hclk           (1'b0),
    .rst_core_n     (1'b0),
    .rst_rx_n       (1'b0),
    .rst_hclk_n     (1'b0),
    .rx_i           (12'h000),
    .rx_q           (12'h000),
    .rx_valid       (1'b0),
    .evt_offset     (),
    .evt_source     (),
    .evt_valid      (),
    .div_sync       (1'b0),
    .dpll_steer     (),
    .dpll_stratum   (),
    .dpll_holdover  (),
    .dpll_lock      (1'b0),
    .dpll_phase_err (24'h000000),
    .ahb_hsel       (1'b0),
    .ahb_haddr      (13'h0000),
    .ahb_htrans     (2'b00),
    .ahb_hwrite     (1'b0),
    .ahb_hsize      (3'b000),
    .ahb_hwdata     (32'h00000000),
    .ahb_hready     (1'b1),
    .ahb_hreadyout  (),
    .ahb_hrdata     (),
    .ahb_hresp      (),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Chain lengths and a probe on every flop, from the chain order
  `include "scan_chains.svh"

  // Bits shifted in, by chain and cycle
  bit history [CHAINS][$];
  int cycle = 0;
  int errors = 0;
  int checked_outputs = 0;
  int checked_states = 0;
  int watched_ones = 0;

  // Check every flop of every chain against the bits shifted in
  task automatic check_state();
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < LENGTHS[chain]; position++) begin
        bit expected;
        expected = history[chain][cycle - 1 - position];
        if (chain_state[chain][position] !== expected) begin
          errors++;
          if (errors <= 20) begin
            $display("scan shift: cycle %0d chain %0d position %0d holds %b, expected %b",
                     cycle, chain, position, chain_state[chain][position], expected);
          end
        end
        checked_states++;
      end
    end
  endtask

  // Check every scan output against the bit that entered its chain LENGTHS cycles before
  task automatic check_outputs();
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (cycle >= LENGTHS[chain]) begin
        bit expected;
        expected = history[chain][cycle - LENGTHS[chain]];
        if (scan_out[chain] !== expected) begin
          errors++;
          if (errors <= 20) begin
            $display("scan shift: cycle %0d scan_out[%0d] is %b, expected %b",
                     cycle, chain, scan_out[chain], expected);
          end
        end
        checked_outputs++;
      end
    end
  endtask

  initial begin
    int total;
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    total = 2 * MAX_LENGTH + 16;
    $display("scan shift: %0d chains of %0d to %0d flops, %0d cycles at %0.1f ns, seed %0d",
             CHAINS, LENGTHS.min()[0], MAX_LENGTH, total, PERIOD, seed);

    // Shift random bits into every chain, changing the inputs away from the rising edge
    while (cycle < total) begin
      @(negedge clk_core);
      if (cycle > 0) begin
        check_outputs();
      end
      if (WATCHED > 0 && &watched_state) begin
        watched_ones++;
      end
      if (cycle >= MAX_LENGTH && (cycle % 16 == 0 || cycle < MAX_LENGTH + 16)) begin
        check_state();
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit value;
        value = $urandom_range(1, 0);
        scan_in[chain] = value;
        history[chain].push_back(value);
      end
      cycle++;
      if (cycle % 256 == 0) begin
        $display("scan shift: cycle %0d of %0d, %0d errors", cycle, total, errors);
      end
    end
    @(negedge clk_core);
    check_outputs();
    check_state();

    // The watched flops must have held all ones together at least once
    if (WATCHED > 0) begin
      $display("scan shift: the %0d watched flops held all ones in %0d cycles", WATCHED, watched_ones);
      if (watched_ones == 0) begin
        errors++;
      end
    end
    $display("scan shift: %0d output bits and %0d flop states checked, %0d errors",
             checked_outputs, checked_states, errors);
    if (errors != 0) begin
      $error("scan shift: FAIL");
    end else begin
      $display("scan shift: PASS");
    end
    $finish;
  end

endmodule
