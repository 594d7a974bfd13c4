// Holdover fit proof against release 3.0

module fit_formal #(
  parameter int ENTRIES = 2,
  parameter int LAST_CYCLE = 300
) (
  input  logic clk
);

  // Free log contents and period, fixed for the run
  // Each is a register that only holds, so its free start value stays for the whole trace.
  logic [31:0]              period;
  logic [ENTRIES-1:0][31:0] entry;
  logic [5:0]               write_pointer;
  logic [3:0]               source;
  logic [31:0]              arrival;
  (* anyseq *) logic [31:0] noise_new;
  (* anyseq *) logic [31:0] noise_old;

  always_ff @(posedge clk) begin
    period <= period;
    entry <= entry;
    write_pointer <= write_pointer;
    source <= source;
    arrival <= arrival;
  end

  // Count cycles, with the reset in the first
  logic [9:0] cycle = '0;
  logic       rst_n;

  always_ff @(posedge clk) begin
    if (cycle != 10'h3ff) begin
      cycle <= cycle + 10'd1;
    end
  end

  assign rst_n = cycle != 10'd0;

  // One round of one qualified source, which is taken and fitted
  logic tr_valid;

  assign tr_valid = cycle == 10'd2;

  // Log reads, answered two cycles after the request
  logic        lr_req_new;
  logic        lr_req_old;
  logic [3:0]  lr_source_new;
  logic [3:0]  lr_source_old;
  logic [5:0]  lr_slot_new;
  logic [5:0]  lr_slot_old;
  logic [3:0]  ls_source_new;
  logic [3:0]  ls_source_old;
  logic [1:0]  reading_new = '0;
  logic [1:0]  reading_old = '0;
  logic [5:0]  read_slot_new;
  logic [5:0]  read_slot_old;
  logic [31:0] lr_data_new;
  logic [31:0] lr_data_old;
  logic [5:0]  first_slot;

  assign first_slot = write_pointer - 6'(ENTRIES);

  function automatic logic [31:0] stored(input logic [5:0] slot, input logic [31:0] noise);
    for (int index = 0; index < ENTRIES; index++) begin
      if (slot == first_slot + 6'(index)) begin
        return entry[index];
      end
    end
    return noise;
  endfunction

  always_ff @(posedge clk) begin
    reading_new <= {reading_new[0], lr_req_new};
    reading_old <= {reading_old[0], lr_req_old};
    if (lr_req_new) begin
      read_slot_new <= lr_slot_new;
    end
    if (lr_req_old) begin
      read_slot_old <= lr_slot_old;
    end
  end

  assign lr_data_new = reading_new[1] ? stored(read_slot_new, noise_new) : noise_new;
  assign lr_data_old = reading_old[1] ? stored(read_slot_old, noise_old) : noise_old;

  // Both designs
  logic [31:0] drift_new;
  logic [31:0] drift_old;
  logic [31:0] steer_new;
  logic [31:0] steer_old;

  ribs_select u_new (
    .clk_div4 (clk), .rst_div4_n (rst_n), .scan_en (1'b0), .phased (1'b1),
    .cfg_hyst (4'd1), .cfg_min_count (7'd0),
    .tr_valid (tr_valid), .tr_source (source), .tr_found (1'b1), .tr_qualified (1'b1),
    .tr_arrival (arrival), .tr_stratum (4'd1), .tr_period (period), .tr_last (1'b1),
    .lr_req (lr_req_new), .lr_source (lr_source_new), .lr_slot (lr_slot_new),
    .lr_done (reading_new[1]), .lr_data (lr_data_new),
    .ls_source (ls_source_new), .ls_count (ls_source_new == source ? 7'(ENTRIES) : 7'd0),
    .ls_wptr (write_pointer),
    .dpll_lock (1'b0), .dpll_phase_err (24'd0),
    .dpll_steer (steer_new), .dpll_stratum (), .dpll_holdover (),
    .sel_source (), .sel_valid (), .holdover (), .drift (drift_new),
    .found_mask (), .qualified_mask (), .round_count (), .dpll_status ()
  );

  ribs_select_3_0 u_old (
    .clk_div4 (clk), .rst_div4_n (rst_n), .scan_en (1'b0), .phased (1'b1),
    .cfg_hyst (4'd1), .cfg_min_count (7'd0),
    .tr_valid (tr_valid), .tr_source (source), .tr_found (1'b1), .tr_qualified (1'b1),
    .tr_arrival (arrival), .tr_stratum (4'd1), .tr_period (period), .tr_last (1'b1),
    .lr_req (lr_req_old), .lr_source (lr_source_old), .lr_slot (lr_slot_old),
    .lr_done (reading_old[1]), .lr_data (lr_data_old),
    .ls_source (ls_source_old), .ls_count (ls_source_old == source ? 7'(ENTRIES) : 7'd0),
    .ls_wptr (write_pointer),
    .dpll_lock (1'b0), .dpll_phase_err (24'd0),
    .dpll_steer (steer_old), .dpll_stratum (), .dpll_holdover (),
    .sel_source (), .sel_valid (), .holdover (), .drift (drift_old),
    .found_mask (), .qualified_mask (), .round_count (), .dpll_status ()
  );

  // Compare once both fits have ended
  // A fit of two entries loads its drift by cycle 254 here and by cycle 247 in release 3.0, so
  // the last cycle compares the drift that each loaded and the steering word of the round.
  always_comb begin
    if (cycle == 10'(LAST_CYCLE)) begin
      assert (drift_new == drift_old);
      assert (steer_new == steer_old);
      cover (drift_new != 32'd0);
    end
  end

endmodule
