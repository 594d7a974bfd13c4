// Testbench reference functions

package ribs_bench_pkg;

  // Register map
  localparam logic [12:0] REG_ID           = 13'h000;
  localparam logic [12:0] REG_CONFIG       = 13'h004;
  localparam logic [12:0] REG_CTRL         = 13'h008;
  localparam logic [12:0] REG_STATUS       = 13'h00C;
  localparam logic [12:0] REG_ROUND_CYCLES = 13'h010;
  localparam logic [12:0] REG_FOUND        = 13'h014;
  localparam logic [12:0] REG_STEER        = 13'h018;
  localparam logic [12:0] REG_DRIFT        = 13'h01C;
  localparam logic [12:0] REG_DPLL_STATUS  = 13'h020;
  localparam logic [12:0] REG_EVENT_COUNT  = 13'h024;
  localparam logic [12:0] REG_WINDOW_TS    = 13'h028;
  localparam logic [12:0] REG_SWITCH_COUNT = 13'h02C;
  localparam logic [12:0] REG_LOG_STATE    = 13'h040;
  localparam logic [12:0] REG_SWITCH_SEL   = 13'h080;
  localparam logic [12:0] REG_SWITCH_TIME  = 13'h084;
  localparam logic [12:0] SRCTAB_BASE      = 13'h0400;
  localparam logic [12:0] REPLICA_BASE     = 13'h0800;
  localparam logic [12:0] LOG_BASE         = 13'h1000;

  // Register values
  localparam logic [31:0] ID_VALUE     = 32'h5249_4253;
  localparam logic [31:0] CTRL_RESET   = 32'h0004_0200;
  localparam logic [31:0] CTRL_FIELDS  = 32'h007F_0F01;
  localparam logic [31:0] STATUS_RESET = 32'h0000_0020;

  // Switch record: four slots of a selection word and a time, eight bytes apart
  localparam int SWITCH_SLOTS   = 4;
  localparam int SWITCH_STRIDE  = 8;
  localparam int COUNT_MODULUS  = 4096;
  localparam int RESETS_MODULUS = 16;

  // STATUS fields
  localparam int ST_SELECTED_VALID = 4;
  localparam int ST_HOLDOVER       = 5;
  localparam int ST_PHASED         = 6;
  localparam int ST_WINDOW_FULL    = 7;
  localparam int ST_ROUND_ACTIVE   = 8;

  // Decode of a word access: 0 register, 1 source table, 2 replica, 3 log, -1 unmapped
  function automatic int region_of(logic [12:0] addr);
    if (addr < 13'h0100) begin
      if (addr <= REG_SWITCH_COUNT)
        return 0;
      if (addr >= REG_LOG_STATE && addr < REG_SWITCH_SEL + 13'(SWITCH_SLOTS * SWITCH_STRIDE))
        return 0;
      return -1;
    end
    if (addr < 13'h0400)
      return -1;
    if (addr < 13'h0800)
      return 1;
    if (addr < 13'h1000)
      return 2;
    return 3;
  endfunction

  // Registers of the switch record, which release 1.2 adds
  function automatic bit switch_register(logic [12:0] addr);
    if (addr == REG_SWITCH_COUNT)
      return 1'b1;
    return addr >= REG_SWITCH_SEL && addr < REG_SWITCH_SEL + 13'(SWITCH_SLOTS * SWITCH_STRIDE) && addr[1:0] == 2'b00;
  endfunction

  // Registers that a write leaves unchanged
  function automatic bit read_only(logic [12:0] addr);
    return region_of(addr) == 0 && addr != REG_CTRL;
  endfunction

  // Transfers that must end in a two-cycle ERROR whatever the state
  function automatic bit decode_error(logic [12:0] addr, bit write, logic [2:0] size);
    if (size != 3'd2)
      return 1'b1;
    if (addr[1:0] != 2'b00)
      return 1'b1;
    if (region_of(addr) < 0)
      return 1'b1;
    if (write && region_of(addr) == 3)
      return 1'b1;
    return 1'b0;
  endfunction

  // Arrival in 1/16 cycle of a path at pos (1/64 sample) in a window whose local time is ts
  function automatic logic [31:0] arrival(logic [31:0] ts, logic signed [15:0] pos, logic [31:0] prop_delay);
    longint scaled;
    scaled = 125 * longint'(pos) + 24;

    // Round towards minus infinity, as the specification's floor does
    if (scaled < 0)
      scaled = -((-scaled + 47) / 48);
    else
      scaled = scaled / 48;
    return ts + 32'(scaled) - prop_delay;
  endfunction

  // Window local time from the stamps of its first 256 samples
  function automatic logic [31:0] window_time(input logic [31:0] stamps[256]);
    longint sum;
    longint offset;
    sum = 0;
    for (int i = 0; i < 256; i++)
      sum += longint'({32'd0, stamps[i] - stamps[0]});
    offset = (sum - 340000) >>> 4;
    return (stamps[0] << 4) + 32'(offset);
  endfunction

  // Smallest period that the drift fit accepts, in 1/16 cycle
  localparam logic [31:0] FIT_MIN_PERIOD = 32'd65536;

  // Holdover drift fit over entries in age order, oldest first, on the gaps between them
  function automatic bit drift_fit(input logic [31:0] entries[64], input int count,
                                   input logic [31:0] period, output logic [31:0] drift,
                                   output logic signed [127:0] denominator);
    logic signed [127:0] sum_n;
    logic signed [127:0] sum_r;
    logic signed [127:0] sum_nr;
    logic signed [127:0] sum_nn;
    logic signed [127:0] numerator;
    logic signed [127:0] quotient;
    logic signed [127:0] wide_period;
    logic signed [127:0] n;
    logic signed [127:0] r;
    logic [63:0] gap;
    logic [63:0] periods;

    drift = 32'd0;
    denominator = 0;
    if (period < FIT_MIN_PERIOD)
      return 1'b0;
    wide_period = $signed({96'd0, period});

    // Accumulate whole periods and residuals from the oldest entry on
    n = 0;
    r = 0;
    sum_n = 0;
    sum_r = 0;
    sum_nr = 0;
    sum_nn = 0;
    for (int i = 1; i < count; i++) begin
      gap = {32'd0, entries[i] - entries[i - 1]};
      periods = (gap + {33'd0, period[31:1]}) / {32'd0, period};
      n = n + $signed({64'd0, periods});
      r = r + $signed({64'd0, gap}) - $signed({64'd0, periods}) * wide_period;
      sum_n = sum_n + n;
      sum_r = sum_r + r;
      sum_nr = sum_nr + n * r;
      sum_nn = sum_nn + n * n;
    end
    denominator = count * sum_nn - sum_n * sum_n;
    if (denominator <= 0)
      return 1'b0;
    numerator = 256 * (count * sum_nr - sum_n * sum_r);
    quotient = numerator / denominator;

    // Saturate to 32 bits
    if (quotient > 128'sd2147483647)
      drift = 32'h7FFF_FFFF;
    else if (quotient < -128'sd2147483648)
      drift = 32'h8000_0000;
    else
      drift = quotient[31:0];
    return 1'b1;
  endfunction

endpackage
