// Core reset count

module ribs_core_resets (
  input  logic        hclk,
  input  logic        rst_hclk_n,

  input  logic        core_ready,
  input  logic [10:0] word_addr,
  output logic [31:0] resets_rdata
);

  localparam logic [10:0] WORD_SWITCH_COUNT = 11'h00B;

  logic       ready_delayed;
  logic [3:0] release_count;

  // Count the rising edges of the synchronized ready flag
  // The delayed flag resets high, so a reset of hclk alone counts no release of the core
  // domain, and the first release after both resets counts once.
  always_ff @(posedge hclk or negedge rst_hclk_n) begin
    if (!rst_hclk_n) begin
      ready_delayed <= 1'b1;
      release_count <= 4'd0;
    end else begin
      ready_delayed <= core_ready;
      if (core_ready && !ready_delayed) begin
        release_count <= release_count + 4'd1;
      end
    end
  end

  // Return the count in SWITCH_COUNT
  assign resets_rdata = word_addr == WORD_SWITCH_COUNT ? {12'h0, release_count, 16'h0} : 32'h0;

endmodule
