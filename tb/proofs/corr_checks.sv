// Checks of the correlator miter

module corr_checks #(
  parameter int LANES = 80,
  parameter bit INVARIANTS = 1'b1
) (
  input  logic                 started,
  input  logic                 start_same,
  input  logic [13:0]          outputs_same,
  input  logic [4:0]           registers_same,
  input  logic [LANES / 8-1:0] groups_same,
  input  logic [LANES-1:0]     lanes_same,
  input  logic [5:0]           control,
  input  logic [7:0]           cleared
);

  // Start both copies in one state
  always_comb begin
    if (!started) begin
      assume (start_same);
    end
  end

  // Compare every output in every cycle
  for (genvar i = 0; i < 14; i++) begin : output_check
    always_comb assert (outputs_same[i]);
  end

  // Invariants, left out to look for an output difference alone
  if (INVARIANTS) begin : invariant_checks
    for (genvar i = 0; i < 5; i++) begin : register_check
      always_comb assert (registers_same[i]);
    end

    for (genvar i = 0; i < LANES / 8; i++) begin : group_check
      always_comb assert (groups_same[i]);
    end

    for (genvar i = 0; i < LANES; i++) begin : lane_check
      always_comb assert (lanes_same[i]);
    end

    // The divider is cleared on clk_core edges alone, so in the first cycle its phase flags may
    // hold any value, and its own invariant holds from the second cycle on.
    for (genvar i = 0; i < 6; i++) begin : control_check
      always_comb assert (!started || control[i]);
    end

    for (genvar i = 0; i < 8; i++) begin : cleared_check
      always_comb assert (cleared[i]);
    end
  end

endmodule
