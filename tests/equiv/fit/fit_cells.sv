// Smaller clock gate cells for the fit proof

module sky130_fd_sc_hd__sdlclkp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  sky130_fd_sc_hd__sdlclkp_4 u_cell (
    .CLK  (CLK),
    .GATE (GATE),
    .SCE  (SCE),
    .GCLK (GCLK)
  );

endmodule

module sky130_fd_sc_hd__sdlclkp_2 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  sky130_fd_sc_hd__sdlclkp_4 u_cell (
    .CLK  (CLK),
    .GATE (GATE),
    .SCE  (SCE),
    .GCLK (GCLK)
  );

endmodule
