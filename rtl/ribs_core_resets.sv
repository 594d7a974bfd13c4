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
  // The delayed flag resets low, so the flag counts as low during rst_hclk_n and the count reads
  // 1 once the core domain is ready after any reset of hclk, whichever reset ends first.
  always_ff @(posedge hclk or negedge rst_hclk_n) begin
    if (!rst_hclk_n) begin
      ready_delayed <= 1'b0;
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
