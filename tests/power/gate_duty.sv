// Clock gate duty

module clock_gate_duty (
  input logic CLK,
  input logic EN,
  input logic TE
);

  longint unsigned edges = 0;
  longint unsigned passed = 0;

  // Count the source edges and those that the gate passes
  always @(posedge CLK) begin
    edges <= edges + 1;
    if (EN === 1'b1 || TE === 1'b1) begin
      passed <= passed + 1;
    end
  end

  final begin
    $display("GATE_DUTY %m %0d %0d", passed, edges);
  end

endmodule

bind clock_gate clock_gate_duty u_duty (
  .CLK (CLK),
  .EN  (EN),
  .TE  (TE)
);
