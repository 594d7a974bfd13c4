// Window local time

module ribs_window_time (
  input  logic        clk_div2,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        rate,
  input  logic        sample_valid,
  input  logic        sample_first,
  input  logic [31:0] sample_stamp,
  output logic        time_valid,
  output logic [31:0] window_time
);

  // R times the sum of 0 to 255, with R = 125/12 or 625/48 core cycles a sample
  localparam logic [20:0] NOMINAL_SUM_80 = 21'd340000;
  localparam logic [20:0] NOMINAL_SUM_100 = 21'd425000;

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

  // Centre the sum a cycle before the time is formed
  // Only the add of stamp 0 follows this register, so the subtraction is out of the path into
  // window_time. The window is full hundreds of samples later, so the extra cycle costs nothing.
  // A window that starts in the cycle of the last sum cancels the time, as it would one cycle later.
  logic signed [20:0] centred_sum;
  logic               centred;
  logic               clk_centred;

  always_ff @(posedge clk_div2 or negedge rst_n) begin
    if (!rst_n) begin
      centred <= 1'b0;
    end else begin
      centred <= summed && !(sample_valid && sample_first);
    end
  end

  clock_gate #(.DRIVE(2)) u_centred_gate (
    .CLK  (clk_div2),
    .EN   (summed),
    .TE   (scan_en),
    .GCLK (clk_centred)
  );

  always_ff @(posedge clk_centred) begin
    centred_sum <= signed'({1'b0, distance_sum}) - signed'(rate ? NOMINAL_SUM_100 : NOMINAL_SUM_80);
  end

  // Extrapolate from the centre of the average to sample 0, in 1/16 cycle
  logic clk_window_time;

  always_ff @(posedge clk_div2 or negedge rst_n) begin
    if (!rst_n) begin
      time_valid <= 1'b0;
    end else if (sample_valid && sample_first) begin
      time_valid <= 1'b0;
    end else if (centred) begin
      time_valid <= 1'b1;
    end
  end

  clock_gate #(.DRIVE(2)) u_window_time_gate (
    .CLK  (clk_div2),
    .EN   (centred),
    .TE   (scan_en),
    .GCLK (clk_window_time)
  );

  always_ff @(posedge clk_window_time) begin
    window_time <= {first_stamp[27:0], 4'd0} + {{15{centred_sum[20]}}, centred_sum[20:4]};
  end

  // Keep the sum exact
  // Each distance and the running sum must stay below 2^20, which rx_valid high in two clk_rx
  // cycles of three still allows at 100 MHz.
  sum_in_range: assert property (@(posedge clk_div2) disable iff (!rst_n)
    sample_valid && summing && !sample_first
    |-> distance < 32'h0010_0000 && {1'b0, distance_sum} + {1'b0, distance[19:0]} < 21'h10_0000);

endmodule
