// First-path search and interpolation

module ribs_peak #(
  parameter int LANES = 64
) (
  input  logic        clk_div2,
  input  logic        rst_div2_n,
  input  logic        scan_en,
  input  logic        unl_valid,
  input  logic [17:0] unl_i,
  input  logic [17:0] unl_q,
  input  logic [3:0]  unl_source,
  input  logic        unl_first,
  input  logic        unl_last,
  input  logic [17:0] par_threshold,
  input  logic [31:0] win_time,
  input  logic        win_rate,
  output logic        res_toggle,
  output logic [3:0]  res_source,
  output logic        res_found,
  output logic [15:0] res_pos,
  output logic [31:0] res_time,
  output logic        res_rate,
  output logic        res_last
);

  localparam logic [8:0] LAST_OFFSET = 9'(4 * LANES - 1);

  typedef enum logic [1:0] {
    PEAK_SEARCH,
    PEAK_SETUP,
    PEAK_DIVIDE,
    PEAK_PUBLISH
  } peak_state_t;

  // Capture the unloaded sums
  logic        in_valid;
  logic        in_first;
  logic        in_last;
  logic [17:0] in_i;
  logic [17:0] in_q;
  logic [3:0]  in_source;

  always_ff @(posedge clk_div2 or negedge rst_div2_n) begin
    if (!rst_div2_n) begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
      in_last <= 1'b0;
    end else begin
      in_valid <= unl_valid;
      in_first <= unl_valid && unl_first;
      in_last <= unl_valid && unl_last;
    end
  end

  always_ff @(posedge clk_div2) begin
    in_i <= unl_i;
    in_q <= unl_q;
    in_source <= unl_source;
  end

  // Latch the source's own threshold and window with its first offset
  logic [17:0] threshold;
  logic [31:0] window_time;
  logic        window_rate;
  logic [3:0]  source;
  logic        clk_first;

  clock_gate #(.DRIVE(4)) u_first_gate (
    .CLK  (clk_div2),
    .EN   (in_first),
    .TE   (scan_en),
    .GCLK (clk_first)
  );

  always_ff @(posedge clk_first) begin
    threshold <= par_threshold;
    window_time <= win_time;
    window_rate <= win_rate;
    source <= in_source;
  end

  // Magnitude
  logic [16:0] abs_i;
  logic [16:0] abs_q;
  logic [16:0] larger;
  logic [15:0] smaller_half;
  logic [17:0] magnitude;
  logic        mag_valid;
  logic        mag_first;
  logic        mag_last;
  logic [17:0] mag;

  assign abs_i = in_i[17] ? 17'(-in_i) : in_i[16:0];
  assign abs_q = in_q[17] ? 17'(-in_q) : in_q[16:0];
  assign larger = abs_i > abs_q ? abs_i : abs_q;
  assign smaller_half = 16'((abs_i > abs_q ? abs_q : abs_i) >> 1);
  assign magnitude = {1'b0, larger} + {2'b00, smaller_half};

  always_ff @(posedge clk_div2 or negedge rst_div2_n) begin
    if (!rst_div2_n) begin
      mag_valid <= 1'b0;
      mag_first <= 1'b0;
      mag_last <= 1'b0;
    end else begin
      mag_valid <= in_valid;
      mag_first <= in_first;
      mag_last <= in_last;
    end
  end

  always_ff @(posedge clk_div2) begin
    mag <= magnitude;
  end

  // First crossing, then the first magnitude that does not rise
  logic [8:0]  offset;
  logic [17:0] previous;
  logic [17:0] earlier;
  logic        crossed;
  logic        done;
  logic [8:0]  offset_now;
  logic        crossed_now;
  logic        done_now;
  logic        peak_here;
  logic        clk_search;

  assign offset_now = mag_first ? 9'd0 : offset;
  assign crossed_now = !mag_first && crossed;
  assign done_now = !mag_first && done;
  assign peak_here = crossed_now && !done_now && mag <= previous;

  clock_gate #(.DRIVE(4)) u_search_gate (
    .CLK  (clk_div2),
    .EN   (mag_valid),
    .TE   (scan_en),
    .GCLK (clk_search)
  );

  always_ff @(posedge clk_search or negedge rst_div2_n) begin
    if (!rst_div2_n) begin
      offset <= 9'd0;
      crossed <= 1'b0;
      done <= 1'b0;
    end else begin
      offset <= offset_now + 9'd1;
      crossed <= crossed_now || mag > threshold;
      done <= done_now || peak_here;
    end
  end

  always_ff @(posedge clk_search) begin
    previous <= mag;
    earlier <= previous;
  end

  // Keep the path and its two neighbours as the parabola's numerator and half denominator
  logic [8:0]         path_offset;
  logic               path_inside;
  logic signed [18:0] numerator;
  logic signed [19:0] curvature;
  logic               clk_path;

  clock_gate #(.DRIVE(4)) u_path_gate (
    .CLK  (clk_div2),
    .EN   (mag_valid && peak_here),
    .TE   (scan_en),
    .GCLK (clk_path)
  );

  always_ff @(posedge clk_path) begin
    path_offset <= offset_now - 9'd1;
    path_inside <= offset_now != 9'd1;
    numerator <= signed'({1'b0, mag}) - signed'({1'b0, earlier});
    curvature <= signed'({1'b0, previous, 1'b0}) - signed'({2'b00, earlier}) - signed'({2'b00, mag});
  end

  // Divide, one quotient bit a cycle
  // The fraction never exceeds 32, so six steps give the whole quotient. The remainder shifts
  // left against a fixed 32 times the denominator.
  peak_state_t peak_state;
  logic        path_found;
  logic [2:0]  steps;
  logic [17:0] numerator_size;
  logic [25:0] remainder;
  logic [25:0] trial;
  logic [5:0]  quotient;
  logic [6:0]  fraction;
  logic        dividing;
  logic        clk_divide;

  assign numerator_size = numerator[18] ? 18'(-numerator) : 18'(numerator);
  assign trial = remainder - {curvature[19:0], 6'd0};
  assign fraction = numerator[18] ? 7'(-{1'b0, quotient}) : {1'b0, quotient};
  assign dividing = peak_state == PEAK_SETUP || peak_state == PEAK_DIVIDE;

  clock_gate #(.DRIVE(2)) u_divide_gate (
    .CLK  (clk_div2),
    .EN   (dividing),
    .TE   (scan_en),
    .GCLK (clk_divide)
  );

  always_ff @(posedge clk_divide) begin
    if (peak_state == PEAK_SETUP) begin
      remainder <= {2'b00, numerator_size, 6'd0} + 26'(curvature);
      quotient <= 6'd0;
    end else begin
      remainder <= trial[25] ? {remainder[24:0], 1'b0} : {trial[24:0], 1'b0};
      quotient <= {quotient[4:0], !trial[25]};
    end
  end

  always_ff @(posedge clk_divide or negedge rst_div2_n) begin
    if (!rst_div2_n) begin
      steps <= 3'd0;
    end else begin
      steps <= peak_state == PEAK_SETUP ? 3'd6 : steps - 3'd1;
    end
  end

  always_ff @(posedge clk_div2 or negedge rst_div2_n) begin
    if (!rst_div2_n) begin
      peak_state <= PEAK_SEARCH;
      path_found <= 1'b0;
    end else begin
      case (peak_state)
        PEAK_SEARCH: begin
          if (mag_valid && mag_last) begin
            peak_state <= PEAK_SETUP;
          end
        end
        PEAK_SETUP: begin
          path_found <= done && path_inside && curvature > 20'sd0;
          peak_state <= done && path_inside && curvature > 20'sd0 ? PEAK_DIVIDE : PEAK_PUBLISH;
        end
        PEAK_DIVIDE: begin
          if (steps == 3'd1) begin
            peak_state <= PEAK_PUBLISH;
          end
        end
        default: begin
          peak_state <= PEAK_SEARCH;
        end
      endcase
    end
  end

  // Publish the source's result
  logic clk_publish;

  clock_gate #(.DRIVE(4)) u_publish_gate (
    .CLK  (clk_div2),
    .EN   (peak_state == PEAK_PUBLISH),
    .TE   (scan_en),
    .GCLK (clk_publish)
  );

  always_ff @(posedge clk_publish or negedge rst_div2_n) begin
    if (!rst_div2_n) begin
      res_toggle <= 1'b0;
      res_source <= 4'd0;
      res_found <= 1'b0;
      res_last <= 1'b0;
    end else begin
      res_toggle <= ~res_toggle;
      res_source <= source;
      res_found <= path_found;
      res_last <= source == 4'd15;
    end
  end

  always_ff @(posedge clk_publish) begin
    res_pos <= path_found ? {1'b0, path_offset, 6'd0} + {{9{fraction[6]}}, fraction} : 16'd0;
    res_time <= window_time;
    res_rate <= window_rate;
  end

  // Stream checks
  offsets_complete: assert property (@(posedge clk_div2) disable iff (!rst_div2_n)
    mag_valid && mag_last |-> offset_now == LAST_OFFSET);

  search_idle_between: assert property (@(posedge clk_div2) disable iff (!rst_div2_n)
    mag_valid |-> peak_state == PEAK_SEARCH);

  fraction_range: assert property (@(posedge clk_div2) disable iff (!rst_div2_n)
    peak_state == PEAK_PUBLISH && path_found |-> quotient <= 6'd32);

endmodule
