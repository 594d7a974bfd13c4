// Correlator lane

module ribs_lane (
  input  logic        clk,
  input  logic        clk_unload,
  input  logic [1:0]  chip_in,
  input  logic [16:0] sample_in,
  input  logic        first,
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

  // Accumulate, restarting on the first chip of a pass
  // The restart picks one of two finished sums, so the group's flag and its fanout tree never sit
  // ahead of the carry chain. The two added sums are kept nets, because synthesis otherwise
  // shares one adder between the arms and puts the flag back in front of it.
  logic [17:0] sum_i;
  logic [17:0] sum_q;
  logic [17:0] wide_i;
  logic [17:0] wide_q;
  logic [17:0] start_i;
  logic [17:0] start_q;
  (* keep *) logic [17:0] added_i;
  (* keep *) logic [17:0] added_q;

  assign wide_i = {{9{term_i[8]}}, term_i};
  assign wide_q = {{9{term_q[8]}}, term_q};
  assign start_i = wide_i + {17'd0, carry[1]};
  assign start_q = wide_q + {17'd0, carry[0]};
  assign added_i = sum_i + wide_i + {17'd0, carry[1]};
  assign added_q = sum_q + wide_q + {17'd0, carry[0]};

  always_ff @(posedge clk) begin
    sum_i <= first ? start_i : added_i;
    sum_q <= first ? start_q : added_q;
  end

  // Unload register
  logic [35:0] unload;

  always_ff @(posedge clk_unload) begin
    unload <= copy ? {sum_i, sum_q} : unload_in;
  end

  assign unload_out = unload;

endmodule
