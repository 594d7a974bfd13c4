// Source selection and holdover

module ribs_select (
  input  logic        clk_div4,
  input  logic        rst_div4_n,
  input  logic        scan_en,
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
  // A period P of at least 2^16 puts at most 2^16 periods into a gap below 2^32, so over 64
  // entries n stays below 2^23, |r| below 2^37 and the sums within the widths below. The
  // numerator (below 2^55) and the denominator (below 2^56) are built in the 56-bit sums that
  // first hold sum(n r) and sum(n^2), and 256 times the numerator fits the 64-bit divider.
  localparam int GAP_PERIODS_WIDTH = 17;
  localparam int PERIODS_WIDTH = 23;
  localparam int SUM_N_WIDTH = 28;
  localparam int RESIDUAL_WIDTH = 38;
  localparam int SUM_R_WIDTH = 43;
  localparam int SUM_WIDTH = 56;
  localparam int MULTIPLIER_WIDTH = 28;
  localparam int DIV_WIDTH = 64;
  localparam logic [31:0] MIN_PERIOD = 32'd65536;

  // Split points of the wide sums
  // Each wide sum adds its low part in one cycle and keeps the carry out in a register, which
  // the high part takes in its next addition, so no carry runs through the whole width.
  localparam int RESIDUAL_LOW = 19;
  localparam int SUM_R_LOW = 22;
  localparam int SUM_LOW = 28;

  typedef enum logic [3:0] {
    FIT_IDLE,
    FIT_COUNT,
    FIT_READ,
    FIT_GAP,
    FIT_DIVIDE,
    FIT_TERMS,
    FIT_OPERANDS,
    FIT_MULTIPLY,
    FIT_SCALE,
    FIT_SUBTRACT,
    FIT_FINISH,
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
  logic                 candidate_load;
  logic                 selected_load;
  logic                 clk_candidate;
  logic                 clk_selected;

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
  logic                 steer_load;
  logic                 clk_round;
  logic                 clk_steer;
  logic                 clk_dpll;

  // Fit
  fit_state_t                   fit_state;
  logic [3:0]                   fit_source;
  logic [31:0]                  fit_period;
  logic [6:0]                   entry_total;
  logic [6:0]                   entry_index;
  logic                         first_entry;
  logic [5:0]                   slot;
  logic [31:0]                  previous_entry;
  logic [32:0]                  rounded;
  logic [32:0]                  gap_residual;
  logic [PERIODS_WIDTH-1:0]     periods;
  logic [RESIDUAL_WIDTH-1:0]    residual;
  logic                         residual_carry;
  logic                         residual_ready;
  logic [SUM_N_WIDTH-1:0]       sum_n;
  logic [SUM_R_WIDTH-1:0]       sum_r;
  logic                         sum_r_carry;
  logic [SUM_WIDTH-1:0]         sum_nr;
  logic                         sum_nr_carry;
  logic [SUM_WIDTH-1:0]         sum_nn;
  logic                         sum_nn_carry;
  logic [SUM_WIDTH-1:0]         operand_a;
  logic [SUM_WIDTH-1:0]         operand_b;
  logic [MULTIPLIER_WIDTH-1:0]  multiplier_bits;
  logic                         product_done;
  logic                         subtract;
  logic                         dividing_den;
  logic                         fit_skip;
  logic                         last_entry;
  logic                         multiplying;
  logic                         accumulate;
  logic                         fit_start;
  logic                         drift_load;
  logic                         entry_step;
  logic                         entry_read;
  logic                         periods_load;
  logic                         residual_load;
  logic                         sum_n_load;
  logic                         sum_r_load;
  logic                         operands_load;
  logic                         product_sums_load;
  logic                         product_sums_clear;
  logic                         clk_fit_start;
  logic                         clk_drift;
  logic                         clk_entry;
  logic                         clk_previous_entry;
  logic                         clk_gap_residual;
  logic                         clk_periods;
  logic                         clk_residual;
  logic                         clk_sum_n;
  logic                         clk_sum_r;
  logic                         clk_operands;
  logic                         clk_product_sums;

  // Per-entry terms
  logic [30:0]                  half;
  logic [31:0]                  gap;
  logic [32:0]                  rounded_next;
  logic [GAP_PERIODS_WIDTH-1:0] gap_periods;
  logic [RESIDUAL_WIDTH-1:0]    gap_residual_wide;
  logic [RESIDUAL_LOW:0]        residual_low_next;
  logic [RESIDUAL_WIDTH-RESIDUAL_LOW-1:0] residual_high_next;
  logic [RESIDUAL_WIDTH-1:0]    residual_whole;
  logic [SUM_R_WIDTH-1:0]       residual_term;
  logic [SUM_R_LOW:0]           sum_r_low_next;
  logic [SUM_R_WIDTH-SUM_R_LOW-1:0] sum_r_high_next;
  logic [SUM_R_WIDTH-1:0]       sum_r_whole;

  // Product terms
  logic [SUM_WIDTH-1:0]         addend_a;
  logic [SUM_WIDTH-1:0]         addend_b;
  logic                         addend_carry;
  logic [SUM_LOW:0]             sum_nr_low_next;
  logic [SUM_WIDTH-SUM_LOW-1:0] sum_nr_high_next;
  logic [SUM_LOW:0]             sum_nn_low_next;
  logic [SUM_WIDTH-SUM_LOW-1:0] sum_nn_high_next;
  logic [SUM_WIDTH-1:0]         sum_nr_whole;
  logic [SUM_WIDTH-1:0]         sum_nn_whole;
  logic [MULTIPLIER_WIDTH-1:0]  multiplier_next;

  // Final terms
  logic                         negative;
  logic [SUM_WIDTH-1:0]         magnitude;
  logic                         den_zero;
  logic [31:0]                  drift_next;

  // Divider
  logic                         divider_start;
  logic                         divider_wide;
  logic [6:0]                   divider_steps;
  logic [DIV_WIDTH-1:0]         divider_dividend;
  logic [DIV_WIDTH-1:0]         divider_divisor;
  logic                         divider_done;
  logic [DIV_WIDTH-1:0]         divider_quotient;
  logic [DIV_WIDTH-1:0]         divider_remainder;

  // Collect the round
  // Results arrive in source order, so a strictly lower stratum keeps the lowest source among
  // equals.
  assign better = tr_qualified && (!candidate_valid || tr_stratum < candidate_stratum);
  assign candidate_load = tr_valid && better;
  assign selected_load = tr_valid && tr_source == sel_source;

  always_ff @(posedge clk_div4 or negedge rst_div4_n) begin
    if (!rst_div4_n) begin
      found_round <= 16'h0;
      qualified_round <= 16'h0;
      candidate_valid <= 1'b0;
      selected_qualified <= 1'b0;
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
      end
      if (candidate_load) begin
        candidate_valid <= 1'b1;
      end
      if (selected_load) begin
        selected_qualified <= tr_qualified;
      end
    end
  end

  // Hold the candidate's words
  clock_gate #(.DRIVE(4)) u_candidate_gate (
    .CLK  (clk_div4),
    .EN   (candidate_load),
    .TE   (scan_en),
    .GCLK (clk_candidate)
  );

  always_ff @(posedge clk_candidate or negedge rst_div4_n) begin
    if (!rst_div4_n) begin
      candidate_source <= 4'd0;
      candidate_stratum <= 4'd0;
    end else begin
      candidate_source <= tr_source;
      candidate_stratum <= tr_stratum;
    end
  end

  always_ff @(posedge clk_candidate) begin
    candidate_arrival <= tr_arrival;
    candidate_period <= tr_period;
  end

  // Hold the selected source's words
  clock_gate #(.DRIVE(4)) u_selected_gate (
    .CLK  (clk_div4),
    .EN   (selected_load),
    .TE   (scan_en),
    .GCLK (clk_selected)
  );

  always_ff @(posedge clk_selected or negedge rst_div4_n) begin
    if (!rst_div4_n) begin
      selected_stratum <= 4'd0;
    end else begin
      selected_stratum <= tr_stratum;
    end
  end

  always_ff @(posedge clk_selected) begin
    selected_arrival <= tr_arrival;
    selected_period <= tr_period;
  end

  // Decide at the end of the round
  assign hysteresis = cfg_hyst == 4'd0 ? 4'd1 : cfg_hyst;
  assign challenger = candidate_valid && (!sel_valid || candidate_source != sel_source);
  assign quiet_next = quiet_rounds == 4'hf ? 4'hf : quiet_rounds + 4'd1;
  assign take_candidate = challenger && streak_next >= hysteresis;
  // From release 2.1 the quiet rounds are counted from the selected source: a round restarts the
  // count only if the selected source was qualified in it or a candidate was taken, which is when
  // the steering word is updated, so a selection that is no longer qualified is always left.
  assign enter_holdover = !steer_update && quiet_next >= hysteresis;
  assign steer_update = take_candidate || (sel_valid && selected_qualified);
  assign steer_load = round_end && steer_update;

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
    end else if (round_end) begin
      if (take_candidate) begin
        sel_source <= candidate_source;
        sel_valid <= 1'b1;
        holdover <= 1'b0;
      end else if (challenger) begin
        streak_source <= candidate_source;
      end

      if (enter_holdover) begin
        sel_valid <= 1'b0;
        holdover <= 1'b1;
      end
    end
  end

  // Count and record the round
  clock_gate #(.DRIVE(4)) u_round_gate (
    .CLK  (clk_div4),
    .EN   (round_end),
    .TE   (scan_en),
    .GCLK (clk_round)
  );

  always_ff @(posedge clk_round or negedge rst_div4_n) begin
    if (!rst_div4_n) begin
      streak_count <= 4'd0;
      quiet_rounds <= 4'd0;
      found_mask <= 16'h0;
      qualified_mask <= 16'h0;
      round_count <= 16'd0;
    end else begin
      found_mask <= found_round;
      qualified_mask <= qualified_round;
      round_count <= round_count + 16'd1;
      quiet_rounds <= steer_update ? 4'd0 : quiet_next;

      if (challenger && !take_candidate) begin
        streak_count <= streak_next;
      end else begin
        streak_count <= 4'd0;
      end
    end
  end

  // Update the steering word
  clock_gate #(.DRIVE(2)) u_steer_gate (
    .CLK  (clk_div4),
    .EN   (steer_load),
    .TE   (scan_en),
    .GCLK (clk_steer)
  );

  always_ff @(posedge clk_steer or negedge rst_div4_n) begin
    if (!rst_div4_n) begin
      steer_arrival <= 32'd0;
      steer_stratum <= 4'd0;
    end else if (take_candidate) begin
      steer_arrival <= candidate_arrival;
      steer_stratum <= candidate_stratum;
    end else begin
      steer_arrival <= selected_arrival;
      steer_stratum <= selected_stratum;
    end
  end

  // DPLL port
  // The divided clocks are out of phase with the DPLL's until the first div_sync, so the
  // outputs keep their reset values and the inputs are ignored until then.
  clock_gate #(.DRIVE(2)) u_dpll_gate (
    .CLK  (clk_div4),
    .EN   (phased),
    .TE   (scan_en),
    .GCLK (clk_dpll)
  );

  always_ff @(posedge clk_dpll or negedge rst_div4_n) begin
    if (!rst_div4_n) begin
      dpll_steer <= 32'd0;
      dpll_stratum <= 4'd0;
      dpll_holdover <= 1'b0;
    end else begin
      dpll_steer <= holdover ? drift : steer_arrival;
      dpll_stratum <= steer_stratum;
      dpll_holdover <= holdover;
    end
  end

  // Keep the status word on the ungated clock with its hold. Behind a gate its seven constant top
  // bits would lose their registers, which the equivalence check with release 2.1 pairs by name.
  always_ff @(posedge clk_div4 or negedge rst_div4_n) begin
    if (!rst_div4_n) begin
      dpll_status <= 32'd0;
    end else if (phased) begin
      dpll_status <= {7'd0, dpll_lock, dpll_phase_err};
    end
  end

  // Entry terms
  // Each gap is taken modulo 2^32 from the entry before, so the wrap of T never reaches the fit.
  // The divider gives the whole periods m of the gap rounded to nearest, and its remainder less
  // P/2 is the gap's residual.
  assign half = fit_period[31:1];
  assign gap = first_entry ? 32'd0 : lr_data - previous_entry;
  assign rounded_next = {1'b0, gap} + {2'b0, half};
  assign gap_periods = divider_quotient[GAP_PERIODS_WIDTH-1:0];
  assign gap_residual_wide = {{(RESIDUAL_WIDTH - 33){gap_residual[32]}}, gap_residual};

  // Add the residual in two halves
  assign residual_low_next = {1'b0, residual[RESIDUAL_LOW-1:0]} + {1'b0, gap_residual_wide[RESIDUAL_LOW-1:0]};
  assign residual_high_next = residual[RESIDUAL_WIDTH-1:RESIDUAL_LOW] + gap_residual_wide[RESIDUAL_WIDTH-1:RESIDUAL_LOW];
  assign residual_whole = {residual[RESIDUAL_WIDTH-1:RESIDUAL_LOW] + (RESIDUAL_WIDTH - RESIDUAL_LOW)'(residual_carry),
                           residual[RESIDUAL_LOW-1:0]};

  // Add the residual to its sum in two halves
  assign residual_term = {{(SUM_R_WIDTH - RESIDUAL_WIDTH){residual[RESIDUAL_WIDTH-1]}}, residual};
  assign sum_r_low_next = {1'b0, sum_r[SUM_R_LOW-1:0]} + {1'b0, residual_term[SUM_R_LOW-1:0]};
  assign sum_r_high_next = sum_r[SUM_R_WIDTH-1:SUM_R_LOW] + residual_term[SUM_R_WIDTH-1:SUM_R_LOW]
                           + (SUM_R_WIDTH - SUM_R_LOW)'(sum_r_carry);
  assign sum_r_whole = {sum_r[SUM_R_WIDTH-1:SUM_R_LOW] + (SUM_R_WIDTH - SUM_R_LOW)'(sum_r_carry),
                        sum_r[SUM_R_LOW-1:0]};

  // Final terms
  assign negative = sum_nr[SUM_WIDTH-1];
  assign magnitude = negative ? -sum_nr : sum_nr;
  assign den_zero = sum_nn == '0;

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
  // The divisor is chosen by a register, so that the choice does not lead every step's subtract.
  assign divider_start = fit_state == FIT_GAP || (fit_state == FIT_FINISH && !den_zero);
  assign divider_steps = fit_state == FIT_GAP ? 7'd33 : 7'(DIV_WIDTH);
  assign divider_wide = fit_state != FIT_GAP;
  assign divider_divisor = dividing_den ? DIV_WIDTH'(sum_nn) : DIV_WIDTH'(fit_period);

  always_comb begin
    if (fit_state == FIT_GAP) begin
      divider_dividend = {rounded, 31'd0};
    end else begin
      divider_dividend = {1'b0, magnitude[SUM_WIDTH-2:0], 8'd0};
    end
  end

  ribs_divider #(.WIDTH(DIV_WIDTH)) u_divider (
    .clk       (clk_div4),
    .rst_n     (rst_div4_n),
    .scan_en   (scan_en),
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
  // An entry takes its read, a cycle for the gap, the division, two cycles for the sums and one
  // cycle for each multiplier bit; the subtract ends with one cycle that completes the sums.
  assign fit_skip = ls_count < 7'd2 || ls_count < cfg_min_count || fit_period < MIN_PERIOD;
  assign last_entry = entry_index + 7'd1 == entry_total;

  assign lr_source = fit_source;
  assign lr_slot = slot;
  assign ls_source = fit_source;
  assign fit_start = fit_state == FIT_IDLE && steer_load;
  assign drift_load = fit_state == FIT_QUOTIENT && divider_done;

  always_ff @(posedge clk_div4 or negedge rst_div4_n) begin
    if (!rst_div4_n) begin
      fit_state <= FIT_IDLE;
      lr_req <= 1'b0;
      subtract <= 1'b0;
      dividing_den <= 1'b0;
      residual_ready <= 1'b0;
    end else begin
      lr_req <= 1'b0;
      residual_ready <= fit_state == FIT_OPERANDS;
      case (fit_state)
        FIT_IDLE: begin
          if (fit_start) begin
            fit_state <= FIT_COUNT;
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
            fit_state <= FIT_GAP;
          end
        end
        FIT_GAP: begin
          fit_state <= FIT_DIVIDE;
        end
        FIT_DIVIDE: begin
          if (divider_done) begin
            fit_state <= FIT_TERMS;
          end
        end
        FIT_TERMS: begin
          fit_state <= FIT_OPERANDS;
        end
        FIT_OPERANDS: begin
          fit_state <= FIT_MULTIPLY;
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
            subtract <= 1'b1;
          end
        end
        FIT_SUBTRACT: begin
          if (product_done) begin
            fit_state <= FIT_FINISH;
            subtract <= 1'b0;
          end
        end
        FIT_FINISH: begin
          if (den_zero) begin
            fit_state <= FIT_IDLE;
          end else begin
            fit_state <= FIT_QUOTIENT;
            dividing_den <= 1'b1;
          end
        end
        default: begin
          if (divider_done) begin
            fit_state <= FIT_IDLE;
            dividing_den <= 1'b0;
          end
        end
      endcase
    end
  end

  // Take the source and period of a fit
  clock_gate #(.DRIVE(2)) u_fit_start_gate (
    .CLK  (clk_div4),
    .EN   (fit_start),
    .TE   (scan_en),
    .GCLK (clk_fit_start)
  );

  always_ff @(posedge clk_fit_start or negedge rst_div4_n) begin
    if (!rst_div4_n) begin
      fit_source <= 4'd0;
    end else begin
      fit_source <= take_candidate ? candidate_source : sel_source;
    end
  end

  always_ff @(posedge clk_fit_start) begin
    fit_period <= take_candidate ? candidate_period : selected_period;
  end

  // Load the fit result
  clock_gate #(.DRIVE(2)) u_drift_gate (
    .CLK  (clk_div4),
    .EN   (drift_load),
    .TE   (scan_en),
    .GCLK (clk_drift)
  );

  always_ff @(posedge clk_drift or negedge rst_div4_n) begin
    if (!rst_div4_n) begin
      drift <= 32'd0;
    end else begin
      drift <= drift_next;
    end
  end

  // Fit datapath
  // Each product is built by shift and add straight into its sum, one multiplier bit a cycle.
  // The sums wrap at their width, which is exact because every final value fits.
  assign multiplying = fit_state == FIT_MULTIPLY || fit_state == FIT_SCALE || fit_state == FIT_SUBTRACT;
  assign accumulate = multiplying && !product_done && multiplier_bits[0];
  assign entry_step = fit_state == FIT_COUNT || (fit_state == FIT_MULTIPLY && product_done);
  assign entry_read = fit_state == FIT_READ && lr_done;
  assign periods_load = fit_state == FIT_COUNT || fit_state == FIT_TERMS;
  assign residual_load = fit_state == FIT_COUNT || fit_state == FIT_TERMS || fit_state == FIT_OPERANDS;
  assign sum_n_load = fit_state == FIT_COUNT || fit_state == FIT_OPERANDS;
  assign sum_r_load = fit_state == FIT_COUNT || residual_ready;
  assign operands_load = fit_state == FIT_OPERANDS
                         || (multiplying && !product_done)
                         || (fit_state == FIT_MULTIPLY && last_entry)
                         || fit_state == FIT_SCALE;
  assign product_sums_clear = fit_state == FIT_COUNT || (fit_state == FIT_MULTIPLY && product_done && last_entry);
  assign product_sums_load = product_sums_clear || accumulate || (fit_state == FIT_SUBTRACT && product_done);

  always_ff @(posedge clk_div4) begin
    if (fit_state == FIT_COUNT) begin
      entry_total <= ls_count;
    end
  end

  // Step the entry and its log slot
  clock_gate #(.DRIVE(1)) u_entry_gate (
    .CLK  (clk_div4),
    .EN   (entry_step),
    .TE   (scan_en),
    .GCLK (clk_entry)
  );

  always_ff @(posedge clk_entry) begin
    first_entry <= fit_state == FIT_COUNT;
    if (fit_state == FIT_COUNT) begin
      entry_index <= 7'd0;
      slot <= ls_wptr - ls_count[5:0];
    end else begin
      entry_index <= entry_index + 7'd1;
      slot <= slot + 6'd1;
    end
  end

  // Keep the entry and round its gap
  clock_gate #(.DRIVE(2)) u_previous_entry_gate (
    .CLK  (clk_div4),
    .EN   (entry_read),
    .TE   (scan_en),
    .GCLK (clk_previous_entry)
  );

  always_ff @(posedge clk_previous_entry) begin
    previous_entry <= lr_data;
    rounded <= rounded_next;
  end

  // Take the gap's residual from the division
  clock_gate #(.DRIVE(2)) u_gap_residual_gate (
    .CLK  (clk_div4),
    .EN   (fit_state == FIT_DIVIDE && divider_done),
    .TE   (scan_en),
    .GCLK (clk_gap_residual)
  );

  always_ff @(posedge clk_gap_residual) begin
    gap_residual <= divider_remainder[32:0] - {2'b0, half};
  end

  // Sum the periods
  clock_gate #(.DRIVE(2)) u_periods_gate (
    .CLK  (clk_div4),
    .EN   (periods_load),
    .TE   (scan_en),
    .GCLK (clk_periods)
  );

  always_ff @(posedge clk_periods) begin
    if (fit_state == FIT_COUNT) begin
      periods <= '0;
    end else begin
      periods <= periods + PERIODS_WIDTH'(gap_periods);
    end
  end

  // Sum the residuals, low half first
  clock_gate #(.DRIVE(2)) u_residual_gate (
    .CLK  (clk_div4),
    .EN   (residual_load),
    .TE   (scan_en),
    .GCLK (clk_residual)
  );

  always_ff @(posedge clk_residual) begin
    if (fit_state == FIT_COUNT) begin
      residual <= '0;
      residual_carry <= 1'b0;
    end else if (fit_state == FIT_TERMS) begin
      residual <= {residual_high_next, residual_low_next[RESIDUAL_LOW-1:0]};
      residual_carry <= residual_low_next[RESIDUAL_LOW];
    end else begin
      residual <= residual_whole;
      residual_carry <= 1'b0;
    end
  end

  // Sum n over the entries
  clock_gate #(.DRIVE(2)) u_sum_n_gate (
    .CLK  (clk_div4),
    .EN   (sum_n_load),
    .TE   (scan_en),
    .GCLK (clk_sum_n)
  );

  always_ff @(posedge clk_sum_n) begin
    if (fit_state == FIT_COUNT) begin
      sum_n <= '0;
    end else begin
      sum_n <= sum_n + SUM_N_WIDTH'(periods);
    end
  end

  // Sum r over the entries
  // The carry of the low half stays pending until the next entry or the end of the entries.
  clock_gate #(.DRIVE(2)) u_sum_r_gate (
    .CLK  (clk_div4),
    .EN   (sum_r_load),
    .TE   (scan_en),
    .GCLK (clk_sum_r)
  );

  always_ff @(posedge clk_sum_r) begin
    if (fit_state == FIT_COUNT) begin
      sum_r <= '0;
      sum_r_carry <= 1'b0;
    end else begin
      sum_r <= {sum_r_high_next, sum_r_low_next[SUM_R_LOW-1:0]};
      sum_r_carry <= sum_r_low_next[SUM_R_LOW];
    end
  end

  // Shift the multiplier and operands
  // The multiplier is checked for zero as it is loaded, so product_done is a register.
  clock_gate #(.DRIVE(4)) u_operands_gate (
    .CLK  (clk_div4),
    .EN   (operands_load),
    .TE   (scan_en),
    .GCLK (clk_operands)
  );

  always_comb begin
    if (fit_state == FIT_OPERANDS) begin
      multiplier_next = MULTIPLIER_WIDTH'(periods);
    end else if (!product_done) begin
      multiplier_next = multiplier_bits >> 1;
    end else if (fit_state == FIT_MULTIPLY) begin
      multiplier_next = MULTIPLIER_WIDTH'(entry_total);
    end else begin
      multiplier_next = sum_n;
    end
  end

  always_ff @(posedge clk_operands) begin
    multiplier_bits <= multiplier_next;
    product_done <= multiplier_next == '0;
    if (fit_state == FIT_OPERANDS) begin
      operand_a <= {{(SUM_WIDTH - RESIDUAL_WIDTH){residual_whole[RESIDUAL_WIDTH-1]}}, residual_whole};
      operand_b <= SUM_WIDTH'(periods);
    end else if (!product_done) begin
      operand_a <= operand_a << 1;
      operand_b <= operand_b << 1;
    end else if (fit_state == FIT_MULTIPLY) begin
      operand_a <= sum_nr_whole;
      operand_b <= sum_nn_whole;
    end else begin
      operand_a <= {{(SUM_WIDTH - SUM_R_WIDTH){sum_r_whole[SUM_R_WIDTH-1]}}, sum_r_whole};
      operand_b <= SUM_WIDTH'(sum_n);
    end
  end

  // Accumulate the products in two halves
  // A cycle that adds nothing passes the pending carry into the high half, which completes the
  // sums at the end of the subtract.
  assign addend_a = accumulate ? operand_a ^ {SUM_WIDTH{subtract}} : '0;
  assign addend_b = accumulate ? operand_b ^ {SUM_WIDTH{subtract}} : '0;
  assign addend_carry = accumulate && subtract;

  assign sum_nr_low_next = {1'b0, sum_nr[SUM_LOW-1:0]} + {1'b0, addend_a[SUM_LOW-1:0]} + (SUM_LOW + 1)'(addend_carry);
  assign sum_nr_high_next = sum_nr[SUM_WIDTH-1:SUM_LOW] + addend_a[SUM_WIDTH-1:SUM_LOW]
                            + (SUM_WIDTH - SUM_LOW)'(sum_nr_carry);
  assign sum_nn_low_next = {1'b0, sum_nn[SUM_LOW-1:0]} + {1'b0, addend_b[SUM_LOW-1:0]} + (SUM_LOW + 1)'(addend_carry);
  assign sum_nn_high_next = sum_nn[SUM_WIDTH-1:SUM_LOW] + addend_b[SUM_WIDTH-1:SUM_LOW]
                            + (SUM_WIDTH - SUM_LOW)'(sum_nn_carry);
  assign sum_nr_whole = {sum_nr[SUM_WIDTH-1:SUM_LOW] + (SUM_WIDTH - SUM_LOW)'(sum_nr_carry), sum_nr[SUM_LOW-1:0]};
  assign sum_nn_whole = {sum_nn[SUM_WIDTH-1:SUM_LOW] + (SUM_WIDTH - SUM_LOW)'(sum_nn_carry), sum_nn[SUM_LOW-1:0]};

  clock_gate #(.DRIVE(4)) u_product_sums_gate (
    .CLK  (clk_div4),
    .EN   (product_sums_load),
    .TE   (scan_en),
    .GCLK (clk_product_sums)
  );

  always_ff @(posedge clk_product_sums) begin
    if (product_sums_clear) begin
      sum_nr <= '0;
      sum_nr_carry <= 1'b0;
      sum_nn <= '0;
      sum_nn_carry <= 1'b0;
    end else begin
      sum_nr <= {sum_nr_high_next, sum_nr_low_next[SUM_LOW-1:0]};
      sum_nr_carry <= sum_nr_low_next[SUM_LOW];
      sum_nn <= {sum_nn_high_next, sum_nn_low_next[SUM_LOW-1:0]};
      sum_nn_carry <= sum_nn_low_next[SUM_LOW];
    end
  end

  // Bounds behind the fit widths
  assert property (@(posedge clk_div4) disable iff (!rst_div4_n)
    fit_state == FIT_DIVIDE && divider_done |-> divider_quotient[DIV_WIDTH-1:GAP_PERIODS_WIDTH] == '0);
  assert property (@(posedge clk_div4) disable iff (!rst_div4_n)
    fit_state == FIT_TERMS
    |-> {1'b0, periods} + (PERIODS_WIDTH + 1)'(gap_periods) < (PERIODS_WIDTH + 1)'(1) << PERIODS_WIDTH);
  assert property (@(posedge clk_div4) disable iff (!rst_div4_n)
    fit_state == FIT_OPERANDS
    |-> {1'b0, sum_n} + (SUM_N_WIDTH + 1)'(periods) < (SUM_N_WIDTH + 1)'(1) << SUM_N_WIDTH);
  assert property (@(posedge clk_div4) disable iff (!rst_div4_n)
    fit_state == FIT_FINISH |-> !magnitude[SUM_WIDTH-1]);

  // The sums are whole where they are read
  assert property (@(posedge clk_div4) disable iff (!rst_div4_n)
    fit_state == FIT_FINISH |-> !sum_nr_carry && !sum_nn_carry);
  assert property (@(posedge clk_div4) disable iff (!rst_div4_n)
    fit_state == FIT_MULTIPLY |-> !residual_carry);

  // Selection invariants
  assert property (@(posedge clk_div4) disable iff (!rst_div4_n)
    holdover == !sel_valid);
  assert property (@(posedge clk_div4) disable iff (!rst_div4_n)
    round_end |-> fit_state == FIT_IDLE);

endmodule
