// Source selection and holdover

module ribs_select (
  input  logic        clk_div4,
  input  logic        rst_div4_n,
  input  logic        phased,

  input  logic [3:0]  cfg_hyst,
  input  logic [6:0]  cfg_min_count,

  input  logic        tr_valid,
  input  logic [3:0]  tr_source,
  input  logic        tr_found,
  input  logic        tr_qualified,
  input  logic [31:0] tr_arrival,
  input  logic [3:0]  tr_stratum,
  input  logic [31:0] tr_period,
  input  logic        tr_last,

  output logic        lr_req,
  output logic [3:0]  lr_source,
  output logic [5:0]  lr_slot,
  input  logic        lr_done,
  input  logic [31:0] lr_data,
  output logic [3:0]  ls_source,
  input  logic [6:0]  ls_count,
  input  logic [5:0]  ls_wptr,

  input  logic        dpll_lock,
  input  logic [23:0] dpll_phase_err,
  output logic [31:0] dpll_steer,
  output logic [3:0]  dpll_stratum,
  output logic        dpll_holdover,

  output logic [3:0]  sel_source,
  output logic        sel_valid,
  output logic        holdover,
  output logic [31:0] drift,
  output logic [15:0] found_mask,
  output logic [15:0] qualified_mask,
  output logic [15:0] round_count,
  output logic [31:0] dpll_status
);

  // Fit widths
  // With n below 2^32 and |r| at most P/2, every |n r| is below 1.5 * 2^31, so the sums of 64
  // entries fit these widths exactly: sum n below 2^38, sum r and sum n r within 2^38, sum n^2
  // below 2^70. The numerator K sum(n r) - sum(n) sum(r) stays within 3 * 2^43 and the
  // denominator below 2^76. A denominator of 2^53 or more exceeds 256 times any numerator, so
  // D is then 0 and the division only needs 53 bits.
  localparam int NUM_WIDTH = 48;
  localparam int DEN_WIDTH = 77;
  localparam int DEN_LOW = 39;
  localparam int DIV_WIDTH = 53;

  typedef enum logic [2:0] {
    FIT_IDLE,
    FIT_COUNT,
    FIT_READ,
    FIT_DIVIDE,
    FIT_MULTIPLY,
    FIT_SCALE,
    FIT_SUBTRACT,
    FIT_QUOTIENT
  } fit_state_t;

  // Round collection
  logic [15:0]          found_round;
  logic [15:0]          qualified_round;
  logic                 candidate_valid;
  logic [3:0]           candidate_source;
  logic [3:0]           candidate_stratum;
  logic [31:0]          candidate_arrival;
  logic [31:0]          candidate_period;
  logic                 selected_qualified;
  logic [3:0]           selected_stratum;
  logic [31:0]          selected_arrival;
  logic [31:0]          selected_period;
  logic                 round_end;
  logic                 better;

  // Selection
  logic [3:0]           streak_source;
  logic [3:0]           streak_count;
  logic [3:0]           quiet_rounds;
  logic [3:0]           hysteresis;
  logic                 challenger;
  logic [3:0]           streak_next;
  logic [3:0]           quiet_next;
  logic                 take_candidate;
  logic                 enter_holdover;
  logic                 steer_update;
  logic [31:0]          steer_arrival;
  logic [3:0]           steer_stratum;

  // Fit
  fit_state_t           fit_state;
  logic [3:0]           fit_source;
  logic [31:0]          fit_period;
  logic [6:0]           entry_total;
  logic [6:0]           entry_index;
  logic [5:0]           slot;
  logic [31:0]          oldest;
  logic [37:0]          sum_n;
  logic [39:0]          sum_r;
  logic [NUM_WIDTH-1:0] sum_nr;
  logic [DEN_WIDTH-1:0] sum_nn;
  logic [NUM_WIDTH-1:0] operand_a;
  logic [DEN_WIDTH-1:0] operand_b;
  logic [37:0]          multiplier_bits;
  logic                 fit_skip;
  logic                 last_entry;
  logic                 shift_done;
  logic                 product_done;
  logic                 subtract;
  logic                 second_half;
  logic                 den_carry;
  logic [DEN_WIDTH-1:0] den_operand;
  logic [DEN_LOW:0]     den_low_sum;
  logic [DEN_WIDTH-DEN_LOW-1:0] den_high_sum;
  logic [NUM_WIDTH-1:0] num_sum;

  // Per-entry terms
  logic [30:0]          half;
  logic [31:0]          distance;
  logic [32:0]          rounded;
  logic [31:0]          periods;
  logic [32:0]          residual;

  // Final terms
  logic                 negative;
  logic [44:0]          magnitude;
  logic                 den_zero;
  logic                 den_large;
  logic [31:0]          drift_next;

  // Divider
  logic                 divider_start;
  logic                 divider_wide;
  logic [5:0]           divider_steps;
  logic [DIV_WIDTH-1:0] divider_dividend;
  logic [DIV_WIDTH-1:0] divider_divisor;
  logic                 divider_done;
  logic [DIV_WIDTH-1:0] divider_quotient;
  logic [DIV_WIDTH-1:0] divider_remainder;

  // Collect the round
  // Results arrive in source order, so a strictly lower stratum keeps the lowest source among
  // equals.
  assign better = tr_qualified && (!candidate_valid || tr_stratum < candidate_stratum);

  always_ff @(posedge clk_div4 or negedge rst_div4_n) begin
    if (!rst_div4_n) begin
      found_round <= 16'h0;
      qualified_round <= 16'h0;
      candidate_valid <= 1'b0;
      candidate_source <= 4'd0;
      candidate_stratum <= 4'd0;
      selected_qualified <= 1'b0;
      selected_stratum <= 4'd0;
      round_end <= 1'b0;
    end else begin
      round_end <= tr_valid && tr_last;
      if (round_end) begin
        found_round <= 16'h0;
        qualified_round <= 16'h0;
        candidate_valid <= 1'b0;
        selected_qualified <= 1'b0;
      end
      if (tr_valid) begin
        found_round[tr_source] <= tr_found;
        qualified_round[tr_source] <= tr_qualified;
        if (better) begin
          candidate_valid <= 1'b1;
          candidate_source <= tr_source;
          candidate_stratum <= tr_stratum;
        end
        if (tr_source == sel_source) begin
          selected_qualified <= tr_qualified;
          selected_stratum <= tr_stratum;
        end
      end
    end
  end

  always_ff @(posedge clk_div4) begin
    if (tr_valid && better) begin
      candidate_arrival <= tr_arrival;
      candidate_period <= tr_period;
    end
    if (tr_valid && tr_source == sel_source) begin
      selected_arrival <= tr_arrival;
      selected_period <= tr_period;
    end
  end

  // Decide at the end of the round
  assign hysteresis = cfg_hyst == 4'd0 ? 4'd1 : cfg_hyst;
  assign challenger = candidate_valid && (!sel_valid || candidate_source != sel_source);
  assign quiet_next = quiet_rounds == 4'hf ? 4'hf : quiet_rounds + 4'd1;
  assign take_candidate = challenger && streak_next >= hysteresis;
  assign enter_holdover = !candidate_valid && quiet_next >= hysteresis;
  assign steer_update = take_candidate || (sel_valid && selected_qualified);

  always_comb begin
    if (streak_count != 4'd0 && streak_source == candidate_source) begin
      streak_next = streak_count == 4'hf ? 4'hf : streak_count + 4'd1;
    end else begin
      streak_next = 4'd1;
    end
  end

  always_ff @(posedge clk_div4 or negedge rst_div4_n) begin
    if (!rst_div4_n) begin
      sel_source <= 4'd0;
      sel_valid <= 1'b0;
      holdover <= 1'b1;
      streak_source <= 4'd0;
      streak_count <= 4'd0;
      quiet_rounds <= 4'd0;
      steer_arrival <= 32'd0;
      steer_stratum <= 4'd0;
      found_mask <= 16'h0;
      qualified_mask <= 16'h0;
      round_count <= 16'd0;
    end else if (round_end) begin
      found_mask <= found_round;
      qualified_mask <= qualified_round;
      round_count <= round_count + 16'd1;
      quiet_rounds <= candidate_valid ? 4'd0 : quiet_next;

      if (take_candidate) begin
        sel_source <= candidate_source;
        sel_valid <= 1'b1;
        holdover <= 1'b0;
        streak_count <= 4'd0;
      end else if (challenger) begin
        streak_source <= candidate_source;
        streak_count <= streak_next;
      end else begin
        streak_count <= 4'd0;
      end

      if (enter_holdover) begin
        sel_valid <= 1'b0;
        holdover <= 1'b1;
      end

      if (take_candidate) begin
        steer_arrival <= candidate_arrival;
        steer_stratum <= candidate_stratum;
      end else if (steer_update) begin
        steer_arrival <= selected_arrival;
        steer_stratum <= selected_stratum;
      end
    end
  end

  // DPLL port
  // The divided clocks are out of phase with the DPLL's until the first div_sync, so the
  // outputs keep their reset values and the inputs are ignored until then.
  always_ff @(posedge clk_div4 or negedge rst_div4_n) begin
    if (!rst_div4_n) begin
      dpll_steer <= 32'd0;
      dpll_stratum <= 4'd0;
      dpll_holdover <= 1'b0;
      dpll_status <= 32'd0;
    end else if (phased) begin
      dpll_steer <= holdover ? drift : steer_arrival;
      dpll_stratum <= steer_stratum;
      dpll_holdover <= holdover;
      dpll_status <= {7'd0, dpll_lock, dpll_phase_err};
    end
  end

  // Entry terms
  assign half = fit_period[31:1];
  assign distance = entry_index == 7'd0 ? 32'd0 : lr_data - oldest;
  assign rounded = {1'b0, distance} + {2'b0, half};
  assign periods = divider_quotient[31:0];
  assign residual = 33'(divider_remainder - DIV_WIDTH'(half));

  // Final terms
  assign negative = sum_nr[NUM_WIDTH-1];
  assign magnitude = 45'(negative ? -sum_nr : sum_nr);
  assign den_zero = sum_nn == '0;
  assign den_large = sum_nn[DEN_WIDTH-1:DIV_WIDTH] != '0;

  always_comb begin
    if (!negative && divider_quotient[DIV_WIDTH-1:31] != '0) begin
      drift_next = 32'h7fff_ffff;
    end else if (negative && divider_quotient[DIV_WIDTH-1:31] != '0) begin
      drift_next = 32'h8000_0000;
    end else if (negative) begin
      drift_next = -divider_quotient[31:0];
    end else begin
      drift_next = divider_quotient[31:0];
    end
  end

  // Divide per entry and once at the end
  assign divider_start = (fit_state == FIT_READ && lr_done)
                         || (fit_state == FIT_SUBTRACT && product_done && !den_zero && !den_large);
  assign divider_steps = fit_state == FIT_READ ? 6'd33 : 6'(DIV_WIDTH);
  assign divider_wide = fit_state != FIT_READ;
  assign divider_divisor = fit_state == FIT_QUOTIENT ? sum_nn[DIV_WIDTH-1:0]
                                                     : DIV_WIDTH'(fit_period);

  always_comb begin
    if (fit_state == FIT_READ) begin
      divider_dividend = {rounded, 20'd0};
    end else begin
      divider_dividend = {magnitude, 8'd0};
    end
  end

  ribs_divider #(.WIDTH(DIV_WIDTH)) u_divider (
    .clk       (clk_div4),
    .rst_n     (rst_div4_n),
    .start     (divider_start),
    .wide      (divider_wide),
    .steps     (divider_steps),
    .dividend  (divider_dividend),
    .divisor   (divider_divisor),
    .done      (divider_done),
    .quotient  (divider_quotient),
    .remainder (divider_remainder)
  );

  // Fit the selected source's drift
  assign fit_skip = ls_count < 7'd2 || ls_count < cfg_min_count || fit_period == 32'd0;
  assign last_entry = entry_index + 7'd1 == entry_total;

  assign lr_source = fit_source;
  assign lr_slot = slot;
  assign ls_source = fit_source;

  always_ff @(posedge clk_div4 or negedge rst_div4_n) begin
    if (!rst_div4_n) begin
      fit_state <= FIT_IDLE;
      fit_source <= 4'd0;
      lr_req <= 1'b0;
      drift <= 32'd0;
    end else begin
      lr_req <= 1'b0;
      case (fit_state)
        FIT_IDLE: begin
          if (round_end && steer_update) begin
            fit_state <= FIT_COUNT;
            fit_source <= take_candidate ? candidate_source : sel_source;
          end
        end
        FIT_COUNT: begin
          if (fit_skip) begin
            fit_state <= FIT_IDLE;
          end else begin
            fit_state <= FIT_READ;
            lr_req <= 1'b1;
          end
        end
        FIT_READ: begin
          if (lr_done) begin
            fit_state <= FIT_DIVIDE;
          end
        end
        FIT_DIVIDE: begin
          if (divider_done) begin
            fit_state <= FIT_MULTIPLY;
          end
        end
        FIT_MULTIPLY: begin
          if (product_done && last_entry) begin
            fit_state <= FIT_SCALE;
          end else if (product_done) begin
            fit_state <= FIT_READ;
            lr_req <= 1'b1;
          end
        end
        FIT_SCALE: begin
          if (product_done) begin
            fit_state <= FIT_SUBTRACT;
          end
        end
        FIT_SUBTRACT: begin
          if (product_done && den_large) begin
            fit_state <= FIT_IDLE;
            drift <= 32'd0;
          end else if (product_done && den_zero) begin
            fit_state <= FIT_IDLE;
          end else if (product_done) begin
            fit_state <= FIT_QUOTIENT;
          end
        end
        default: begin
          if (divider_done) begin
            fit_state <= FIT_IDLE;
            drift <= drift_next;
          end
        end
      endcase
    end
  end

  // Shift and add terms
  // The denominator sum adds its upper part one cycle after the lower, with the carry held in
  // a register, so that no 77-bit carry chain has to fit one cycle. A step with a set bit thus
  // takes two cycles and a step without one takes a single cycle.
  assign shift_done = multiplier_bits == '0;
  assign product_done = shift_done && !second_half;
  assign subtract = fit_state == FIT_SUBTRACT;
  assign den_operand = subtract ? ~operand_b : operand_b;
  assign den_low_sum = {1'b0, sum_nn[DEN_LOW-1:0]} + {1'b0, den_operand[DEN_LOW-1:0]}
                       + (DEN_LOW + 1)'(subtract);
  assign den_high_sum = sum_nn[DEN_WIDTH-1:DEN_LOW] + den_operand[DEN_WIDTH-1:DEN_LOW]
                        + (DEN_WIDTH - DEN_LOW)'(den_carry);
  assign num_sum = subtract ? sum_nr - operand_a : sum_nr + operand_a;

  always_ff @(posedge clk_div4 or negedge rst_div4_n) begin
    if (!rst_div4_n) begin
      second_half <= 1'b0;
    end else begin
      second_half <= !second_half && !shift_done && multiplier_bits[0]
                     && (fit_state == FIT_MULTIPLY || fit_state == FIT_SCALE
                         || fit_state == FIT_SUBTRACT);
    end
  end

  // Fit datapath
  // Each product is built by shift and add straight into its sum. The sums wrap at their
  // width, which is exact because every final value fits.
  always_ff @(posedge clk_div4) begin
    case (fit_state)
      FIT_IDLE: begin
        if (round_end && steer_update) begin
          fit_period <= take_candidate ? candidate_period : selected_period;
        end
      end
      FIT_COUNT: begin
        entry_total <= ls_count;
        entry_index <= 7'd0;
        slot <= ls_wptr - ls_count[5:0];
        sum_n <= '0;
        sum_r <= '0;
        sum_nr <= '0;
        sum_nn <= '0;
      end
      FIT_READ: begin
        if (lr_done && entry_index == 7'd0) begin
          oldest <= lr_data;
        end
      end
      FIT_DIVIDE: begin
        if (divider_done) begin
          sum_n <= sum_n + 38'(periods);
          sum_r <= sum_r + {{7{residual[32]}}, residual};
          multiplier_bits <= 38'(periods);
          operand_a <= {{15{residual[32]}}, residual};
          operand_b <= DEN_WIDTH'(periods);
        end
      end
      FIT_MULTIPLY, FIT_SCALE, FIT_SUBTRACT: begin
        if (second_half) begin
          sum_nn[DEN_WIDTH-1:DEN_LOW] <= den_high_sum;
        end else if (!shift_done && multiplier_bits[0]) begin
          sum_nn[DEN_LOW-1:0] <= den_low_sum[DEN_LOW-1:0];
          den_carry <= den_low_sum[DEN_LOW];
          sum_nr <= num_sum;
        end

        if (second_half || (!shift_done && !multiplier_bits[0])) begin
          multiplier_bits <= multiplier_bits >> 1;
          operand_a <= operand_a << 1;
          operand_b <= operand_b << 1;
        end

        // Load the next operands once a product is complete
        if (!second_half && shift_done && fit_state == FIT_MULTIPLY) begin
          entry_index <= entry_index + 7'd1;
          slot <= slot + 6'd1;
          if (last_entry) begin
            multiplier_bits <= 38'(entry_total);
            operand_a <= sum_nr;
            operand_b <= sum_nn;
            sum_nr <= '0;
            sum_nn <= '0;
          end
        end
        if (!second_half && shift_done && fit_state == FIT_SCALE) begin
          multiplier_bits <= sum_n;
          operand_a <= {{8{sum_r[39]}}, sum_r};
          operand_b <= DEN_WIDTH'(sum_n);
        end
      end
      default: begin
      end
    endcase
  end

  // Bounds behind the fit widths
  assert property (@(posedge clk_div4) disable iff (!rst_div4_n)
    fit_state == FIT_DIVIDE && divider_done |-> divider_quotient[DIV_WIDTH-1:32] == '0);
  assert property (@(posedge clk_div4) disable iff (!rst_div4_n)
    fit_state == FIT_DIVIDE && divider_done |-> residual[32] == residual[31]);
  assert property (@(posedge clk_div4) disable iff (!rst_div4_n)
    fit_state == FIT_SUBTRACT && product_done
    |-> sum_nr[NUM_WIDTH-1:45] == {(NUM_WIDTH - 45){negative}} && !sum_nn[DEN_WIDTH-1]);

  // Selection invariants
  assert property (@(posedge clk_div4) disable iff (!rst_div4_n)
    holdover == !sel_valid);
  assert property (@(posedge clk_div4) disable iff (!rst_div4_n)
    round_end |-> fit_state == FIT_IDLE);

endmodule
