// Clock gate

module clock_gate (
  input  logic CLK,
  input  logic EN,
  input  logic TE,
  output logic GCLK
);

  sky130_fd_sc_hd__sdlclkp_4 u_cell (
    .CLK  (CLK),
    .GATE (EN),
    .SCE  (TE),
    .GCLK (GCLK)
  );

endmodule
