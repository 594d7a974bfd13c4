// Sample ingest

module ribs_ingest (
  input  logic        clk_rx,
  input  logic        rst_rx_n,
  input  logic        scan_en,
  input  logic        rst_core_rx_n,
  input  logic [11:0] rx_i,
  input  logic [11:0] rx_q,
  input  logic        rx_valid,
  input  logic [31:0] core_gray,
  input  logic        clk_div2,
  input  logic        rst_div2_n,
  input  logic        rst_rx_div2_n,
  output logic        smp_valid,
  input  logic        smp_pop,
  output logic [7:0]  smp_i,
  output logic [7:0]  smp_q,
  output logic [31:0] smp_stamp
);

  // Register the port
  logic        port_valid;
  logic [11:0] port_i;
  logic [11:0] port_q;

  always_ff @(posedge clk_rx or negedge rst_rx_n) begin
    if (!rst_rx_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= rx_valid;
    end
  end

  always_ff @(posedge clk_rx) begin
    port_i <= rx_i;
    port_q <= rx_q;
  end

  // Decimate by four
  logic               half_valid;
  logic signed [11:0] half_i;
  logic signed [11:0] half_q;
  logic               quarter_valid;
  logic signed [11:0] quarter_i;
  logic signed [11:0] quarter_q;

  ribs_halfband u_stage1 (
    .clk       (clk_rx),
    .rst_n     (rst_rx_n),
    .scan_en   (scan_en),
    .in_valid  (port_valid),
    .in_i      (port_i),
    .in_q      (port_q),
    .out_valid (half_valid),
    .out_i     (half_i),
    .out_q     (half_q)
  );

  ribs_halfband u_stage2 (
    .clk       (clk_rx),
    .rst_n     (rst_rx_n),
    .scan_en   (scan_en),
    .in_valid  (half_valid),
    .in_i      (half_i),
    .in_q      (half_q),
    .out_valid (quarter_valid),
    .out_i     (quarter_i),
    .out_q     (quarter_q)
  );

  // Round to 8 bits with symmetric saturation
  logic signed [8:0] rounded_i;
  logic signed [8:0] rounded_q;
  logic              scaled_valid;
  logic        [7:0] scaled_i;
  logic        [7:0] scaled_q;
  logic              clk_scaled;

  assign rounded_i = 9'((13'(quarter_i) + 13'sd8) >>> 4);
  assign rounded_q = 9'((13'(quarter_q) + 13'sd8) >>> 4);

  always_ff @(posedge clk_rx or negedge rst_rx_n) begin
    if (!rst_rx_n) begin
      scaled_valid <= 1'b0;
    end else begin
      scaled_valid <= quarter_valid;
    end
  end

  clock_gate #(.DRIVE(1)) u_scaled_gate (
    .CLK  (clk_rx),
    .EN   (quarter_valid),
    .TE   (scan_en),
    .GCLK (clk_scaled)
  );

  always_ff @(posedge clk_scaled) begin
    scaled_i <= clip(rounded_i);
    scaled_q <= clip(rounded_q);
  end

  function automatic logic [7:0] clip(input logic signed [8:0] value);
    if (value > 9'sd127) begin
      return 8'sd127;
    end
    if (value < -9'sd127) begin
      return -8'sd127;
    end
    return value[7:0];
  endfunction

  // Local time into clk_rx
  logic [31:0] time_gray;
  logic [31:0] stamp;

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_time_sync
    sync_2ff u_time_sync (
      .clk   (clk_rx),
      .rst_n (rst_rx_n),
      .d     (core_gray[bit_index]),
      .q     (time_gray[bit_index])
    );
  end

  // Convert the second stages to binary
  // The FIFO takes the stamp straight from the second stages on its write edge, six clk_rx edges
  // after the port register took the newest input of the sample.
  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_time_binary
    assign stamp[bit_index] = ^(time_gray >> bit_index);
  end

  // Accept samples from the fourth clk_rx edge after both resets end
  // Until then the synchronizers may still hold a code of the cleared count, so every stamp
  // in the FIFO comes from one run of core_time.
  logic       write_reset_n;
  logic       read_reset_n;
  logic [2:0] settled;
  logic       write_valid;

  assign write_reset_n = rst_rx_n & rst_core_rx_n;
  assign read_reset_n = rst_div2_n & rst_rx_div2_n;

  always_ff @(posedge clk_rx or negedge write_reset_n) begin
    if (!write_reset_n) begin
      settled <= 3'b000;
    end else begin
      settled <= {settled[1:0], 1'b1};
    end
  end

  assign write_valid = scaled_valid & settled[2];

  // Cross to clk_div2
  // The write side also waits for the core reset, so that no sample taken while the window
  // writer is in reset reaches it.
  ribs_sample_fifo u_fifo (
    .clk_write   (clk_rx),
    .rst_write_n (write_reset_n),
    .scan_en     (scan_en),
    .write_valid (write_valid),
    .write_data  ({stamp, scaled_i, scaled_q}),
    .clk_read    (clk_div2),
    .rst_read_n  (read_reset_n),
    .read_valid  (smp_valid),
    .read_pop    (smp_pop),
    .read_data   ({smp_stamp, smp_i, smp_q})
  );

  // Output range
  never_minus_128: assert property (@(posedge clk_rx) disable iff (!rst_rx_n)
    scaled_valid |-> (scaled_i != 8'h80) && (scaled_q != 8'h80));

endmodule
