// Arrival time and events

module ribs_timing (
  input  logic        clk_div4,
  input  logic        rst_div4_n,
  input  logic        scan_en,
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic        res_toggle,
  input  logic [3:0]  res_source,
  input  logic        res_found,
  input  logic [15:0] res_pos,
  input  logic [31:0] res_time,
  input  logic        res_rate,
  input  logic        res_last,

  output logic        tl_req,
  output logic [3:0]  tl_source,
  input  logic        tl_done,
  input  logic [31:0] tl_control,
  input  logic [31:0] tl_prop_delay,
  input  logic [31:0] tl_period,

  output logic        lw_req,
  output logic [3:0]  lw_source,
  output logic [31:0] lw_data,

  output logic        tr_valid,
  output logic [3:0]  tr_source,
  output logic        tr_found,
  output logic        tr_qualified,
  output logic [31:0] tr_arrival,
  output logic [3:0]  tr_stratum,
  output logic [31:0] tr_period,
  output logic        tr_last,

  output logic [31:0] event_count,
  output logic [31:0] evt_offset,
  output logic [3:0]  evt_source,
  output logic        evt_valid
);

  typedef enum logic [1:0] {
    TIMING_IDLE,
    TIMING_LOOKUP,
    TIMING_LOG,
    TIMING_REPORT
  } timing_state_t;

  timing_state_t state;

  // Result held from the peak
  logic        result_seen;
  logic        new_result;
  logic [3:0]  result_source;
  logic        result_found;
  logic [15:0] result_pos;
  logic [31:0] result_time;
  logic        result_rate;
  logic        result_last;
  logic        clk_result;

  // Arrival
  logic [24:0] scaled_pos;
  logic [16:0] path_delay;
  logic [31:0] arrival;
  logic        enabled;
  logic        lookup_done;
  logic        clk_lookup;

  // Event hand-off
  logic        event_toggle;
  logic        event_seen;
  logic        event_new;
  logic        clk_event;

  // Detect a new result from the peak
  assign new_result = state == TIMING_IDLE && res_toggle != result_seen;

  clock_gate #(.DRIVE(4)) u_result_gate (
    .CLK  (clk_div4),
    .EN   (new_result),
    .TE   (scan_en),
    .GCLK (clk_result)
  );

  always_ff @(posedge clk_result or negedge rst_div4_n) begin
    if (!rst_div4_n) begin
      result_seen <= 1'b0;
      result_source <= 4'd0;
      result_found <= 1'b0;
      result_last <= 1'b0;
    end else begin
      result_seen <= res_toggle;
      result_source <= res_source;
      result_found <= res_found;
      result_last <= res_last;
    end
  end

  always_ff @(posedge clk_result) begin
    result_pos <= res_pos;
    result_time <= res_time;
    result_rate <= res_rate;
  end

  // Convert the path position from 1/64 sample to 1/16 cycle, rounded to nearest
  // The ratio of the two units is 125/48 at the window's 80 MHz rate and 625/192 at 100 MHz,
  // both taken here over 192 so that one divider serves. The delay is registered in the cycle
  // after the position, long before the source table answers the lookup.
  assign scaled_pos = 25'(result_pos[14:0]) * (result_rate ? 25'd625 : 25'd500) + 25'd96;

  always_ff @(posedge clk_div4) begin
    path_delay <= 17'(scaled_pos / 25'd192);
  end

  // Arrival modulo 2^32, in 1/16 cycle
  assign arrival = result_time + 32'(path_delay) - tl_prop_delay;

  // Look up, log, report
  always_ff @(posedge clk_div4 or negedge rst_div4_n) begin
    if (!rst_div4_n) begin
      state <= TIMING_IDLE;
      tl_req <= 1'b0;
      lw_req <= 1'b0;
      tr_valid <= 1'b0;
    end else begin
      tl_req <= new_result;
      lw_req <= 1'b0;
      tr_valid <= 1'b0;
      case (state)
        TIMING_IDLE: begin
          if (new_result) begin
            state <= TIMING_LOOKUP;
          end
        end
        TIMING_LOOKUP: begin
          if (tl_done) begin
            state <= TIMING_LOG;
            lw_req <= result_found;
          end
        end
        TIMING_LOG: begin
          state <= TIMING_REPORT;
          tr_valid <= 1'b1;
        end
        default: begin
          state <= TIMING_IDLE;
        end
      endcase
    end
  end

  // Hold the source's words for the log, the event and the selection
  assign lookup_done = state == TIMING_LOOKUP && tl_done;

  clock_gate #(.DRIVE(4)) u_lookup_gate (
    .CLK  (clk_div4),
    .EN   (lookup_done),
    .TE   (scan_en),
    .GCLK (clk_lookup)
  );

  always_ff @(posedge clk_lookup or negedge rst_div4_n) begin
    if (!rst_div4_n) begin
      event_toggle <= 1'b0;
      event_count <= 32'd0;
      enabled <= 1'b0;
      tr_stratum <= 4'd0;
    end else begin
      event_toggle <= event_toggle ^ result_found;
      event_count <= event_count + {31'd0, result_found};
      enabled <= tl_control[0];
      tr_stratum <= tl_control[7:4];
    end
  end

  always_ff @(posedge clk_lookup) begin
    lw_data <= arrival;
    tr_period <= tl_period;
  end

  assign tl_source = result_source;
  assign lw_source = result_source;
  assign tr_source = result_source;
  assign tr_found = result_found;
  // From release 2.1 a source of stratum 15 ("do not use") is never qualified. It is still timed,
  // logged and reported.
  assign tr_qualified = result_found && enabled && tr_stratum != 4'd15;
  assign tr_arrival = lw_data;
  assign tr_last = result_last;

  // Event registers on clk_core
  // The arrival and source stay in place until the next result, long after this domain has
  // taken them, so only the toggle is compared.
  assign event_new = event_toggle != event_seen;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      event_seen <= 1'b0;
      evt_valid <= 1'b0;
    end else begin
      event_seen <= event_toggle;
      evt_valid <= event_new;
    end
  end

  clock_gate #(.DRIVE(2)) u_event_gate (
    .CLK  (clk_core),
    .EN   (event_new),
    .TE   (scan_en),
    .GCLK (clk_event)
  );

  always_ff @(posedge clk_event or negedge rst_core_n) begin
    if (!rst_core_n) begin
      evt_offset <= 32'd0;
      evt_source <= 4'd0;
    end else begin
      evt_offset <= lw_data;
      evt_source <= result_source;
    end
  end

  // Results are far apart compared with the few cycles of this sequence
  assert property (@(posedge clk_div4) disable iff (!rst_div4_n)
    state != TIMING_IDLE |-> res_toggle == result_seen);
  assert property (@(posedge clk_div4) disable iff (!rst_div4_n)
    tl_done |-> state == TIMING_LOOKUP);

  // The delay is ready when the lookup ends, and a found path lies inside the window
  assert property (@(posedge clk_div4) disable iff (!rst_div4_n)
    tl_done |-> $past(state) == TIMING_LOOKUP);
  assert property (@(posedge clk_div4) disable iff (!rst_div4_n)
    state != TIMING_IDLE && result_found |-> !result_pos[15]);

endmodule
