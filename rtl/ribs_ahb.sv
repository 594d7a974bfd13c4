// AHB-Lite host port

module ribs_ahb #(
  parameter int LANES = 64
) (
  input  logic        hclk,
  input  logic        rst_hclk_n,
  input  logic        scan_en,
  input  logic        clk_div2,
  input  logic        rst_div2_n,
  input  logic        rst_div2_port_n,
  input  logic        clk_div4,
  input  logic        rst_div4_n,
  input  logic        rst_div4_port_n,

  input  logic        ahb_hsel,
  input  logic [12:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  output logic        rep_hreq,
  output logic        rep_hwrite,
  output logic [8:0]  rep_haddr,
  output logic [31:0] rep_hwdata,
  input  logic        rep_hdone,
  input  logic [31:0] rep_hrdata,

  output logic        st_hreq,
  output logic        st_hwrite,
  output logic [7:0]  st_haddr,
  output logic [31:0] st_hwdata,
  input  logic        st_hdone,
  input  logic [31:0] st_hrdata,

  output logic        lh_req,
  output logic [9:0]  lh_addr,
  input  logic        lh_done,
  input  logic [31:0] lh_rdata,

  output logic [3:0]  lq_source,
  input  logic [6:0]  lq_count,
  input  logic [5:0]  lq_wptr,
  input  logic [3:0]  lq_age,

  output logic        cfg_run,
  output logic [3:0]  cfg_hyst,
  output logic [6:0]  cfg_min_count,
  output logic        cfg_rate,

  input  logic [3:0]  sel_source,
  input  logic        sel_valid,
  input  logic        holdover,
  input  logic        phased,
  input  logic        win_full,
  input  logic [31:0] win_time,
  input  logic        round_active,
  input  logic [15:0] round_count,
  input  logic [31:0] round_cycles,
  input  logic [15:0] found_mask,
  input  logic [15:0] qualified_mask,
  input  logic [31:0] steer,
  input  logic [31:0] drift,
  input  logic [31:0] dpll_status,
  input  logic [31:0] event_count,
  input  logic [27:0] core_time
);

  typedef enum logic [2:0] {
    PORT_IDLE,
    PORT_ERROR_FIRST,
    PORT_ERROR_LAST,
    PORT_WAIT,
    PORT_DONE
  } port_state_t;

  port_state_t state;
  port_state_t state_next;

  // Address phase
  logic        accept;
  logic        word_access;
  logic        in_regs;
  logic        regs_mapped;
  logic        record_mapped;
  logic        in_srctab;
  logic        in_replica;
  logic        in_log;
  logic        to_div2;
  logic        to_div4;
  logic        refuse;

  // Data phase
  logic [10:0] word_addr;
  logic        write;
  logic        target_div2;
  logic        clk_address;
  logic        hreadyout_next;
  logic        hresp_next;

  // Bridges
  logic        div2_valid;
  logic        div2_ready;
  logic        div2_done;
  logic        div2_fail;
  logic [31:0] div2_rdata;
  logic        div4_valid;
  logic        div4_ready;
  logic        div4_done;
  logic        div4_fail;
  logic [31:0] div4_rdata;
  logic        bridge_done;
  logic        bridge_fail;
  logic [31:0] bridge_rdata;

  // Registers side of the clk_div4 bridge
  logic        target_req;
  logic [10:0] target_addr;
  logic        target_write;
  logic [31:0] target_wdata;
  logic        target_done;
  logic [31:0] target_rdata;
  logic [31:0] regs_rdata;

  // Switch record and core reset count
  logic [31:0] record_rdata;
  logic [31:0] resets_rdata;

  // Take a transfer only while the previous one is ending
  assign accept = ahb_hsel && ahb_hready && ahb_htrans[1] && ahb_hreadyout;

  // Decode the address phase
  assign word_access = ahb_hsize == 3'b010 && ahb_haddr[1:0] == 2'b00;
  assign in_regs = ahb_haddr[12:8] == 5'h00;
  assign regs_mapped = in_regs && (ahb_haddr[7:2] <= 6'd10 || ahb_haddr[7:6] == 2'b01);
  assign record_mapped = in_regs && (ahb_haddr[7:2] == 6'd11 || ahb_haddr[7:5] == 3'b100);
  assign in_srctab = ahb_haddr[12:10] == 3'b001;
  assign in_replica = ahb_haddr[12:11] == 2'b01;
  assign in_log = ahb_haddr[12];
  assign to_div2 = in_replica;
  assign to_div4 = regs_mapped || record_mapped || in_srctab || (in_log && !ahb_hwrite);
  assign refuse = !word_access || !((to_div2 && div2_ready) || (to_div4 && div4_ready));

  // Select the bridge in the data phase
  assign div2_valid = state == PORT_WAIT && target_div2;
  assign div4_valid = state == PORT_WAIT && !target_div2;
  assign bridge_done = target_div2 ? div2_done : div4_done;
  assign bridge_fail = target_div2 ? div2_fail : div4_fail;
  assign bridge_rdata = target_div2 ? div2_rdata : div4_rdata;

  // Next response
  always_comb begin
    state_next = PORT_IDLE;
    case (state)
      PORT_ERROR_FIRST: begin
        state_next = PORT_ERROR_LAST;
      end
      PORT_WAIT: begin
        if (bridge_fail) begin
          state_next = PORT_ERROR_FIRST;
        end else if (bridge_done) begin
          state_next = PORT_DONE;
        end else begin
          state_next = PORT_WAIT;
        end
      end
      default: begin
        if (accept && refuse) begin
          state_next = PORT_ERROR_FIRST;
        end else if (accept) begin
          state_next = PORT_WAIT;
        end
      end
    endcase
  end

  assign hreadyout_next = state_next == PORT_IDLE || state_next == PORT_ERROR_LAST
                          || state_next == PORT_DONE;
  assign hresp_next = state_next == PORT_ERROR_FIRST || state_next == PORT_ERROR_LAST;

  // Response registers
  // Reset holds the first cycle of an ERROR, so a transfer whose address phase came during
  // the reset ends in ERROR on the cycle after it. The state selects a bridge and opens the
  // gate of its held registers, which the reset leaves alone, so it is cleared on hclk edges,
  // while the outputs take the reset at once.
  always_ff @(posedge hclk) begin
    if (!rst_hclk_n) begin
      state <= PORT_ERROR_FIRST;
    end else begin
      state <= state_next;
    end
  end

  always_ff @(posedge hclk or negedge rst_hclk_n) begin
    if (!rst_hclk_n) begin
      ahb_hreadyout <= 1'b0;
      ahb_hresp <= 1'b1;
      ahb_hrdata <= 32'h0;
    end else begin
      ahb_hreadyout <= hreadyout_next;
      ahb_hresp <= hresp_next;
      if (state_next == PORT_DONE && !write) begin
        ahb_hrdata <= bridge_rdata | resets_rdata;
      end else begin
        ahb_hrdata <= 32'h0;
      end
    end
  end

  // Capture the address phase
  clock_gate #(.DRIVE(1)) u_address_gate (
    .CLK  (hclk),
    .EN   (accept),
    .TE   (scan_en),
    .GCLK (clk_address)
  );

  // The transfer's address, direction and bridge take no reset. They feed the bridges' held
  // registers, which the reset leaves alone, and every transfer loads them before they are read.
  always_ff @(posedge clk_address) begin
    write <= ahb_hwrite;
    target_div2 <= to_div2;
    word_addr <= ahb_haddr[12:2];
  end

  // Bridge to the replica
  ribs_bridge #(.ADDR_WIDTH(9)) u_div2_bridge (
    .hclk         (hclk),
    .rst_hclk_n   (rst_hclk_n),
    .clk          (clk_div2),
    .rst_n        (rst_div2_n),
    .port_rst_n   (rst_div2_port_n),
    .scan_en      (scan_en),
    .host_valid   (div2_valid),
    .host_addr    (word_addr[8:0]),
    .host_write   (write),
    .host_wdata   (ahb_hwdata),
    .host_ready   (div2_ready),
    .host_done    (div2_done),
    .host_fail    (div2_fail),
    .host_rdata   (div2_rdata),
    .target_req   (rep_hreq),
    .target_addr  (rep_haddr),
    .target_write (rep_hwrite),
    .target_wdata (rep_hwdata),
    .target_done  (rep_hdone),
    .target_rdata (rep_hrdata)
  );

  // Bridge to the registers, source table and log
  ribs_bridge #(.ADDR_WIDTH(11)) u_div4_bridge (
    .hclk         (hclk),
    .rst_hclk_n   (rst_hclk_n),
    .clk          (clk_div4),
    .rst_n        (rst_div4_n),
    .port_rst_n   (rst_div4_port_n),
    .scan_en      (scan_en),
    .host_valid   (div4_valid),
    .host_addr    (word_addr),
    .host_write   (write),
    .host_wdata   (ahb_hwdata),
    .host_ready   (div4_ready),
    .host_done    (div4_done),
    .host_fail    (div4_fail),
    .host_rdata   (div4_rdata),
    .target_req   (target_req),
    .target_addr  (target_addr),
    .target_write (target_write),
    .target_wdata (target_wdata),
    .target_done  (target_done),
    .target_rdata (target_rdata)
  );

  ribs_regs #(.LANES(LANES)) u_regs (
    .clk_div4       (clk_div4),
    .rst_div4_n     (rst_div4_n),
    .target_req     (target_req),
    .target_addr    (target_addr),
    .target_write   (target_write),
    .target_wdata   (target_wdata),
    .target_done    (target_done),
    .target_rdata   (regs_rdata),
    .st_hreq        (st_hreq),
    .st_hwrite      (st_hwrite),
    .st_haddr       (st_haddr),
    .st_hwdata      (st_hwdata),
    .st_hdone       (st_hdone),
    .st_hrdata      (st_hrdata),
    .lh_req         (lh_req),
    .lh_addr        (lh_addr),
    .lh_done        (lh_done),
    .lh_rdata       (lh_rdata),
    .lq_source      (lq_source),
    .lq_count       (lq_count),
    .lq_wptr        (lq_wptr),
    .lq_age         (lq_age),
    .cfg_run        (cfg_run),
    .cfg_hyst       (cfg_hyst),
    .cfg_min_count  (cfg_min_count),
    .cfg_rate       (cfg_rate),
    .sel_source     (sel_source),
    .sel_valid      (sel_valid),
    .holdover       (holdover),
    .phased         (phased),
    .win_full       (win_full),
    .win_time       (win_time),
    .round_active   (round_active),
    .round_count    (round_count),
    .round_cycles   (round_cycles),
    .found_mask     (found_mask),
    .qualified_mask (qualified_mask),
    .steer          (steer),
    .drift          (drift),
    .dpll_status    (dpll_status),
    .event_count    (event_count)
  );

  // Merge the record into the register read data
  assign target_rdata = regs_rdata | record_rdata;

  ribs_switch_record u_switch_record (
    .clk_div4     (clk_div4),
    .rst_div4_n   (rst_div4_n),
    .scan_en      (scan_en),
    .sel_source   (sel_source),
    .sel_valid    (sel_valid),
    .core_time    (core_time),
    .target_req   (target_req),
    .target_addr  (target_addr),
    .record_rdata (record_rdata)
  );

  ribs_core_resets u_core_resets (
    .hclk         (hclk),
    .rst_hclk_n   (rst_hclk_n),
    .core_ready   (div4_ready),
    .word_addr    (word_addr),
    .resets_rdata (resets_rdata)
  );

  // Bus protocol
  // Sample the reset in the antecedent too, since on its release edge the response still
  // holds the reset state for one more cycle
  assert property (@(posedge hclk) disable iff (!rst_hclk_n)
    rst_hclk_n && ahb_hresp && !ahb_hreadyout |=> ahb_hresp && ahb_hreadyout);
  assert property (@(posedge hclk) disable iff (!rst_hclk_n)
    ahb_hrdata != 32'h0 |-> state == PORT_DONE && !write);

endmodule
