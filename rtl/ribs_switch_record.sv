// Selection switch record

module ribs_switch_record (
  input  logic        clk_div4,
  input  logic        rst_div4_n,
  input  logic        scan_en,

  input  logic [3:0]  sel_source,
  input  logic        sel_valid,
  input  logic [27:0] core_time,

  input  logic        target_req,
  input  logic [10:0] target_addr,
  output logic [31:0] record_rdata
);

  // Register words
  localparam logic [10:0] WORD_SWITCH_COUNT = 11'h00B;
  localparam logic [7:0]  WORD_SWITCH_SLOTS = 8'h04;

  // Selection before the last edge, and core_time of the cycle that ended on it
  logic [3:0]  source_delayed;
  logic        valid_delayed;
  logic [27:0] time_sample;

  // Count and ring of the last four changes
  // The multiple-driver lint check is off for the slot arrays, because the linter takes an
  // array as one signal and each slot loads on its own gated clock.
  logic [11:0] change_count;
  /* verilator lint_off MULTIDRIVEN */
  logic [3:0]  slot_source [4];
  logic        slot_valid [4];
  logic [27:0] slot_time [4];
  /* verilator lint_on MULTIDRIVEN */

  logic        change;
  logic [11:0] count_next;
  logic [1:0]  read_slot;
  logic        clk_count;

  // Find a change of the selection
  // Entering and leaving holdover count, and a new source counts only while both selections
  // are valid.
  assign change = sel_valid != valid_delayed
                  || (sel_valid && valid_delayed && sel_source != source_delayed);
  assign count_next = change_count + 12'd1;

  // Follow the selection and core_time
  // core_time is a clk_core register, sampled on every clk_div4 edge as a single-cycle path.
  always_ff @(posedge clk_div4 or negedge rst_div4_n) begin
    if (!rst_div4_n) begin
      source_delayed <= 4'd0;
      valid_delayed <= 1'b0;
      time_sample <= 28'd0;
    end else begin
      source_delayed <= sel_source;
      valid_delayed <= sel_valid;
      time_sample <= core_time;
    end
  end

  // Count the changes
  clock_gate #(.DRIVE(1)) u_count_gate (
    .CLK  (clk_div4),
    .EN   (change),
    .TE   (scan_en),
    .GCLK (clk_count)
  );

  always_ff @(posedge clk_count or negedge rst_div4_n) begin
    if (!rst_div4_n) begin
      change_count <= 12'd0;
    end else begin
      change_count <= count_next;
    end
  end

  // Write change k into slot k mod 4
  for (genvar k = 0; k < 4; k++) begin : g_slot
    logic slot_write;
    logic clk_slot;

    assign slot_write = change && count_next[1:0] == 2'(k);

    clock_gate #(.DRIVE(2)) u_slot_gate (
      .CLK  (clk_div4),
      .EN   (slot_write),
      .TE   (scan_en),
      .GCLK (clk_slot)
    );

    always_ff @(posedge clk_slot or negedge rst_div4_n) begin
      if (!rst_div4_n) begin
        slot_source[k] <= 4'd0;
        slot_valid[k] <= 1'b0;
        slot_time[k] <= 28'd0;
      end else begin
        slot_source[k] <= sel_source;
        slot_valid[k] <= sel_valid;
        slot_time[k] <= time_sample;
      end
    end
  end

  // Read the record
  // The read data is 0 outside a register access to the record, so that it can be ORed onto
  // the register block's read data before or after the bridge's capture enable.
  assign read_slot = target_addr[2:1];

  always_comb begin
    record_rdata = 32'h0;
    if (target_req && target_addr == WORD_SWITCH_COUNT) begin
      record_rdata = {20'h0, change_count};
    end else if (target_req && target_addr[10:3] == WORD_SWITCH_SLOTS && target_addr[0]) begin
      record_rdata = {slot_time[read_slot], 4'h0};
    end else if (target_req && target_addr[10:3] == WORD_SWITCH_SLOTS) begin
      record_rdata = {27'h0, slot_valid[read_slot], slot_source[read_slot]};
    end
  end

  // One change per selection update
  assert property (@(posedge clk_div4) disable iff (!rst_div4_n)
    change |=> !change);

endmodule
