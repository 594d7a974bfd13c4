// Window buffers

module ribs_window #(
  parameter int LANES = 64
) (
  input  logic        clk_div2,
  input  logic        rst_div2_n,
  input  logic        scan_en,
  input  logic        rst_rx_div2_n,
  input  logic        cfg_rate,
  input  logic        smp_valid,
  output logic        smp_pop,
  input  logic [7:0]  smp_i,
  input  logic [7:0]  smp_q,
  input  logic [31:0] smp_stamp,
  input  logic        round_start,
  output logic        win_full,
  input  logic        win_rd_en,
  input  logic [8:0]  win_rd_addr,
  output logic [31:0] win_rd_data,
  output logic [31:0] win_time,
  output logic        win_rate
);

  localparam int SAMPLES = 512 + 4 * LANES;
  localparam logic [9:0] LAST_SAMPLE = 10'(SAMPLES - 1);

  // Take every sample, stored or dropped
  assign smp_pop = smp_valid;

  // Buffer roles
  // The writer always fills the buffer that is not the read buffer. Buffer 1 counts as the read
  // buffer after reset, so the first window goes to buffer 0.
  logic read_buffer;
  logic full;
  logic swap;
  logic read_target;

  assign swap = round_start & win_full;

  // Send a read sampled on the swap edge to the new read buffer
  assign read_target = read_buffer ^ swap;

  // Rate of the windows
  // The writer follows RATE one clk_div2 cycle late, and a change discards the window being
  // filled and the full window that waits, since their times belong to the old rate. Only a full
  // window of the current rate counts as full for a round start. The copy loads on every edge,
  // so it needs no gate.
  logic fill_rate;
  logic restart;

  always_ff @(posedge clk_div2 or negedge rst_div2_n) begin
    if (!rst_div2_n) begin
      fill_rate <= 1'b0;
    end else begin
      fill_rate <= cfg_rate;
    end
  end

  assign restart = cfg_rate ^ fill_rate;
  assign win_full = full & ~restart;

  // Fill the free buffer
  // A reset of clk_rx clears only the window in progress, so a full window and the read buffer
  // survive it. A restart drops the sample of its cycle, as that reset does.
  logic        fill_reset_n;
  logic        filling;
  logic        last_write;
  logic [9:0]  sample_index;
  logic [15:0] even_sample;
  logic        start;
  logic        store;
  logic        clk_store;

  assign fill_reset_n = rst_div2_n & rst_rx_div2_n;
  assign start = smp_valid & ~filling & ~last_write & ~full & ~restart;
  assign store = smp_valid & (filling | start) & ~restart;

  always_ff @(posedge clk_div2 or negedge fill_reset_n) begin
    if (!fill_reset_n) begin
      last_write <= 1'b0;
    end else begin
      last_write <= store && sample_index == LAST_SAMPLE;
    end
  end

  // Count the stored samples
  clock_gate #(.DRIVE(1)) u_store_gate (
    .CLK  (clk_div2),
    .EN   (store | restart),
    .TE   (scan_en),
    .GCLK (clk_store)
  );

  always_ff @(posedge clk_store or negedge fill_reset_n) begin
    if (!fill_reset_n) begin
      filling <= 1'b0;
      sample_index <= '0;
    end else if (restart || sample_index == LAST_SAMPLE) begin
      filling <= 1'b0;
      sample_index <= '0;
    end else begin
      filling <= 1'b1;
      sample_index <= sample_index + 10'd1;
    end
  end

  // Local time of the window being filled
  // It is reset with the core alone, so a full window that waits keeps its time through a
  // reset of clk_rx. A restarted window sums its new first samples.
  logic        fill_time_valid;
  logic [31:0] fill_time;

  ribs_window_time u_window_time (
    .clk_div2     (clk_div2),
    .rst_n        (rst_div2_n),
    .scan_en      (scan_en),
    .rate         (fill_rate),
    .sample_valid (store),
    .sample_first (start),
    .sample_stamp (smp_stamp),
    .time_valid   (fill_time_valid),
    .window_time  (fill_time)
  );

  // Pack two samples a word
  logic        write_en;
  logic [8:0]  write_addr;
  logic [31:0] write_data;
  logic        clk_even_sample;
  logic        clk_write_word;

  always_ff @(posedge clk_div2 or negedge fill_reset_n) begin
    if (!fill_reset_n) begin
      write_en <= 1'b0;
    end else begin
      write_en <= store & sample_index[0];
    end
  end

  // Hold the even sample
  clock_gate #(.DRIVE(1)) u_even_sample_gate (
    .CLK  (clk_div2),
    .EN   (store && !sample_index[0]),
    .TE   (scan_en),
    .GCLK (clk_even_sample)
  );

  always_ff @(posedge clk_even_sample) begin
    even_sample <= {smp_i, smp_q};
  end

  // Form the word with the odd sample
  clock_gate #(.DRIVE(2)) u_write_word_gate (
    .CLK  (clk_div2),
    .EN   (store && sample_index[0]),
    .TE   (scan_en),
    .GCLK (clk_write_word)
  );

  always_ff @(posedge clk_write_word) begin
    write_addr <= sample_index[9:1];
    write_data <= {smp_i, smp_q, even_sample};
  end

  // Mark full after the last word is written, swap at round start
  logic clk_swap;

  always_ff @(posedge clk_div2 or negedge rst_div2_n) begin
    if (!rst_div2_n) begin
      full <= 1'b0;
    end else if (swap || restart) begin
      full <= 1'b0;
    end else if (last_write) begin
      full <= 1'b1;
    end
  end

  clock_gate #(.DRIVE(2)) u_swap_gate (
    .CLK  (clk_div2),
    .EN   (swap),
    .TE   (scan_en),
    .GCLK (clk_swap)
  );

  always_ff @(posedge clk_swap or negedge rst_div2_n) begin
    if (!rst_div2_n) begin
      win_time <= '0;
      win_rate <= 1'b0;
    end else begin
      win_time <= fill_time;
      win_rate <= fill_rate;
    end
  end

  // Keep the buffer select off the gate
  // It resets to 1, and a simulator that starts with the reset already low sees no reset edge,
  // so behind a closed gate it would keep its power-on 0 until the first swap.
  always_ff @(posedge clk_div2 or negedge rst_div2_n) begin
    if (!rst_div2_n) begin
      read_buffer <= 1'b1;
    end else if (swap) begin
      read_buffer <= ~read_buffer;
    end
  end

  // Buffer macros
  logic [1:0]  write_select;
  logic [1:0]  read_select;
  logic [31:0] buffer_dout [2];

  assign write_select = write_en ? (read_buffer ? 2'b01 : 2'b10) : 2'b00;
  assign read_select = win_rd_en ? (read_target ? 2'b10 : 2'b01) : 2'b00;

  sram_512x32 u_window0 (
    .clk   (clk_div2),
    .csb   (~(write_select[0] | read_select[0])),
    .web   (~write_select[0]),
    .wmask (4'hf),
    .addr  (write_select[0] ? write_addr : win_rd_addr),
    .din   (write_data),
    .dout  (buffer_dout[0])
  );

  sram_512x32 u_window1 (
    .clk   (clk_div2),
    .csb   (~(write_select[1] | read_select[1])),
    .web   (~write_select[1]),
    .wmask (4'hf),
    .addr  (write_select[1] ? write_addr : win_rd_addr),
    .din   (write_data),
    .dout  (buffer_dout[1])
  );

  // Capture read data after the falling edge
  logic read_pending;
  logic read_pending_buffer;
  logic clk_read_data;

  always_ff @(posedge clk_div2 or negedge rst_div2_n) begin
    if (!rst_div2_n) begin
      read_pending <= 1'b0;
      read_pending_buffer <= 1'b0;
    end else begin
      read_pending <= win_rd_en;
      read_pending_buffer <= read_target;
    end
  end

  clock_gate #(.DRIVE(2)) u_read_data_gate (
    .CLK  (clk_div2),
    .EN   (read_pending),
    .TE   (scan_en),
    .GCLK (clk_read_data)
  );

  always_ff @(posedge clk_read_data) begin
    win_rd_data <= buffer_dout[read_pending_buffer];
  end

  // Buffer ownership
  never_write_read_buffer: assert property (@(posedge clk_div2) disable iff (!rst_div2_n)
    (write_select & read_select) == 2'b00);

  start_only_when_full: assert property (@(posedge clk_div2) disable iff (!rst_div2_n)
    round_start |-> win_full);

  full_window_timed: assert property (@(posedge clk_div2) disable iff (!rst_div2_n)
    full |-> fill_time_valid);

  start_at_current_rate: assert property (@(posedge clk_div2) disable iff (!rst_div2_n)
    swap |-> fill_rate == cfg_rate);

  window_fits: assert property (@(posedge clk_div2) disable iff (!rst_div2_n)
    win_rd_en |-> win_rd_addr < 9'(SAMPLES / 2));

  // A reset of clk_rx alone clears the fill on a clk_div2 edge, never while a write is under way
  // between edges, so full and the last word's write always agree. Taken on that edge, the
  // clear comes while clk_div2 is still high.
  always @(negedge fill_reset_n) begin
    if (rst_div2_n && (write_en || last_write)) begin
      fill_clear_on_edge: assert (clk_div2);
    end
  end

endmodule
