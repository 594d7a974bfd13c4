// Host request bridge

module ribs_bridge #(
  parameter int ADDR_WIDTH = 11
) (
  input  logic                  hclk,
  input  logic                  rst_hclk_n,
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  port_rst_n,
  input  logic                  scan_en,

  input  logic                  host_valid,
  input  logic [ADDR_WIDTH-1:0] host_addr,
  input  logic                  host_write,
  input  logic [31:0]           host_wdata,
  output logic                  host_ready,
  output logic                  host_done,
  output logic                  host_fail,
  output logic [31:0]           host_rdata,

  output logic                  target_req,
  output logic [ADDR_WIDTH-1:0] target_addr,
  output logic                  target_write,
  output logic [31:0]           target_wdata,
  input  logic                  target_done,
  input  logic [31:0]           target_rdata
);

  // Handshake signals
  logic                  request;
  logic                  request_sync;
  logic                  acknowledge;
  logic                  acknowledge_sync;
  logic                  ready;
  logic                  ready_sync;

  // Host side state
  logic                  raise;
  logic                  request_next;
  logic [ADDR_WIDTH-1:0] held_addr;
  logic                  held_write;
  logic [31:0]           held_wdata;
  logic                  clk_held;

  // Target side state
  logic                  busy;
  logic                  dropped;
  logic                  start;
  logic                  finish;
  logic [31:0]           held_rdata;
  logic                  clk_target;
  logic                  clk_read_data;

  // Keep both host side synchronizers out of the hclk reset. After an hclk reset alone the
  // acknowledge of a dropped request must still be seen, and the target must read as ready
  // from the first cycle.
  sync_2ff u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  sync_2ff u_ready_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (ready),
    .q     (ready_sync)
  );

  // The request's synchronizer and the target's busy state feed the target request and the
  // gate of the target registers, which select and address memories that keep their words
  // through the target's reset, so they take the reset that asserts only while clk is stopped.
  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (port_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // Host handshake
  assign host_ready = ready_sync;
  assign host_fail = host_valid && !ready_sync;
  assign host_done = request && ready_sync && acknowledge_sync;
  assign host_rdata = held_rdata;

  // Raise a request only once the previous acknowledge has fallen
  assign raise = !request && host_valid && ready_sync && !acknowledge_sync;

  always_comb begin
    if (request) begin
      request_next = ready_sync && !acknowledge_sync;
    end else begin
      request_next = raise;
    end
  end

  // Clear the request on hclk edges
  // The request opens the gate of the held registers, which the reset leaves alone, so a clear
  // between edges could load them while the target may still take them.
  always_ff @(posedge hclk) begin
    if (!rst_hclk_n) begin
      request <= 1'b0;
    end else begin
      request <= request_next;
    end
  end

  // Hold the transfer while the request is up
  // These registers take no reset. The target may still latch them just after an hclk reset
  // has dropped the request, so they must not change under it.
  clock_gate #(.DRIVE(4)) u_held_gate (
    .CLK  (hclk),
    .EN   (raise),
    .TE   (scan_en),
    .GCLK (clk_held)
  );

  always_ff @(posedge clk_held) begin
    held_addr <= host_addr;
    held_write <= host_write;
    held_wdata <= host_wdata;
  end

  // Target handshake
  // A request that falls while its access runs was dropped by an hclk reset. The access
  // completes but is not acknowledged, so a later request never takes its data. The target's
  // reset clears the acknowledge at once, which can only raise start after a finished access,
  // while the held registers still equal the target registers.
  assign start = !busy && !acknowledge && request_sync;
  assign finish = busy && target_done;

  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      busy <= 1'b0;
      dropped <= 1'b0;
    end else begin
      if (start) begin
        busy <= 1'b1;
        dropped <= 1'b0;
      end else if (finish) begin
        busy <= 1'b0;
      end else if (busy && !request_sync) begin
        dropped <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      ready <= 1'b1;
      if (finish) begin
        acknowledge <= request_sync && !dropped;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Request the access
  // The request selects a memory that keeps its words through the target's reset, so it takes the
  // reset that asserts only while the target clock is stopped.
  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      target_req <= 1'b0;
    end else begin
      target_req <= start;
    end
  end

  // Latch the transfer at the start of the access
  clock_gate #(.DRIVE(4)) u_target_gate (
    .CLK  (clk),
    .EN   (start),
    .TE   (scan_en),
    .GCLK (clk_target)
  );

  always_ff @(posedge clk_target) begin
    target_addr <= held_addr;
    target_write <= held_write;
    target_wdata <= held_wdata;
  end

  // Hold the read data
  clock_gate #(.DRIVE(2)) u_read_data_gate (
    .CLK  (clk),
    .EN   (finish),
    .TE   (scan_en),
    .GCLK (clk_read_data)
  );

  always_ff @(posedge clk_read_data) begin
    held_rdata <= target_rdata;
  end

  // Four-phase order
  // Each check also needs the reset released on the previous edge, so that a reset taken on a
  // clock edge leaves no sample from before it.
  assert property (@(posedge hclk) disable iff (!rst_hclk_n)
    $past(rst_hclk_n) && $rose(request) |-> $past(!acknowledge_sync && ready_sync));
  assert property (@(posedge hclk) disable iff (!rst_hclk_n)
    $past(rst_hclk_n) && $fell(request) |-> $past(acknowledge_sync || !ready_sync));
  assert property (@(posedge hclk) disable iff (!rst_hclk_n)
    request |-> host_valid);
  assert property (@(posedge clk) disable iff (!rst_n)
    $past(rst_n) && $rose(acknowledge) |-> $past(request_sync && !dropped && busy));
  assert property (@(posedge clk) disable iff (!rst_n)
    $past(rst_n) && $fell(acknowledge) |-> $past(!request_sync));
  assert property (@(posedge clk) disable iff (!rst_n)
    !(acknowledge && busy));

endmodule
