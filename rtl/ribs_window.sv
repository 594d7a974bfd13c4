// Window buffers

module ribs_window #(
  parameter int LANES = 64
) (
  input  logic        clk_div2,
  input  logic        rst_div2_n,
  input  logic        rst_rx_div2_n,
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
  output logic [31:0] win_ts
);

  localparam int SAMPLES = 512 + 4 * LANES;
  localparam logic [9:0] LAST_SAMPLE = 10'(SAMPLES - 1);

  // Take every sample, stored or dropped
  assign smp_pop = smp_valid;

  // Buffer roles
  // The writer always fills the buffer that is not the read buffer. Buffer 1 counts as the read
  // buffer after reset, so the first window goes to buffer 0.
  logic read_buffer;
  logic swap;
  logic read_target;

  assign swap = round_start & win_full;

  // Send a read sampled on the swap edge to the new read buffer
  assign read_target = read_buffer ^ swap;

  // Fill the free buffer
  // A reset of clk_rx clears only the window in progress, so a full window and the read buffer
  // survive it.
  logic        fill_reset_n;
  logic        filling;
  logic        last_write;
  logic [9:0]  sample_index;
  logic [15:0] even_sample;
  logic [31:0] fill_ts;
  logic        start;
  logic        store;

  assign fill_reset_n = rst_div2_n & rst_rx_div2_n;
  assign start = smp_valid & ~filling & ~last_write & ~win_full;
  assign store = smp_valid & (filling | start);

  always_ff @(posedge clk_div2 or negedge fill_reset_n) begin
    if (!fill_reset_n) begin
      filling <= 1'b0;
      last_write <= 1'b0;
      sample_index <= '0;
    end else begin
      last_write <= 1'b0;
      if (store) begin
        sample_index <= sample_index + 10'd1;
        filling <= 1'b1;
      end
      if (store && sample_index == LAST_SAMPLE) begin
        sample_index <= '0;
        filling <= 1'b0;
        last_write <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_div2) begin
    if (start) begin
      fill_ts <= smp_stamp;
    end
  end

  // Pack two samples a word
  logic        write_en;
  logic [8:0]  write_addr;
  logic [31:0] write_data;

  always_ff @(posedge clk_div2 or negedge fill_reset_n) begin
    if (!fill_reset_n) begin
      write_en <= 1'b0;
    end else begin
      write_en <= store & sample_index[0];
    end
  end

  always_ff @(posedge clk_div2) begin
    if (store && !sample_index[0]) begin
      even_sample <= {smp_i, smp_q};
    end
    if (store && sample_index[0]) begin
      write_addr <= sample_index[9:1];
      write_data <= {smp_i, smp_q, even_sample};
    end
  end

  // Mark full after the last word is written, swap at round start
  always_ff @(posedge clk_div2 or negedge rst_div2_n) begin
    if (!rst_div2_n) begin
      read_buffer <= 1'b1;
      win_full <= 1'b0;
      win_ts <= '0;
    end else begin
      if (last_write) begin
        win_full <= 1'b1;
      end
      if (swap) begin
        read_buffer <= ~read_buffer;
        win_full <= 1'b0;
        win_ts <= fill_ts;
      end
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

  always_ff @(posedge clk_div2 or negedge rst_div2_n) begin
    if (!rst_div2_n) begin
      read_pending <= 1'b0;
      read_pending_buffer <= 1'b0;
    end else begin
      read_pending <= win_rd_en;
      read_pending_buffer <= read_target;
    end
  end

  always_ff @(posedge clk_div2) begin
    if (read_pending) begin
      win_rd_data <= buffer_dout[read_pending_buffer];
    end
  end

  // Buffer ownership
  never_write_read_buffer: assert property (@(posedge clk_div2) disable iff (!rst_div2_n)
    (write_select & read_select) == 2'b00);

  start_only_when_full: assert property (@(posedge clk_div2) disable iff (!rst_div2_n)
    round_start |-> win_full);

  window_fits: assert property (@(posedge clk_div2) disable iff (!rst_div2_n)
    win_rd_en |-> win_rd_addr < 9'(SAMPLES / 2));

endmodule
