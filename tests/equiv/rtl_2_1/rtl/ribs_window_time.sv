// Window local time

module ribs_window_time (
  input  logic        clk_div2,
  input  logic        rst_n,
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

  always_ff @(posedge clk_div2 or negedge rst_n) begin
    if (!rst_n) begin
      summing <= 1'b0;
      summed <= 1'b0;
      sample_count <= 8'd0;
    end else begin
      summed <= 1'b0;
      if (sample_valid && sample_first) begin
        summing <= 1'b1;
        sample_count <= 8'd1;
      end else if (sample_valid && summing) begin
        sample_count <= sample_count + 8'd1;
        if (sample_count == 8'd255) begin
          summing <= 1'b0;
          summed <= 1'b1;
        end
      end
    end
  end

  // Sum each stamp's distance from stamp 0
  // The distance is taken modulo 2^32, so a wrap of core_time inside the window does no harm,
  // and only its low 20 bits reach the sum, which is exact while the sum fits 20 bits.
  logic [31:0] first_stamp;
  logic [31:0] distance;
  logic [19:0] distance_sum;

  assign distance = sample_stamp - first_stamp;

  always_ff @(posedge clk_div2) begin
    if (sample_valid && sample_first) begin
      first_stamp <= sample_stamp;
      distance_sum <= 20'd0;
    end else if (sample_valid && summing) begin
      distance_sum <= distance_sum + distance[19:0];
    end
  end

  // Extrapolate from the centre of the average to sample 0, in 1/16 cycle
  logic signed [20:0] centred_sum;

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

  always_ff @(posedge clk_div2) begin
    if (summed) begin
      window_time <= {first_stamp[27:0], 4'd0} + {{15{centred_sum[20]}}, centred_sum[20:4]};
    end
  end

  // Stamp spread behind the 20-bit sum
  distance_in_range: assert property (@(posedge clk_div2) disable iff (!rst_n)
    sample_valid && summing && !sample_first |-> distance < 32'd4096);

endmodule
