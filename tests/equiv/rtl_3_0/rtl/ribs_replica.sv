// Replica memory

module ribs_replica (
  input  logic        clk_div2,
  input  logic        rst_div2_n,
  input  logic        scan_en,
  input  logic        rep_rd_en,
  input  logic [8:0]  rep_rd_addr,
  output logic [31:0] rep_rd_data,
  input  logic        rep_hreq,
  input  logic        rep_hwrite,
  input  logic [8:0]  rep_haddr,
  input  logic [31:0] rep_hwdata,
  output logic        rep_hdone,
  output logic [31:0] rep_hrdata
);

  // Hold a host request that meets a chip read
  logic host_waiting;
  logic host_go;

  assign host_go = (rep_hreq | host_waiting) & ~rep_rd_en;

  always_ff @(posedge clk_div2 or negedge rst_div2_n) begin
    if (!rst_div2_n) begin
      host_waiting <= 1'b0;
    end else begin
      host_waiting <= (rep_hreq | host_waiting) & rep_rd_en;
    end
  end

  // Replica macro
  logic [31:0] replica_dout;

  sram_512x32 u_replica (
    .clk   (clk_div2),
    .csb   (~(rep_rd_en | host_go)),
    .web   (rep_rd_en | ~rep_hwrite),
    .wmask (4'hf),
    .addr  (rep_rd_en ? rep_rd_addr : rep_haddr),
    .din   (rep_hwdata),
    .dout  (replica_dout)
  );

  // Capture read data after the falling edge
  logic chip_pending;
  logic host_pending;
  logic host_read_pending;
  logic clk_chip_data;
  logic clk_host_data;

  always_ff @(posedge clk_div2 or negedge rst_div2_n) begin
    if (!rst_div2_n) begin
      chip_pending <= 1'b0;
      host_pending <= 1'b0;
      host_read_pending <= 1'b0;
      rep_hdone <= 1'b0;
    end else begin
      chip_pending <= rep_rd_en;
      host_pending <= host_go;
      host_read_pending <= host_go & ~rep_hwrite;
      rep_hdone <= host_pending;
    end
  end

  clock_gate #(.DRIVE(2)) u_chip_data_gate (
    .CLK  (clk_div2),
    .EN   (chip_pending),
    .TE   (scan_en),
    .GCLK (clk_chip_data)
  );

  always_ff @(posedge clk_chip_data) begin
    rep_rd_data <= replica_dout;
  end

  clock_gate #(.DRIVE(2)) u_host_data_gate (
    .CLK  (clk_div2),
    .EN   (host_read_pending),
    .TE   (scan_en),
    .GCLK (clk_host_data)
  );

  always_ff @(posedge clk_host_data) begin
    rep_hrdata <= replica_dout;
  end

  // Request spacing
  chip_reads_spaced: assert property (@(posedge clk_div2) disable iff (!rst_div2_n)
    rep_rd_en |=> !rep_rd_en);

  host_one_at_a_time: assert property (@(posedge clk_div2) disable iff (!rst_div2_n)
    rep_hreq |-> !host_waiting && !host_pending);

endmodule
