// Clock and reset generation

module ribs_clkgen (
  input  logic        clk_core,
  input  logic        clk_rx,
  input  logic        hclk,
  input  logic        rst_core_n,
  input  logic        rst_rx_n,
  input  logic        rst_hclk_n,
  input  logic        div_sync,
  input  logic        scan_mode,
  output logic        clk_div2,
  output logic        clk_div4,
  output logic        clk_rx_tree,
  output logic        hclk_tree,
  output logic        rst_core_sync_n,
  output logic        rst_div2_n,
  output logic        rst_div4_n,
  output logic        rst_rx_sync_n,
  output logic        rst_hclk_sync_n,
  output logic        rst_rx_div2_n,
  output logic        rst_core_rx_n,
  output logic        rst_core_port_n,
  output logic        rst_div2_port_n,
  output logic        rst_div4_port_n,
  output logic        div2_next,
  output logic        div4_next,
  output logic        div2_first,
  output logic        div4_first,
  output logic        phased,
  output logic [31:0] core_gray,
  output logic [31:0] core_time
);

  // Scan bypass of the asynchronous clocks
  clock_mux u_rx_mux (
    .A0 (clk_rx),
    .A1 (clk_core),
    .S  (scan_mode),
    .X  (clk_rx_tree)
  );

  clock_mux u_hclk_mux (
    .A0 (hclk),
    .A1 (clk_core),
    .S  (scan_mode),
    .X  (hclk_tree)
  );

  // Hold the reset inputs off in shift
  logic core_reset_n;
  logic rx_reset_n;
  logic hclk_reset_n;

  assign core_reset_n = rst_core_n | scan_mode;
  assign rx_reset_n = rst_rx_n | scan_mode;
  assign hclk_reset_n = rst_hclk_n | scan_mode;

  // Reset synchronizers
  logic core_release;
  logic div2_release;
  logic div4_release;
  logic rx_release;
  logic hclk_release;
  logic rx_div2_release;
  logic core_rx_release;

  sync_2ff u_rst_core_sync (
    .clk   (clk_core),
    .rst_n (core_reset_n),
    .d     (1'b1),
    .q     (core_release)
  );

  sync_2ff u_rst_div2_sync (
    .clk   (clk_div2),
    .rst_n (core_reset_n),
    .d     (1'b1),
    .q     (div2_release)
  );

  sync_2ff u_rst_div4_sync (
    .clk   (clk_div4),
    .rst_n (core_reset_n),
    .d     (1'b1),
    .q     (div4_release)
  );

  sync_2ff u_rst_rx_sync (
    .clk   (clk_rx_tree),
    .rst_n (rx_reset_n),
    .d     (1'b1),
    .q     (rx_release)
  );

  sync_2ff u_rst_hclk_sync (
    .clk   (hclk_tree),
    .rst_n (hclk_reset_n),
    .d     (1'b1),
    .q     (hclk_release)
  );

  // Take rst_rx_n into clk_div2 on its edges, in both directions
  // The window fill and the FIFO's read side feed the full flag, the buffer macros and the window
  // time, which this reset leaves alone, so it must not clear them between clk_div2 edges. clk_div2
  // runs while rst_rx_n is low, and the core reset clears the pair with the rest of the domain.
  sync_2ff u_rst_rx_div2_sync (
    .clk   (clk_div2),
    .rst_n (core_reset_n),
    .d     (rx_reset_n),
    .q     (rx_div2_release)
  );

  sync_2ff u_rst_core_rx_sync (
    .clk   (clk_rx_tree),
    .rst_n (core_reset_n),
    .d     (1'b1),
    .q     (core_rx_release)
  );

  // Take rst_core_n on clk_core edges for the memory ports and the divider
  // The source table and the replica keep their words through this reset, so the registers that
  // drive their ports must not be cleared near an edge of their clock, and the divider must not be
  // cleared between clk_core edges, where it could cut a divided pulse. The divider stops on the
  // edge after the reset is taken, and the port logic is cleared one edge later, from a register,
  // while both divided clocks are stopped. The port logic leaves reset with its domain, and the
  // divider starts on the edge after that.
  logic core_taken_n;
  logic core_stopped_n;
  logic core_ports_n;
  logic ports_hold_n;
  logic divider_run;
  logic div2_port_release;
  logic div4_port_release;

  sync_2ff u_rst_core_take (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (core_reset_n),
    .q     (core_taken_n)
  );

  always_ff @(posedge clk_core) begin
    core_stopped_n <= core_taken_n;
    core_ports_n <= core_taken_n | core_stopped_n;
  end

  assign ports_hold_n = core_ports_n | scan_mode;
  assign divider_run = core_taken_n & core_ports_n | scan_mode;

  sync_2ff u_rst_div2_port_sync (
    .clk   (clk_div2),
    .rst_n (ports_hold_n),
    .d     (1'b1),
    .q     (div2_port_release)
  );

  sync_2ff u_rst_div4_port_sync (
    .clk   (clk_div4),
    .rst_n (ports_hold_n),
    .d     (1'b1),
    .q     (div4_port_release)
  );

  assign rst_core_sync_n = core_release | scan_mode;
  assign rst_div2_n = div2_release | scan_mode;
  assign rst_div4_n = div4_release | scan_mode;
  assign rst_rx_sync_n = rx_release | scan_mode;
  assign rst_hclk_sync_n = hclk_release | scan_mode;
  assign rst_rx_div2_n = rx_div2_release | scan_mode;
  assign rst_core_rx_n = core_rx_release | scan_mode;
  assign rst_core_port_n = ports_hold_n;
  assign rst_div2_port_n = div2_port_release | scan_mode;
  assign rst_div4_port_n = div4_port_release | scan_mode;

  // Divider sync edge
  // Both stages reset high, so a div_sync that is already high when the reset ends is not taken
  // as a rising edge. The DPLL outside this reset phased on that edge long before. The stages
  // feed the phase counter, so they are cleared with it, on clk_core edges.
  logic div_sync_q;
  logic div_sync_qq;
  logic sync_pulse;
  logic rephase;

  always_ff @(posedge clk_core) begin
    if (!divider_run) begin
      div_sync_q <= 1'b1;
      div_sync_qq <= 1'b1;
      rephase <= 1'b0;
    end else begin
      div_sync_q <= div_sync;
      div_sync_qq <= div_sync_q;
      rephase <= sync_pulse;
    end
  end

  assign sync_pulse = div_sync_q & ~div_sync_qq;

  // Phase counter and gate enables
  // A re-phase loads the counter with 1, so both clocks rise together four edges later. The
  // clk_div4 enable is dropped when that load would follow it at once, and the clk_div2 enable
  // never stays high for two cycles, so a re-phase only ever lengthens a period. The counter is
  // cleared on clk_core edges alone (see the memory ports' reset above).
  logic [1:0] phase;
  logic [1:0] phase_next;

  assign phase_next = rephase ? 2'd1 : phase + 2'd1;

  always_ff @(posedge clk_core) begin
    if (!divider_run) begin
      phase <= 2'd0;
      div2_next <= 1'b0;
      div4_next <= 1'b0;
      div2_first <= 1'b0;
      div4_first <= 1'b0;
      phased <= 1'b0;
    end else begin
      phase <= phase_next;
      div2_next <= phase_next[0] & ~div2_next;
      div4_next <= (phase_next == 2'd3) & ~sync_pulse;
      div2_first <= div2_next;
      div4_first <= div4_next;
      phased <= phased | rephase;
    end
  end

  // Divider gates on the clk_core trunk
  clock_gate u_div2_gate (
    .CLK  (clk_core),
    .EN   (div2_next),
    .TE   (scan_mode),
    .GCLK (clk_div2)
  );

  clock_gate u_div4_gate (
    .CLK  (clk_core),
    .EN   (div4_next),
    .TE   (scan_mode),
    .GCLK (clk_div4)
  );

  // Local time and its Gray code for clk_rx
  // The count starts with the clk_core reset's release, so it is 0 up to the second edge after
  // rst_core_n rises. The Gray register follows one cycle behind.
  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      core_time <= 32'd0;
      core_gray <= 32'd0;
    end else begin
      core_time <= core_time + 32'd1;
      core_gray <= core_time ^ (core_time >> 1);
    end
  end

  // Clear the memory ports in the high phase of a clk_core cycle that no divided edge began
  always @(negedge rst_core_port_n) begin
    port_clear_off_divided_edge: assert (clk_core && !clk_div2 && !clk_div4);
  end

  always @(negedge rst_div2_port_n) begin
    port_clear_off_divided_edge_div2: assert (clk_core && !clk_div2 && !clk_div4);
  end

  always @(negedge rst_div4_port_n) begin
    port_clear_off_divided_edge_div4: assert (clk_core && !clk_div2 && !clk_div4);
  end

  // Divided edges
  div4_on_div2_edge: assert property (@(posedge clk_core) disable iff (!rst_core_sync_n)
    div4_next |-> div2_next);

  div2_never_consecutive: assert property (@(posedge clk_core) disable iff (!rst_core_sync_n)
    !(div2_next && div2_first));

  // One code bit changes a cycle, so a synchronized code is one of two adjacent counts
  gray_one_bit: assert property (@(posedge clk_core) disable iff (!rst_core_sync_n)
    $onehot0(core_gray ^ $past(core_gray)));

endmodule
