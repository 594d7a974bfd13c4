// Correlator array and pass sequencer

module ribs_corr #(
  parameter int LANES = 64
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        rst_port_n,
  input  logic        scan_en,
  input  logic        div2_next,
  input  logic        div2_first,
  input  logic        cfg_run,
  input  logic        win_full,
  output logic        round_start,
  output logic        win_rd_en,
  output logic [8:0]  win_rd_addr,
  input  logic [31:0] win_rd_data,
  output logic        rep_rd_en,
  output logic [8:0]  rep_rd_addr,
  input  logic [31:0] rep_rd_data,
  output logic [3:0]  cur_source,
  input  logic        par_valid,
  input  logic [3:0]  par_source,
  input  logic [3:0]  par_replica,
  output logic        round_active,
  output logic [31:0] round_cycles,
  output logic        unl_valid,
  output logic [17:0] unl_i,
  output logic [17:0] unl_q,
  output logic [3:0]  unl_source,
  output logic        unl_first,
  output logic        unl_last
);

  localparam int GROUPS = LANES / 8;
  localparam logic [8:0] LAST_WORD = 9'(255 + LANES / 2);
  localparam logic [9:0] FIRST_SLOT = 10'(LANES - 1);
  localparam logic [9:0] LAST_LOAD = 10'(LANES + 495);
  localparam logic [9:0] COPY_SLOT = 10'(LANES + 511);
  localparam logic [3:0] LOAD_PHASE = 4'(LANES - 1);
  localparam logic [6:0] UNLOAD_COUNT = 7'(LANES);

  typedef enum logic [1:0] {
    ROUND_IDLE,
    ROUND_READ,
    ROUND_TAIL
  } round_state_t;

  // Round and window read state
  round_state_t round_state;
  logic [1:0]   tail_count;
  logic [5:0]   read_pass;
  logic [8:0]   read_word;
  logic [8:0]   pass_base;
  logic         pass_armed;
  logic         tail_done;
  logic         start_ok;
  logic         pass_begin;
  logic         last_word;
  logic         window_issue;
  logic         win_asked;
  logic         win_arrived;
  logic         clk_div2_step;
  logic         clk_window_read;

  // Replica prefetch state
  logic [5:0] replica_pass;
  logic [4:0] replica_word;
  logic       replica_busy;
  logic       replica_new;
  logic       replica_allowed;
  logic       replica_issue;
  logic       replica_first;

  // Start a round only once the last word of the previous one has landed, so the buffer swap
  // never meets a read in flight
  assign tail_done = round_state == ROUND_TAIL && tail_count == 2'd2;
  assign start_ok = (round_state == ROUND_IDLE || tail_done) && cfg_run && win_full;
  assign round_start = div2_next && start_ok;

  // Window words of the pass
  assign pass_base = 9'(read_pass[1:0] * (LANES / 2));
  assign pass_begin = read_word == 9'd0;
  assign last_word = read_word == LAST_WORD;
  assign window_issue = round_state == ROUND_READ && (!pass_begin || pass_armed || replica_first);

  // Step once per clk_div2 cycle
  clock_gate #(.DRIVE(1)) u_div2_step_gate (
    .CLK  (clk_core),
    .EN   (div2_next),
    .TE   (scan_en),
    .GCLK (clk_div2_step)
  );

  always_ff @(posedge clk_div2_step or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pass_armed <= 1'b0;
      win_rd_en <= 1'b0;
      win_asked <= 1'b0;
      win_arrived <= 1'b0;
    end else begin
      win_rd_en <= window_issue;
      win_asked <= win_rd_en;
      win_arrived <= win_asked;
      pass_armed <= (pass_armed || replica_first) && !(window_issue && pass_begin);
    end
  end

  // Step the read address
  clock_gate #(.DRIVE(2)) u_window_read_gate (
    .CLK  (clk_core),
    .EN   (div2_next && window_issue),
    .TE   (scan_en),
    .GCLK (clk_window_read)
  );

  always_ff @(posedge clk_window_read or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_word <= 9'd0;
      win_rd_addr <= 9'd0;
    end else begin
      win_rd_addr <= pass_begin ? pass_base : win_rd_addr + 9'd1;
      read_word <= last_word ? 9'd0 : read_word + 9'd1;
    end
  end

  // Count passes and step the round
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      round_state <= ROUND_IDLE;
      tail_count <= 2'd0;
      read_pass <= 6'd0;
    end else if (div2_next) begin
      if (window_issue && last_word) begin
        read_pass <= read_pass + 6'd1;
      end

      case (round_state)
        ROUND_IDLE: begin
          if (start_ok) begin
            round_state <= ROUND_READ;
          end
        end
        ROUND_READ: begin
          if (window_issue && last_word && read_pass == 6'd63) begin
            round_state <= ROUND_TAIL;
            tail_count <= 2'd0;
          end
        end
        ROUND_TAIL: begin
          tail_count <= tail_count + 2'd1;
          if (tail_done) begin
            round_state <= start_ok ? ROUND_READ : ROUND_IDLE;
          end
        end
        default: begin
          round_state <= ROUND_IDLE;
        end
      endcase
    end
  end

  // Round length
  logic [31:0] round_timer;
  logic        clk_round_timer;
  logic        clk_round_cycles;

  clock_gate #(.DRIVE(2)) u_round_timer_gate (
    .CLK  (clk_core),
    .EN   (round_start || round_active),
    .TE   (scan_en),
    .GCLK (clk_round_timer)
  );

  always_ff @(posedge clk_round_timer or negedge rst_core_n) begin
    if (!rst_core_n) begin
      round_timer <= 32'd0;
    end else begin
      round_timer <= round_start ? 32'd1 : round_timer + 32'd1;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      round_active <= 1'b0;
    end else if (round_start) begin
      round_active <= 1'b1;
    end else if (div2_next && tail_done) begin
      round_active <= 1'b0;
    end
  end

  clock_gate #(.DRIVE(2)) u_round_cycles_gate (
    .CLK  (clk_core),
    .EN   (div2_next && tail_done),
    .TE   (scan_en),
    .GCLK (clk_round_cycles)
  );

  always_ff @(posedge clk_round_cycles or negedge rst_core_n) begin
    if (!rst_core_n) begin
      round_cycles <= 32'd0;
    end else begin
      round_cycles <= round_timer;
    end
  end

  // Replica prefetch, one word ahead of the chip shift register
  // The first source of a round is fetched only after round_start, so a replica written while
  // the correlator was stopped is read afresh. The address keeps the source's replica index
  // between its words.
  logic chip_load;
  logic clk_replica;

  assign replica_new = replica_word == 5'd0 && replica_pass[1:0] == 2'd0;
  assign replica_allowed = replica_pass != 6'd0 || (round_state == ROUND_READ && read_pass == 6'd0);
  assign replica_issue = div2_next && !replica_busy && replica_allowed
                         && (!replica_new || (par_valid && par_source == cur_source));
  assign replica_first = replica_issue && replica_word == 5'd0;

  // The read request selects the replica macro and its address, and the replica keeps its words
  // through rst_core_n, so the request takes the reset that asserts only while clk_div2 is stopped.
  always_ff @(posedge clk_div2_step or negedge rst_port_n) begin
    if (!rst_port_n) begin
      rep_rd_en <= 1'b0;
    end else begin
      rep_rd_en <= replica_issue;
    end
  end

  clock_gate #(.DRIVE(1)) u_replica_gate (
    .CLK  (clk_core),
    .EN   (replica_issue),
    .TE   (scan_en),
    .GCLK (clk_replica)
  );

  always_ff @(posedge clk_replica or negedge rst_core_n) begin
    if (!rst_core_n) begin
      replica_word <= 5'd0;
      rep_rd_addr <= 9'd0;
    end else begin
      rep_rd_addr <= {replica_new ? par_replica : rep_rd_addr[8:5], replica_word};
      replica_word <= replica_word + 5'd1;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      replica_pass <= 6'd0;
      replica_busy <= 1'b0;
      cur_source <= 4'd0;
    end else begin
      if (replica_issue && replica_word == 5'd31) begin
        replica_pass <= replica_pass + 6'd1;
      end

      // Name the next source once the last chip word of this one is asked for
      if (replica_issue && replica_word == 5'd31 && replica_pass[1:0] == 2'd3) begin
        cur_source <= cur_source + 4'd1;
      end

      if (replica_issue) begin
        replica_busy <= 1'b1;
      end else if (chip_load) begin
        replica_busy <= 1'b0;
      end
    end
  end

  // Sample slots, two from each returned word
  logic [31:0] word;
  logic [1:0]  slots_left;
  logic [9:0]  slot_index;
  logic        slot;
  logic        advance;
  logic        clk_word;
  logic        clk_slot_index;

  assign slot = slots_left != 2'd0;
  assign chip_load = slot && slot_index >= FIRST_SLOT && slot_index <= LAST_LOAD
                     && slot_index[3:0] == LOAD_PHASE;

  clock_gate #(.DRIVE(2)) u_word_gate (
    .CLK  (clk_core),
    .EN   (div2_first && win_arrived),
    .TE   (scan_en),
    .GCLK (clk_word)
  );

  always_ff @(posedge clk_word) begin
    word <= win_rd_data;
  end

  // Hold the array in the one cycle that a lengthened clk_div2 period leaves without a sample
  // The cycle is known a cycle ahead, so the lane clock gates take their enable from a register.
  // Between passes the array keeps running on stale samples, which carry no flags, so the last
  // pass of a round reaches its copy without waiting for more.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      slots_left <= 2'd0;
      advance <= 1'b1;
    end else begin
      if (div2_first && win_arrived) begin
        slots_left <= 2'd2;
      end else if (slot) begin
        slots_left <= slots_left - 2'd1;
      end

      advance <= !(div2_next && win_asked && slots_left <= 2'd1);
    end
  end

  // Count the slots of a pass
  clock_gate #(.DRIVE(1)) u_slot_index_gate (
    .CLK  (clk_core),
    .EN   (slot),
    .TE   (scan_en),
    .GCLK (clk_slot_index)
  );

  always_ff @(posedge clk_slot_index or negedge rst_core_n) begin
    if (!rst_core_n) begin
      slot_index <= 10'd0;
    end else begin
      slot_index <= slot_index == COPY_SLOT ? 10'd0 : slot_index + 10'd1;
    end
  end

  // Sample as I + Q and I - Q
  logic [15:0] half;
  logic [8:0]  sample_sum;
  logic [8:0]  sample_diff;

  assign half = slots_left[1] ? word[15:0] : word[31:16];
  assign sample_sum = {half[15], half[15:8]} + {half[7], half[7:0]};
  assign sample_diff = {half[15], half[15:8]} - {half[7], half[7:0]};

  // Array front, held with the lanes
  logic        clk_front;
  logic [31:0] chip_shift;
  logic [16:0] sample_root;
  logic [16:0] sample_delay;
  logic [1:0]  chip_stage1;
  logic [1:0]  chip_stage2;
  logic [1:0]  first_stage;
  logic [3:0]  copy_stage;

  clock_gate u_front_gate (
    .CLK  (clk_core),
    .EN   (advance),
    .TE   (scan_en),
    .GCLK (clk_front)
  );

  always_ff @(posedge clk_front) begin
    chip_shift <= chip_load ? rep_rd_data : {2'b00, chip_shift[31:2]};
    sample_root <= {sample_sum, sample_diff[8:1]};
    sample_delay <= sample_root;
    chip_stage1 <= chip_shift[1:0];
    chip_stage2 <= chip_stage1;
  end

  always_ff @(posedge clk_front or negedge rst_core_n) begin
    if (!rst_core_n) begin
      first_stage <= 2'd0;
      copy_stage <= 4'd0;
    end else begin
      first_stage <= {first_stage[0], slot && slot_index == FIRST_SLOT};
      copy_stage <= {copy_stage[2:0], slot && slot_index == COPY_SLOT};
    end
  end

  // Unload control
  logic       copy_event;
  logic       unload_shift;
  logic [6:0] unload_left;
  logic [5:0] copy_pass;
  logic [5:0] unload_pass;
  logic       clk_copy;
  logic       clk_unload_sum;

  assign copy_event = copy_stage[3] && advance;
  assign unload_shift = div2_next && unload_left != 7'd0;

  // Lane groups
  logic [16:0] sample_link [LANES + 1];
  logic [35:0] unload_link [LANES + 1];

  assign sample_link[0] = sample_delay;
  assign unload_link[0] = 36'd0;

  for (genvar g = 0; g < GROUPS; g++) begin : group
    logic       clk_lane;
    logic       clk_unload;
    logic       unload_enable;
    logic [1:0] chip;
    logic [1:0] carry;
    logic       restart;
    logic       copy;

    assign unload_enable = (copy && advance) || unload_shift;

    clock_gate u_lane_gate (
      .CLK  (clk_core),
      .EN   (advance),
      .TE   (scan_en),
      .GCLK (clk_lane)
    );

    clock_gate u_unload_gate (
      .CLK  (clk_core),
      .EN   (unload_enable),
      .TE   (scan_en),
      .GCLK (clk_unload)
    );

    // Broadcast copies for eight lanes
    always_ff @(posedge clk_lane) begin
      chip <= chip_shift[1:0];
      carry <= {chip_stage2[1], ~chip_stage2[0]};
    end

    always_ff @(posedge clk_lane or negedge rst_core_n) begin
      if (!rst_core_n) begin
        restart <= 1'b0;
        copy <= 1'b0;
      end else begin
        restart <= first_stage[1];
        copy <= copy_stage[2];
      end
    end

    for (genvar i = 0; i < 8; i++) begin : lane
      ribs_lane u_lane (
        .clk        (clk_lane),
        .clk_unload (clk_unload),
        .chip_in    (chip),
        .sample_in  (sample_link[8 * g + i]),
        .restart    (restart),
        .carry      (carry),
        .copy       (copy),
        .unload_in  (unload_link[8 * g + i]),
        .sample_out (sample_link[8 * g + i + 1]),
        .unload_out (unload_link[8 * g + i + 1])
      );
    end
  end

  // Shift the sums out, lane LANES-1 first, one per clk_div2 cycle
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      unload_left <= 7'd0;
    end else if (copy_event) begin
      unload_left <= UNLOAD_COUNT;
    end else if (unload_shift) begin
      unload_left <= unload_left - 7'd1;
    end
  end

  clock_gate #(.DRIVE(1)) u_copy_gate (
    .CLK  (clk_core),
    .EN   (copy_event),
    .TE   (scan_en),
    .GCLK (clk_copy)
  );

  always_ff @(posedge clk_copy or negedge rst_core_n) begin
    if (!rst_core_n) begin
      copy_pass <= 6'd0;
      unload_pass <= 6'd0;
    end else begin
      unload_pass <= copy_pass;
      copy_pass <= copy_pass + 6'd1;
    end
  end

  always_ff @(posedge clk_div2_step or negedge rst_core_n) begin
    if (!rst_core_n) begin
      unl_valid <= 1'b0;
      unl_first <= 1'b0;
      unl_last <= 1'b0;
      unl_source <= 4'd0;
    end else begin
      unl_valid <= unload_left != 7'd0;
      unl_first <= unload_left == UNLOAD_COUNT && unload_pass[1:0] == 2'd0;
      unl_last <= unload_left == 7'd1 && unload_pass[1:0] == 2'd3;
      unl_source <= unload_pass[5:2];
    end
  end

  clock_gate #(.DRIVE(2)) u_unload_sum_gate (
    .CLK  (clk_core),
    .EN   (unload_shift),
    .TE   (scan_en),
    .GCLK (clk_unload_sum)
  );

  always_ff @(posedge clk_unload_sum) begin
    unl_i <= unload_link[LANES][35:18];
    unl_q <= unload_link[LANES][17:0];
  end

  // Sample and sum ranges
  term_range: assert property (@(posedge clk_core) disable iff (!rst_core_n)
    slot |-> signed'(sample_sum) >= -9'sd254 && signed'(sample_sum) <= 9'sd254
             && signed'(sample_diff) >= -9'sd254 && signed'(sample_diff) <= 9'sd254);

  sum_range: assert property (@(posedge clk_core) disable iff (!rst_core_n)
    unl_valid |-> signed'(unl_i) >= -18'sd130048 && signed'(unl_i) <= 18'sd130048
                  && signed'(unl_q) >= -18'sd130048 && signed'(unl_q) <= 18'sd130048);

  // Stream and unload order
  hold_never_on_shift: assert property (@(posedge clk_core) disable iff (!rst_core_n)
    !advance |-> !div2_next);

  word_after_slots: assert property (@(posedge clk_core) disable iff (!rst_core_n)
    div2_first && win_arrived |-> slots_left <= 2'd1);

  chip_word_asked: assert property (@(posedge clk_core) disable iff (!rst_core_n)
    chip_load |-> replica_busy);

  copy_after_unload: assert property (@(posedge clk_core) disable iff (!rst_core_n)
    copy_event |-> unload_left == 7'd0);

  source_in_order: assert property (@(posedge clk_core) disable iff (!rst_core_n)
    replica_issue && replica_new |-> replica_pass[5:2] == cur_source);

endmodule
