// Correlator against release 3.0

`define SAME(path) (previous.path == current.path)
`define LANE(path) group[lane / 8].lane[lane % 8].u_lane.path

module lanes_seq_miter #(
  parameter int LANES = 80
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        rst_clkgen_n,
  input  logic        scan_mode,
  input  logic        div_sync,
  input  logic        cfg_run,
  input  logic        win_full,
  input  logic [31:0] win_rd_data,
  input  logic [31:0] rep_rd_data,
  input  logic        par_valid,
  input  logic [3:0]  par_source,
  input  logic [3:0]  par_replica
);

  localparam int GROUPS = LANES / 8;
  localparam int FIRST_SLOT = LANES - 1;

  // Hold both resets in the first cycle
  logic started = 1'b0;
  logic corr_reset_n;

  always_ff @(posedge clk_core) begin
    started <= 1'b1;
  end

  assign corr_reset_n = rst_core_n & started;

  // Phase flags as the block makes them
  logic div2_next;
  logic div2_first;

  ribs_clkgen u_clkgen (
    .clk_core        (clk_core),
    .clk_rx          (1'b0),
    .hclk            (1'b0),
    .rst_core_n      (rst_clkgen_n & started),
    .rst_rx_n        (1'b1),
    .rst_hclk_n      (1'b1),
    .div_sync        (div_sync),
    .scan_mode       (scan_mode & started),
    .clk_div2        (),
    .clk_div4        (),
    .clk_rx_tree     (),
    .hclk_tree       (),
    .rst_core_sync_n (),
    .rst_div2_n      (),
    .rst_div4_n      (),
    .rst_rx_sync_n   (),
    .rst_hclk_sync_n (),
    .rst_rx_div2_n   (),
    .rst_core_rx_n   (),
    .rst_core_port_n (),
    .rst_div2_port_n (),
    .rst_div4_port_n (),
    .div2_next       (div2_next),
    .div4_next       (),
    .div2_first      (div2_first),
    .div4_first      (),
    .phased          (),
    .core_gray       ()
  );

  // Both correlators on the same inputs
  // scan_en is held at 0. With it high the slot counter can pass the first slot without a slot,
  // so a pass keeps sums that a reset left apart, which only the scan shift can do.
  logic        previous_round_start;
  logic        previous_win_rd_en;
  logic [8:0]  previous_win_rd_addr;
  logic        previous_rep_rd_en;
  logic [8:0]  previous_rep_rd_addr;
  logic [3:0]  previous_cur_source;
  logic        previous_round_active;
  logic [31:0] previous_round_cycles;
  logic        previous_unl_valid;
  logic [17:0] previous_unl_i;
  logic [17:0] previous_unl_q;
  logic [3:0]  previous_unl_source;
  logic        previous_unl_first;
  logic        previous_unl_last;

  logic        current_round_start;
  logic        current_win_rd_en;
  logic [8:0]  current_win_rd_addr;
  logic        current_rep_rd_en;
  logic [8:0]  current_rep_rd_addr;
  logic [3:0]  current_cur_source;
  logic        current_round_active;
  logic [31:0] current_round_cycles;
  logic        current_unl_valid;
  logic [17:0] current_unl_i;
  logic [17:0] current_unl_q;
  logic [3:0]  current_unl_source;
  logic        current_unl_first;
  logic        current_unl_last;

  ribs_corr_3_0 #(.LANES(LANES)) previous (
    .clk_core     (clk_core),
    .rst_core_n   (corr_reset_n),
    .scan_en      (1'b0),
    .div2_next    (div2_next),
    .div2_first   (div2_first),
    .cfg_run      (cfg_run),
    .win_full     (win_full),
    .round_start  (previous_round_start),
    .win_rd_en    (previous_win_rd_en),
    .win_rd_addr  (previous_win_rd_addr),
    .win_rd_data  (win_rd_data),
    .rep_rd_en    (previous_rep_rd_en),
    .rep_rd_addr  (previous_rep_rd_addr),
    .rep_rd_data  (rep_rd_data),
    .cur_source   (previous_cur_source),
    .par_valid    (par_valid),
    .par_source   (par_source),
    .par_replica  (par_replica),
    .round_active (previous_round_active),
    .round_cycles (previous_round_cycles),
    .unl_valid    (previous_unl_valid),
    .unl_i        (previous_unl_i),
    .unl_q        (previous_unl_q),
    .unl_source   (previous_unl_source),
    .unl_first    (previous_unl_first),
    .unl_last     (previous_unl_last)
  );

  ribs_corr #(.LANES(LANES)) current (
    .clk_core     (clk_core),
    .rst_core_n   (corr_reset_n),
    .rst_port_n   (corr_reset_n),
    .scan_en      (1'b0),
    .div2_next    (div2_next),
    .div2_first   (div2_first),
    .cfg_run      (cfg_run),
    .win_full     (win_full),
    .round_start  (current_round_start),
    .win_rd_en    (current_win_rd_en),
    .win_rd_addr  (current_win_rd_addr),
    .win_rd_data  (win_rd_data),
    .rep_rd_en    (current_rep_rd_en),
    .rep_rd_addr  (current_rep_rd_addr),
    .rep_rd_data  (rep_rd_data),
    .cur_source   (current_cur_source),
    .par_valid    (par_valid),
    .par_source   (par_source),
    .par_replica  (par_replica),
    .round_active (current_round_active),
    .round_cycles (current_round_cycles),
    .unl_valid    (current_unl_valid),
    .unl_i        (current_unl_i),
    .unl_q        (current_unl_q),
    .unl_source   (current_unl_source),
    .unl_first    (current_unl_first),
    .unl_last     (current_unl_last)
  );

  // Start both copies in one state
  // Registers without a reset take one unconstrained value in both, except the lane sums, which
  // start free in each, since the first pass clears them before any copy.
  logic              start_same;
  logic [GROUPS-1:0] start_groups;
  logic [LANES-1:0]  start_lanes;

  for (genvar g = 0; g < GROUPS; g++) begin : start_group
    assign start_groups[g] = `SAME(group[g].chip) && `SAME(group[g].carry);
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : start_lane
    assign start_lanes[lane] = `SAME(`LANE(chip)) && `SAME(`LANE(sample)) && `SAME(`LANE(term_i))
                               && `SAME(`LANE(term_q)) && `SAME(`LANE(unload));
  end

  assign start_same = `SAME(word) && `SAME(chip_shift) && `SAME(sample_root) && `SAME(sample_delay)
                      && `SAME(chip_stage1) && `SAME(chip_stage2) && `SAME(unl_i) && `SAME(unl_q)
                      && &start_groups && &start_lanes;

  // Compare every output
  logic [13:0] outputs_same;

  assign outputs_same = {previous_round_start == current_round_start,
                         previous_win_rd_en == current_win_rd_en,
                         previous_win_rd_addr == current_win_rd_addr,
                         previous_rep_rd_en == current_rep_rd_en,
                         previous_rep_rd_addr == current_rep_rd_addr,
                         previous_cur_source == current_cur_source,
                         previous_round_active == current_round_active,
                         previous_round_cycles == current_round_cycles,
                         previous_unl_valid == current_unl_valid,
                         previous_unl_i == current_unl_i,
                         previous_unl_q == current_unl_q,
                         previous_unl_source == current_unl_source,
                         previous_unl_first == current_unl_first,
                         previous_unl_last == current_unl_last};

  // Flags of release 3.0
  logic [9:0] slot_index;
  logic [2:0] first_stage;
  logic [3:0] copy_stage;
  logic       first;

  assign slot_index = previous.slot_index;
  assign first_stage = previous.first_stage;
  assign copy_stage = previous.copy_stage;
  assign first = previous.group[0].first;

  // Registers of the sequencer and the front
  // The 4.0 first_stage is the 3.0 one without its last bit, and every group's restart flag
  // equals that last bit.
  logic [5:0] registers_same;

  assign registers_same = {`SAME(round_state) && `SAME(tail_count) && `SAME(read_pass)
                           && `SAME(read_word) && `SAME(pass_armed) && `SAME(win_asked)
                           && `SAME(win_arrived) && `SAME(round_timer),
                           `SAME(replica_pass) && `SAME(replica_word) && `SAME(replica_busy),
                           `SAME(word) && `SAME(slots_left) && `SAME(slot_index) && `SAME(advance),
                           `SAME(chip_shift) && `SAME(sample_root) && `SAME(sample_delay)
                           && `SAME(chip_stage1) && `SAME(chip_stage2) && `SAME(copy_stage),
                           `SAME(unload_left) && `SAME(copy_pass) && `SAME(unload_pass),
                           current.first_stage == first_stage[1:0]};

  // Group registers
  // Every group's flags load from the same stage on the same edges, so each group's first flag
  // equals group 0's and its copy flag equals copy_stage[3].
  logic [GROUPS-1:0] groups_same;

  for (genvar g = 0; g < GROUPS; g++) begin : same_group
    assign groups_same[g] = `SAME(group[g].chip) && `SAME(group[g].carry) && `SAME(group[g].copy)
                            && current.group[g].restart == first_stage[2]
                            && previous.group[g].first == first
                            && previous.group[g].copy == copy_stage[3];
  end

  // Lane registers
  // The 4.0 sums are 0 while the 3.0 first flag is high, and equal in every other cycle, except
  // after a reset, until the next pass clears both. No copy comes while they differ.
  logic clear_pending;
  logic copy_idle;
  logic [LANES-1:0] lanes_same;

  assign clear_pending = (first_stage == 3'd0 && !first && slot_index <= 10'(FIRST_SLOT))
                         || first_stage != 3'd0;
  assign copy_idle = copy_stage == 4'd0;

  for (genvar lane = 0; lane < LANES; lane++) begin : same_lane
    assign lanes_same[lane] = `SAME(`LANE(chip)) && `SAME(`LANE(sample)) && `SAME(`LANE(term_i))
                              && `SAME(`LANE(term_q)) && `SAME(`LANE(unload))
                              && ((`SAME(`LANE(sum_i)) && `SAME(`LANE(sum_q)) && !first)
                                  || (first && current.`LANE(sum_i) == 18'd0
                                      && current.`LANE(sum_q) == 18'd0)
                                  || (copy_idle && clear_pending));
  end

  // Control invariants of release 3.0
  // Bit 6: never both phase flags in one cycle, so the array is held only in a cycle without a
  // slot (bit 5). Bits 4 to 1 follow the first-chip pulse from its slot to the groups, one stage
  // a front edge, and bit 0 the copy pulse from its slot, which is never near the first.
  logic [6:0] control;

  assign control[6] = !(div2_next && div2_first);
  assign control[5] = previous.advance || previous.slots_left == 2'd0;
  assign control[4] = !first_stage[0] || (slot_index == 10'(FIRST_SLOT + 1)
                                          && first_stage[2:1] == 2'd0 && !first);
  assign control[3] = !first_stage[1] || (slot_index >= 10'(FIRST_SLOT + 1)
                                          && slot_index <= 10'(FIRST_SLOT + 2)
                                          && first_stage[2] == 1'b0 && first_stage[0] == 1'b0
                                          && !first);
  assign control[2] = !first_stage[2] || (slot_index >= 10'(FIRST_SLOT + 1)
                                          && slot_index <= 10'(FIRST_SLOT + 3)
                                          && first_stage[1:0] == 2'd0 && !first);
  assign control[1] = !first || (slot_index >= 10'(FIRST_SLOT + 1)
                                 && slot_index <= 10'(FIRST_SLOT + 4) && first_stage == 3'd0);
  assign control[0] = (!copy_stage[0] || slot_index == 10'd0)
                      && (!copy_stage[1] || slot_index <= 10'd1)
                      && (!copy_stage[2] || slot_index <= 10'd2)
                      && (!copy_stage[3] || slot_index <= 10'd3);

  lanes_seq_checks u_checks (
    .started        (started),
    .start_same     (start_same),
    .outputs_same   (outputs_same),
    .registers_same (registers_same),
    .groups_same    (groups_same),
    .lanes_same     (lanes_same),
    .control        (control)
  );

endmodule
