// Control and status registers

module ribs_regs #(
  parameter int LANES = 64
) (
  input  logic        clk_div4,
  input  logic        rst_div4_n,

  input  logic        target_req,
  input  logic [10:0] target_addr,
  input  logic        target_write,
  input  logic [31:0] target_wdata,
  output logic        target_done,
  output logic [31:0] target_rdata,

  output logic        st_hreq,
  output logic        st_hwrite,
  output logic [7:0]  st_haddr,
  output logic [31:0] st_hwdata,
  input  logic        st_hdone,
  input  logic [31:0] st_hrdata,

  output logic        lh_req,
  output logic [9:0]  lh_addr,
  input  logic        lh_done,
  input  logic [31:0] lh_rdata,

  output logic [3:0]  lq_source,
  input  logic [6:0]  lq_count,
  input  logic [5:0]  lq_wptr,
  input  logic [3:0]  lq_age,

  output logic        cfg_run,
  output logic [3:0]  cfg_hyst,
  output logic [6:0]  cfg_min_count,
  output logic        cfg_rate,

  input  logic [3:0]  sel_source,
  input  logic        sel_valid,
  input  logic        holdover,
  input  logic        phased,
  input  logic        win_full,
  input  logic [31:0] win_time,
  input  logic        round_active,
  input  logic [15:0] round_count,
  input  logic [31:0] round_cycles,
  input  logic [15:0] found_mask,
  input  logic [15:0] qualified_mask,
  input  logic [31:0] steer,
  input  logic [31:0] drift,
  input  logic [31:0] dpll_status,
  input  logic [31:0] event_count
);

  // Register words
  localparam logic [5:0] WORD_ID           = 6'd0;
  localparam logic [5:0] WORD_CONFIG       = 6'd1;
  localparam logic [5:0] WORD_CTRL         = 6'd2;
  localparam logic [5:0] WORD_STATUS       = 6'd3;
  localparam logic [5:0] WORD_ROUND_CYCLES = 6'd4;
  localparam logic [5:0] WORD_FOUND        = 6'd5;
  localparam logic [5:0] WORD_STEER        = 6'd6;
  localparam logic [5:0] WORD_DRIFT        = 6'd7;
  localparam logic [5:0] WORD_DPLL_STATUS  = 6'd8;
  localparam logic [5:0] WORD_EVENT_COUNT  = 6'd9;
  localparam logic [5:0] WORD_WINDOW_TS    = 6'd10;

  localparam logic [31:0] BLOCK_ID = 32'h5249_4253;
  localparam logic [7:0]  LANE_COUNT = 8'(LANES);

  logic        to_log;
  logic        to_srctab;
  logic        to_regs;
  logic [5:0]  word;
  logic [31:0] register_value;

  // Route by address
  assign to_log = target_addr[10];
  assign to_srctab = target_addr[10:8] == 3'b001;
  assign to_regs = !to_log && !to_srctab;
  assign word = target_addr[5:0];

  // Source table and log requests
  assign st_hreq = target_req && to_srctab;
  assign st_hwrite = target_write;
  assign st_haddr = target_addr[7:0];
  assign st_hwdata = target_wdata;

  assign lh_req = target_req && to_log;
  assign lh_addr = target_addr[9:0];

  assign lq_source = target_addr[3:0];

  // Read the registers
  // Round cycles, window state and phase come from the other synchronous domains. Each holds
  // for many cycles and is timed single-cycle into this read, so it needs no capture.
  always_comb begin
    register_value = 32'h0;
    if (word[5:4] == 2'b01) begin
      register_value = {12'h0, lq_age, 2'h0, lq_wptr, 1'b0, lq_count};
    end else begin
      case (word)
        WORD_ID:           register_value = BLOCK_ID;
        WORD_CONFIG:       register_value = {8'h0, 8'd64, 8'd16, LANE_COUNT};
        WORD_CTRL:         register_value = {7'h0, cfg_rate, 1'b0, cfg_min_count, 4'h0, cfg_hyst, 7'h0,
                                             cfg_run};
        WORD_STATUS:       register_value = {round_count, 7'h0, round_active, win_full, phased,
                                             holdover, sel_valid, sel_source};
        WORD_ROUND_CYCLES: register_value = round_cycles;
        WORD_FOUND:        register_value = {qualified_mask, found_mask};
        WORD_STEER:        register_value = steer;
        WORD_DRIFT:        register_value = drift;
        WORD_DPLL_STATUS:  register_value = dpll_status;
        WORD_EVENT_COUNT:  register_value = event_count;
        WORD_WINDOW_TS:    register_value = win_time;
        default:           register_value = 32'h0;
      endcase
    end
  end

  // Answer register accesses in the request cycle
  assign target_done = (target_req && to_regs) || st_hdone || lh_done;

  always_comb begin
    if (target_req && to_regs) begin
      target_rdata = register_value;
    end else if (st_hdone) begin
      target_rdata = st_hrdata;
    end else begin
      target_rdata = lh_rdata;
    end
  end

  // Control register
  // Keep CTRL off a clock gate
  // Its reset value is not 0, and a simulator that starts with the reset already low sees no
  // reset edge, so behind a closed gate CTRL would read its power-on 0 until the first write.
  always_ff @(posedge clk_div4 or negedge rst_div4_n) begin
    if (!rst_div4_n) begin
      cfg_run <= 1'b0;
      cfg_hyst <= 4'd2;
      cfg_min_count <= 7'd4;
      cfg_rate <= 1'b0;
    end else if (target_req && to_regs && target_write && word == WORD_CTRL) begin
      cfg_run <= target_wdata[0];
      cfg_hyst <= target_wdata[11:8];
      cfg_min_count <= target_wdata[22:16];
      cfg_rate <= target_wdata[24];
    end
  end

  // Serve one access at a time
  assert property (@(posedge clk_div4) disable iff (!rst_div4_n)
    $onehot0({target_req && to_regs, st_hdone, lh_done}));

endmodule
