// Window local time

module ribs_window_time (
  input  logic        clk_div2,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        sample_valid,
  input  logic        sample_first,
  input  logic [31:0] sample_stamp,
  output logic        time_valid,
  output logic [31:0] window_time
);

  // R times the sum of 0 to 255, with R = 125/12 core cycles a sample
  localparam logic [20:0] NOMINAL_SUM = 21'd340000;

  // Count the window's first 256 samples
  logic       summing;
  logic       summed;
  logic [7:0] sample_count;
  logic       sum_load;
  logic       clk_sum;

  assign sum_load = sample_valid && (sample_first || summing);

  always_ff @(posedge clk_div2 or negedge rst_n) begin
    if (!rst_n) begin
      summing <= 1'b0;
      summed <= 1'b0;
    end else begin
      summed <= 1'b0;
      if (sample_valid && sample_first) begin
        summing <= 1'b1;
      end else if (sample_valid && summing && sample_count == 8'd255) begin
        summing <= 1'b0;
        summed <= 1'b1;
      end
    end
  end

  // The count and the sum load together
  clock_gate #(.DRIVE(2)) u_sum_gate (
    .CLK  (clk_div2),
    .EN   (sum_load),
    .TE   (scan_en),
    .GCLK (clk_sum)
  );

  always_ff @(posedge clk_sum or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= 8'd0;
    end else begin
      sample_count <= sample_first ? 8'd1 : sample_count + 8'd1;
    end
  end

  // Sum each stamp's distance from stamp 0
  // The distance is taken modulo 2^32, so a wrap of core_time inside the window does no harm,
  // and only its low 20 bits reach the sum, which is exact while the sum fits 20 bits.
  logic [31:0] first_stamp;
  logic [31:0] distance;
  logic [19:0] distance_sum;
  logic        clk_first_stamp;

  assign distance = sample_stamp - first_stamp;

  clock_gate #(.DRIVE(2)) u_first_stamp_gate (
    .CLK  (clk_div2),
    .EN   (sample_valid && sample_first),
    .TE   (scan_en),
    .GCLK (clk_first_stamp)
  );

  always_ff @(posedge clk_first_stamp) begin
    first_stamp <= sample_stamp;
  end

  always_ff @(posedge clk_sum) begin
    distance_sum <= sample_first ? 20'd0 : distance_sum + distance[19:0];
  end

  // Extrapolate from the centre of the average to sample 0, in 1/16 cycle
  logic signed [20:0] centred_sum;
  logic               clk_window_time;

  assign centred_sum = signed'({1'b0, distance_sum}) - signed'(NOMINAL_SUM);

  always_ff @(posedge clk_div2 or negedge rst_n) begin
    if (!rst_n) begin
      time_valid <= 1'b0;
    end else if (sample_valid && sample_first) begin
      time_valid <= 1'b0;
    end else if (summed) begin
      time_valid <= 1'b1;
    end
  end

  clock_gate #(.DRIVE(2)) u_window_time_gate (
    .CLK  (clk_div2),
    .EN   (summed),
    .TE   (scan_en),
    .GCLK (clk_window_time)
  );

  always_ff @(posedge clk_window_time) begin
    window_time <= {first_stamp[27:0], 4'd0} + {{15{centred_sum[20]}}, centred_sum[20:4]};
  end

  // Stamp spread behind the 20-bit sum
  distance_in_range: assert property (@(posedge clk_div2) disable iff (!rst_n)
    sample_valid && summing && !sample_first |-> distance < 32'd4096);

endmodule
