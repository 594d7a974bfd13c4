// Log read port model for the fit miter

`timescale 1ns/1ps

module fit_log_port (
  input  logic        clk,
  input  logic        rst_n,
  input  int          fixed_delay,
  input  logic        lr_req,
  input  logic [31:0] stored,
  output logic        lr_done,
  output logic [31:0] lr_data,
  output int          overlaps,
  output int          long_reads
);

  int          wait_cycles = 0;
  logic [31:0] word = '0;

  initial begin
    lr_done = 1'b0;
    lr_data = '0;
    overlaps = 0;
    long_reads = 0;
  end

  // Answer a read after two cycles, or at times after up to twelve
  // lr_data is noise outside the cycle of lr_done, so a design that reads it at another time
  // shows a difference.
  always @(posedge clk) begin
    if (rst_n) begin
      lr_done <= 1'b0;
      lr_data <= $urandom;
      if (lr_req) begin
        if (wait_cycles != 0)
          overlaps <= overlaps + 1;
        wait_cycles = fixed_delay != 0 ? fixed_delay : ($urandom_range(0, 7) == 0 ? $urandom_range(3, 12) : 2);
        if (wait_cycles > 2)
          long_reads <= long_reads + 1;
        word = stored;
      end
      if (wait_cycles > 0) begin
        wait_cycles--;
        if (wait_cycles == 0) begin
          lr_done <= 1'b1;
          lr_data <= word;
        end
      end
    end
  end

endmodule
