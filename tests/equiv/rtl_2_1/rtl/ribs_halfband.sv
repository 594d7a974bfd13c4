// Half-band decimator

module ribs_halfband (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic signed [11:0] in_i,
  input  logic signed [11:0] in_q,
  output logic               out_valid,
  output logic signed [11:0] out_i,
  output logic signed [11:0] out_q
);

  // Input phase, odd on the second sample of each pair
  logic odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd <= 1'b0;
    end else if (in_valid) begin
      odd <= ~odd;
    end
  end

  // Polyphase history, cleared so that samples before reset count as zero
  logic signed [11:0] even1_i;
  logic signed [11:0] even1_q;
  logic signed [11:0] even2_i;
  logic signed [11:0] even2_q;
  logic signed [11:0] odd1_i;
  logic signed [11:0] odd1_q;
  logic signed [11:0] odd2_i;
  logic signed [11:0] odd2_q;
  logic signed [11:0] odd3_i;
  logic signed [11:0] odd3_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even1_i <= '0;
      even1_q <= '0;
      even2_i <= '0;
      even2_q <= '0;
    end else if (in_valid && !odd) begin
      even1_i <= in_i;
      even1_q <= in_q;
      even2_i <= even1_i;
      even2_q <= even1_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd1_i <= '0;
      odd1_q <= '0;
      odd2_i <= '0;
      odd2_q <= '0;
      odd3_i <= '0;
      odd3_q <= '0;
    end else if (in_valid && odd) begin
      odd1_i <= in_i;
      odd1_q <= in_q;
      odd2_i <= odd1_i;
      odd2_q <= odd1_q;
      odd3_i <= odd2_i;
      odd3_q <= odd2_q;
    end
  end

  // Partial sums of the kept output
  logic signed [15:0] near_i;
  logic signed [15:0] near_q;
  logic signed [15:0] far_i;
  logic signed [15:0] far_q;
  logic signed [12:0] center_i;
  logic signed [12:0] center_q;
  logic               partial_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= in_valid & odd;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && odd) begin
      near_i <= 16'(odd1_i) * 16'sd9 - 16'(in_i);
      near_q <= 16'(odd1_q) * 16'sd9 - 16'(in_q);
      far_i <= 16'(odd2_i) * 16'sd9 - 16'(odd3_i);
      far_q <= 16'(odd2_q) * 16'sd9 - 16'(odd3_q);
      center_i <= 13'(even2_i) + 13'sd1;
      center_q <= 13'(even2_q) + 13'sd1;
    end
  end

  // Sum, divide by 32 and saturate
  // The center tap and the rounding constant are held as x + 1 and weighted by 16 here, which
  // keeps four constant bits out of the partial-sum registers.
  logic signed [17:0] sum_i;
  logic signed [17:0] sum_q;
  logic signed [12:0] scaled_i;
  logic signed [12:0] scaled_q;

  assign sum_i = 18'(near_i) + 18'(far_i) + {center_i[12], center_i, 4'd0};
  assign sum_q = 18'(near_q) + 18'(far_q) + {center_q[12], center_q, 4'd0};
  assign scaled_i = 13'(sum_i >>> 5);
  assign scaled_q = 13'(sum_q >>> 5);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (partial_valid) begin
      out_i <= saturate(scaled_i);
      out_q <= saturate(scaled_q);
    end
  end

  function automatic logic signed [11:0] saturate(input logic signed [12:0] value);
    if (value > 13'sd2047) begin
      return 12'sd2047;
    end
    if (value < -13'sd2048) begin
      return -12'sd2048;
    end
    return value[11:0];
  endfunction

endmodule
