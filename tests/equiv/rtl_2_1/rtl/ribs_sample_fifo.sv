// Sample FIFO across clk_rx and clk_div2

module ribs_sample_fifo (
  input  logic        clk_write,
  input  logic        rst_write_n,
  input  logic        write_valid,
  input  logic [47:0] write_data,
  input  logic        clk_read,
  input  logic        rst_read_n,
  output logic        read_valid,
  input  logic        read_pop,
  output logic [47:0] read_data
);

  logic [47:0] storage [8];

  // Write pointer and full flag
  logic [3:0] write_pointer;
  logic [3:0] write_pointer_next;
  logic [3:0] write_gray;
  logic [3:0] read_gray_synced;
  logic       full;
  logic       push;

  assign full = write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]};
  assign push = write_valid & ~full;
  assign write_pointer_next = write_pointer + 4'd1;

  always_ff @(posedge clk_write or negedge rst_write_n) begin
    if (!rst_write_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  always_ff @(posedge clk_write) begin
    if (push) begin
      storage[write_pointer[2:0]] <= write_data;
    end
  end

  // Read pointer and empty flag
  logic [3:0] read_pointer;
  logic [3:0] read_pointer_next;
  logic [3:0] read_gray;
  logic [3:0] write_gray_synced;
  logic       pop;

  assign read_valid = read_gray != write_gray_synced;
  assign pop = read_pop & read_valid;
  assign read_pointer_next = read_pointer + 4'd1;
  assign read_data = storage[read_pointer[2:0]];

  always_ff @(posedge clk_read or negedge rst_read_n) begin
    if (!rst_read_n) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (pop) begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // Pointer synchronizers
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_sync
    sync_2ff u_write_gray_sync (
      .clk   (clk_read),
      .rst_n (rst_read_n),
      .d     (write_gray[bit_index]),
      .q     (write_gray_synced[bit_index])
    );

    sync_2ff u_read_gray_sync (
      .clk   (clk_write),
      .rst_n (rst_write_n),
      .d     (read_gray[bit_index]),
      .q     (read_gray_synced[bit_index])
    );
  end

  // Occupancy
  never_drop_full: assert property (@(posedge clk_write) disable iff (!rst_write_n)
    write_valid |-> !full);

  never_pop_empty: assert property (@(posedge clk_read) disable iff (!rst_read_n)
    read_pop |-> read_valid);

endmodule
