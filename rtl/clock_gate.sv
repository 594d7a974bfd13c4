// Clock gate

module clock_gate #(
  parameter int DRIVE = 4
) (
  input  logic CLK,
  input  logic EN,
  input  logic TE,
  output logic GCLK
);

  // Pick the cell drive by the load of the group
  if (DRIVE == 1) begin : g_cell
    sky130_fd_sc_hd__sdlclkp_1 u_cell (
      .CLK  (CLK),
      .GATE (EN),
      .SCE  (TE),
      .GCLK (GCLK)
    );
  end else if (DRIVE == 2) begin : g_cell
    sky130_fd_sc_hd__sdlclkp_2 u_cell (
      .CLK  (CLK),
      .GATE (EN),
      .SCE  (TE),
      .GCLK (GCLK)
    );
  end else begin : g_cell
    sky130_fd_sc_hd__sdlclkp_4 u_cell (
      .CLK  (CLK),
      .GATE (EN),
      .SCE  (TE),
      .GCLK (GCLK)
    );
  end

endmodule
