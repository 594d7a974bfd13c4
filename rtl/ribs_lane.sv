// Correlator lane

module ribs_lane (
  input  logic        clk,
  input  logic        clk_unload,
  input  logic [1:0]  chip_in,
  input  logic [16:0] sample_in,
  input  logic        restart,
  input  logic [1:0]  carry,
  input  logic        copy,
  input  logic [35:0] unload_in,
  output logic [16:0] sample_out,
  output logic [35:0] unload_out
);

  // Chip copy and sample chain
  logic [1:0]  chip;
  logic [16:0] sample;

  always_ff @(posedge clk) begin
    chip <= chip_in;
    sample <= sample_in;
  end

  assign sample_out = sample;

  // Term
  // A sample travels as I + Q and I - Q, so the chip only selects one of them and sets its sign.
  // Both share their lowest bit, which the chain carries once. A negated term is held in ones'
  // complement, and the missing one enters the sum as a carry.
  logic       same;
  logic [8:0] sample_sum;
  logic [8:0] sample_diff;
  logic [8:0] pick_i;
  logic [8:0] pick_q;
  logic [8:0] term_i;
  logic [8:0] term_q;

  assign sample_sum = sample[16:8];
  assign sample_diff = {sample[7:0], sample[8]};
  assign same = chip[1] ~^ chip[0];
  assign pick_i = same ? sample_sum : sample_diff;
  assign pick_q = same ? sample_diff : sample_sum;

  always_ff @(posedge clk) begin
    term_i <= pick_i ^ {9{chip[1]}};
    term_q <= pick_q ^ {9{~chip[0]}};
  end

  // Accumulate, cleared in the cycle before a pass's first chip
  // The clear comes one cycle ahead of the first chip and acts on the finished sum, so the group's
  // flag and its fanout tree run beside the carry chain instead of ahead of it.
  logic [17:0] sum_i;
  logic [17:0] sum_q;
  logic [17:0] added_i;
  logic [17:0] added_q;

  assign added_i = sum_i + {{9{term_i[8]}}, term_i} + {17'd0, carry[1]};
  assign added_q = sum_q + {{9{term_q[8]}}, term_q} + {17'd0, carry[0]};

  always_ff @(posedge clk) begin
    sum_i <= added_i & {18{~restart}};
    sum_q <= added_q & {18{~restart}};
  end

  // Unload register
  logic [35:0] unload;

  always_ff @(posedge clk_unload) begin
    unload <= copy ? {sum_i, sum_q} : unload_in;
  end

  assign unload_out = unload;

endmodule
