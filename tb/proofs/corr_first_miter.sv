// Correlator against survivor 26

`define SAME(path) (gold.path == mutant.path)

module corr_first_miter #(
  parameter int LANES = 80,
  parameter int GROUP = 4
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
  // The correlator is proved with the clock generator's flags, not free ones, because with
  // div2_next and div2_first high in one cycle a slot can fall on a held cycle and lose the
  // first-chip pulse of a pass.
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

  // Both copies on the same inputs
  // scan_en is held at 0. With it high the slot counter can pass the first slot without a slot,
  // so a pass keeps sums that the reset left apart, which only the scan shift can do.
  logic        gold_round_start;
  logic        gold_win_rd_en;
  logic [8:0]  gold_win_rd_addr;
  logic        gold_rep_rd_en;
  logic [8:0]  gold_rep_rd_addr;
  logic [3:0]  gold_cur_source;
  logic        gold_round_active;
  logic [31:0] gold_round_cycles;
  logic        gold_unl_valid;
  logic [17:0] gold_unl_i;
  logic [17:0] gold_unl_q;
  logic [3:0]  gold_unl_source;
  logic        gold_unl_first;
  logic        gold_unl_last;

  logic        mutant_round_start;
  logic        mutant_win_rd_en;
  logic [8:0]  mutant_win_rd_addr;
  logic        mutant_rep_rd_en;
  logic [8:0]  mutant_rep_rd_addr;
  logic [3:0]  mutant_cur_source;
  logic        mutant_round_active;
  logic [31:0] mutant_round_cycles;
  logic        mutant_unl_valid;
  logic [17:0] mutant_unl_i;
  logic [17:0] mutant_unl_q;
  logic [3:0]  mutant_unl_source;
  logic        mutant_unl_first;
  logic        mutant_unl_last;

  ribs_corr #(.LANES(LANES)) gold (
    .clk_core     (clk_core),
    .rst_core_n   (corr_reset_n),
    .rst_port_n   (corr_reset_n),
    .scan_en      (1'b0),
    .div2_next    (div2_next),
    .div2_first   (div2_first),
    .cfg_run      (cfg_run),
    .win_full     (win_full),
    .round_start  (gold_round_start),
    .win_rd_en    (gold_win_rd_en),
    .win_rd_addr  (gold_win_rd_addr),
    .win_rd_data  (win_rd_data),
    .rep_rd_en    (gold_rep_rd_en),
    .rep_rd_addr  (gold_rep_rd_addr),
    .rep_rd_data  (rep_rd_data),
    .cur_source   (gold_cur_source),
    .par_valid    (par_valid),
    .par_source   (par_source),
    .par_replica  (par_replica),
    .round_active (gold_round_active),
    .round_cycles (gold_round_cycles),
    .unl_valid    (gold_unl_valid),
    .unl_i        (gold_unl_i),
    .unl_q        (gold_unl_q),
    .unl_source   (gold_unl_source),
    .unl_first    (gold_unl_first),
    .unl_last     (gold_unl_last)
  );

  ribs_corr_mutant #(.LANES(LANES)) mutant (
    .clk_core     (clk_core),
    .rst_core_n   (corr_reset_n),
    .rst_port_n   (corr_reset_n),
    .scan_en      (1'b0),
    .div2_next    (div2_next),
    .div2_first   (div2_first),
    .cfg_run      (cfg_run),
    .win_full     (win_full),
    .round_start  (mutant_round_start),
    .win_rd_en    (mutant_win_rd_en),
    .win_rd_addr  (mutant_win_rd_addr),
    .win_rd_data  (win_rd_data),
    .rep_rd_en    (mutant_rep_rd_en),
    .rep_rd_addr  (mutant_rep_rd_addr),
    .rep_rd_data  (rep_rd_data),
    .cur_source   (mutant_cur_source),
    .par_valid    (par_valid),
    .par_source   (par_source),
    .par_replica  (par_replica),
    .round_active (mutant_round_active),
    .round_cycles (mutant_round_cycles),
    .unl_valid    (mutant_unl_valid),
    .unl_i        (mutant_unl_i),
    .unl_q        (mutant_unl_q),
    .unl_source   (mutant_unl_source),
    .unl_first    (mutant_unl_first),
    .unl_last     (mutant_unl_last)
  );

  // Start both copies in one state
  // Only the registers without a reset need this. They take one unconstrained value in both
  // copies, the reset in the first cycle sets the rest, and the mutant's register is left free.
  logic              start_same;
  logic [GROUPS-1:0] start_groups;
  logic [LANES-1:0]  start_lanes;

  for (genvar g = 0; g < GROUPS; g++) begin : start_group
    assign start_groups[g] = `SAME(group[g].chip) && `SAME(group[g].carry);
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : start_lane
    assign start_lanes[lane] = `SAME(group[lane / 8].lane[lane % 8].u_lane.chip)
                               && `SAME(group[lane / 8].lane[lane % 8].u_lane.sample)
                               && `SAME(group[lane / 8].lane[lane % 8].u_lane.term_i)
                               && `SAME(group[lane / 8].lane[lane % 8].u_lane.term_q)
                               && `SAME(group[lane / 8].lane[lane % 8].u_lane.sum_i)
                               && `SAME(group[lane / 8].lane[lane % 8].u_lane.sum_q)
                               && `SAME(group[lane / 8].lane[lane % 8].u_lane.unload);
  end

  assign start_same = `SAME(word) && `SAME(chip_shift) && `SAME(sample_root) && `SAME(sample_delay)
                      && `SAME(chip_stage1) && `SAME(chip_stage2) && `SAME(unl_i) && `SAME(unl_q)
                      && &start_groups && &start_lanes;

  // Compare every output
  logic [13:0] outputs_same;

  assign outputs_same = {gold_round_start == mutant_round_start,
                         gold_win_rd_en == mutant_win_rd_en,
                         gold_win_rd_addr == mutant_win_rd_addr,
                         gold_rep_rd_en == mutant_rep_rd_en,
                         gold_rep_rd_addr == mutant_rep_rd_addr,
                         gold_cur_source == mutant_cur_source,
                         gold_round_active == mutant_round_active,
                         gold_round_cycles == mutant_round_cycles,
                         gold_unl_valid == mutant_unl_valid,
                         gold_unl_i == mutant_unl_i,
                         gold_unl_q == mutant_unl_q,
                         gold_unl_source == mutant_unl_source,
                         gold_unl_first == mutant_unl_first,
                         gold_unl_last == mutant_unl_last};

  // Registers outside the changed cone
  // Every register but the group's restart flag, its lane sums and the unload chain has one
  // next-state function in both copies, so the two stay equal.
  logic [4:0]        registers_same;
  logic [GROUPS-1:0] groups_same;
  logic [LANES-1:0]  lanes_same;

  assign registers_same = {`SAME(round_state) && `SAME(tail_count) && `SAME(read_pass)
                           && `SAME(read_word) && `SAME(pass_armed) && `SAME(win_asked)
                           && `SAME(win_arrived) && `SAME(round_timer),
                           `SAME(replica_pass) && `SAME(replica_word) && `SAME(replica_busy),
                           `SAME(word) && `SAME(slots_left) && `SAME(slot_index) && `SAME(advance),
                           `SAME(chip_shift) && `SAME(sample_root) && `SAME(sample_delay)
                           && `SAME(chip_stage1) && `SAME(chip_stage2) && `SAME(first_stage)
                           && `SAME(copy_stage),
                           `SAME(unload_left) && `SAME(copy_pass) && `SAME(unload_pass)};

  for (genvar g = 0; g < GROUPS; g++) begin : same_group
    assign groups_same[g] = `SAME(group[g].chip) && `SAME(group[g].carry) && `SAME(group[g].copy)
                            && (g == GROUP || `SAME(group[g].restart));
  end

  // The unload registers are equal in every lane, the sums outside the group
  for (genvar lane = 0; lane < LANES; lane++) begin : same_lane
    assign lanes_same[lane] = `SAME(group[lane / 8].lane[lane % 8].u_lane.chip)
                              && `SAME(group[lane / 8].lane[lane % 8].u_lane.sample)
                              && `SAME(group[lane / 8].lane[lane % 8].u_lane.term_i)
                              && `SAME(group[lane / 8].lane[lane % 8].u_lane.term_q)
                              && `SAME(group[lane / 8].lane[lane % 8].u_lane.unload)
                              && (lane / 8 == GROUP
                                  || (`SAME(group[lane / 8].lane[lane % 8].u_lane.sum_i)
                                      && `SAME(group[lane / 8].lane[lane % 8].u_lane.sum_q)));
  end

  // Flags of the group, read in the original
  logic [9:0] slot_index;
  logic [1:0] first_stage;
  logic [3:0] copy_stage;
  logic       restart;
  logic       copy;
  logic       clear_pending;
  logic       copy_idle;

  assign slot_index = gold.slot_index;
  assign first_stage = gold.first_stage;
  assign copy_stage = gold.copy_stage;
  assign restart = gold.group[GROUP].restart;
  assign copy = gold.group[GROUP].copy;

  // The first-chip pulse of the pass is still to come, or on its way to the group
  assign clear_pending = (first_stage == 2'd0 && !restart && slot_index <= 10'(FIRST_SLOT))
                         || first_stage != 2'd0 || restart;
  assign copy_idle = copy_stage == 4'd0 && !copy;

  // Control invariants
  // Bit 5: never both phase flags in one cycle, so the array is held only in a cycle without a
  // slot (bit 4). Bits 3 to 1 follow the first-chip pulse from its slot to the group, one stage
  // a front edge. Bit 0: the mutant's flag differs only while the reset is asserted.
  logic [5:0] control;

  assign control[5] = !(div2_next && div2_first);
  assign control[4] = gold.advance || gold.slots_left == 2'd0;
  assign control[3] = !first_stage[0] || (slot_index == 10'(FIRST_SLOT + 1)
                                          && !first_stage[1] && !restart);
  assign control[2] = !first_stage[1] || (slot_index >= 10'(FIRST_SLOT + 1)
                                          && slot_index <= 10'(FIRST_SLOT + 2)
                                          && !first_stage[0] && !restart);
  assign control[1] = !restart || (slot_index >= 10'(FIRST_SLOT + 1)
                                   && slot_index <= 10'(FIRST_SLOT + 3) && first_stage == 2'd0);
  assign control[0] = `SAME(group[GROUP].restart) || !corr_reset_n;

  // Sums of the group differ only before the pulse clears them, and no copy comes first
  logic [7:0] cleared;

  for (genvar lane = 0; lane < 8; lane++) begin : cleared_lane
    assign cleared[lane] = (`SAME(group[GROUP].lane[lane].u_lane.sum_i)
                            && `SAME(group[GROUP].lane[lane].u_lane.sum_q))
                           || (copy_idle && clear_pending);
  end

  corr_checks u_checks (
    .started        (started),
    .start_same     (start_same),
    .outputs_same   (outputs_same),
    .registers_same (registers_same),
    .groups_same    (groups_same),
    .lanes_same     (lanes_same),
    .control        (control),
    .cleared        (cleared)
  );

endmodule
