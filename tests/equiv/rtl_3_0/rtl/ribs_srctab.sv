// Source table

module ribs_srctab (
  input  logic        clk_div4,
  input  logic        rst_div4_n,
  input  logic        scan_en,

  input  logic [3:0]  cur_source,
  output logic        par_valid,
  output logic [3:0]  par_source,
  output logic [3:0]  par_replica,
  output logic [17:0] par_threshold,

  input  logic        tl_req,
  input  logic [3:0]  tl_source,
  output logic        tl_done,
  output logic [31:0] tl_control,
  output logic [31:0] tl_prop_delay,
  output logic [31:0] tl_period,

  input  logic        st_hreq,
  input  logic        st_hwrite,
  input  logic [7:0]  st_haddr,
  input  logic [31:0] st_hwdata,
  output logic        st_hdone,
  output logic [31:0] st_hrdata
);

  typedef enum logic [2:0] {
    READ_NONE,
    READ_FETCH_CONTROL,
    READ_FETCH_THRESHOLD,
    READ_LOOKUP_CONTROL,
    READ_LOOKUP_PROP_DELAY,
    READ_LOOKUP_PERIOD,
    READ_HOST
  } read_kind_t;

  // Prefetched parameters of the next source
  logic        next_valid;
  logic [3:0]  next_source;
  logic [3:0]  next_replica;
  logic [17:0] next_threshold;

  // Parameter fetch
  logic        par_match;
  logic        next_match;
  logic        swap;
  logic        need_current;
  logic        need_next;
  logic        fetch_busy;
  logic        fetch_start;
  logic [1:0]  fetch_issued;
  logic [3:0]  fetch_target;
  logic [3:0]  fetch_source;
  logic [3:0]  fetch_replica;
  logic        fetch_stale;
  logic        commit;
  logic        commit_to_par;
  logic        write_hit;
  logic        hit_par;
  logic        hit_next;
  logic        hit_fetch;
  logic        commit_good;
  logic        par_load;
  logic        next_load;
  logic        clk_par;
  logic        clk_next;

  // Timing lookup and host access
  logic        lookup_pending;
  logic [1:0]  lookup_issued;
  logic [3:0]  lookup_word;
  logic        host_pending;
  logic        host_wants;

  // Memory port
  logic        fetch_read;
  logic        lookup_read;
  logic        host_access;
  logic        access;
  logic [7:0]  access_addr;
  logic [31:0] table_dout;
  read_kind_t  issued_kind;
  read_kind_t  reading_kind;
  logic        clk_tl_prop_delay;
  logic        clk_tl_period;
  logic        clk_host_data;

  // Compare the searched source with both parameter sets
  // cur_source is a clk_core register. The compares run in this domain's cycle, which the
  // correlator's phase flag keeps single-cycle.
  assign par_match = par_valid && par_source == cur_source;
  assign next_match = next_valid && next_source == cur_source;
  assign swap = !par_match && next_match;
  assign need_current = !par_match && !next_match;
  assign need_next = par_match && !(next_valid && next_source == par_source + 4'd1);
  assign fetch_start = !fetch_busy && (need_current || need_next);
  assign fetch_target = need_current ? cur_source : par_source + 4'd1;

  // Serve the parameter fetch, then the timing lookup, then the host
  assign host_wants = st_hreq || host_pending;
  assign fetch_read = fetch_busy && fetch_issued != 2'd2;
  assign lookup_read = !fetch_read && lookup_pending && lookup_issued != 2'd3;
  assign host_access = !fetch_read && !lookup_read && host_wants;
  assign access = fetch_read || lookup_read || host_access;

  always_comb begin
    case (lookup_issued)
      2'd0:    lookup_word = 4'd0;
      2'd1:    lookup_word = 4'd2;
      default: lookup_word = 4'd3;
    endcase
  end

  always_comb begin
    if (fetch_read) begin
      access_addr = {fetch_source, 3'b000, fetch_issued[0]};
    end else if (lookup_read) begin
      access_addr = {tl_source, lookup_word};
    end else begin
      access_addr = st_haddr;
    end
  end

  always_comb begin
    if (fetch_read) begin
      issued_kind = fetch_issued[0] ? READ_FETCH_THRESHOLD : READ_FETCH_CONTROL;
    end else if (lookup_read) begin
      case (lookup_issued)
        2'd0:    issued_kind = READ_LOOKUP_CONTROL;
        2'd1:    issued_kind = READ_LOOKUP_PROP_DELAY;
        default: issued_kind = READ_LOOKUP_PERIOD;
      endcase
    end else if (host_access && !st_hwrite) begin
      issued_kind = READ_HOST;
    end else begin
      issued_kind = READ_NONE;
    end
  end

  sram_256x32 u_srctab (
    .clk   (clk_div4),
    .csb   (!access),
    .web   (!(host_access && st_hwrite)),
    .wmask (4'hf),
    .addr  (access_addr),
    .din   (st_hwdata),
    .dout  (table_dout)
  );

  // Commit a finished fetch to the presented set if it is still the searched source
  assign commit = reading_kind == READ_FETCH_THRESHOLD;
  assign commit_to_par = commit && fetch_source == cur_source && !par_match && !swap;

  // Drop a set whose words 0 or 1 the host writes, so that it is fetched again
  // This keeps the parameters read before the host filled the table from reaching the first
  // searches. The correlator and the peak latch what they use, so a refetch during a search is
  // harmless.
  assign write_hit = host_access && st_hwrite && st_haddr[3:1] == 3'd0;
  assign hit_par = write_hit && st_haddr[7:4] == par_source;
  assign hit_next = write_hit && st_haddr[7:4] == next_source;
  assign hit_fetch = write_hit && st_haddr[7:4] == fetch_source;
  assign commit_good = !fetch_stale && !hit_fetch;

  // Issue and capture
  always_ff @(posedge clk_div4 or negedge rst_div4_n) begin
    if (!rst_div4_n) begin
      reading_kind <= READ_NONE;
      fetch_busy <= 1'b0;
      fetch_issued <= 2'd0;
      fetch_source <= 4'd0;
      fetch_stale <= 1'b0;
      lookup_pending <= 1'b0;
      lookup_issued <= 2'd0;
      host_pending <= 1'b0;
      tl_done <= 1'b0;
      st_hdone <= 1'b0;
    end else begin
      reading_kind <= issued_kind;
      tl_done <= reading_kind == READ_LOOKUP_PERIOD;
      st_hdone <= reading_kind == READ_HOST || (host_access && st_hwrite);
      host_pending <= host_wants && !host_access;

      if (fetch_start) begin
        fetch_busy <= 1'b1;
        fetch_issued <= 2'd0;
        fetch_source <= fetch_target;
        fetch_stale <= 1'b0;
      end else if (commit) begin
        fetch_busy <= 1'b0;
      end else if (fetch_read) begin
        fetch_issued <= fetch_issued + 2'd1;
      end
      if (fetch_busy && hit_fetch && !commit) begin
        fetch_stale <= 1'b1;
      end

      if (tl_req) begin
        lookup_pending <= 1'b1;
        lookup_issued <= 2'd0;
      end else if (reading_kind == READ_LOOKUP_PERIOD) begin
        lookup_pending <= 1'b0;
      end else if (lookup_read) begin
        lookup_issued <= lookup_issued + 2'd1;
      end
    end
  end

  // Capture table words
  // The control word keeps its hold rather than a gate, since only five of its bits are read.
  always_ff @(posedge clk_div4) begin
    case (reading_kind)
      READ_FETCH_CONTROL:  fetch_replica <= table_dout[11:8];
      READ_LOOKUP_CONTROL: tl_control <= table_dout;
      default:             ;
    endcase
  end

  clock_gate #(.DRIVE(2)) u_tl_prop_delay_gate (
    .CLK  (clk_div4),
    .EN   (reading_kind == READ_LOOKUP_PROP_DELAY),
    .TE   (scan_en),
    .GCLK (clk_tl_prop_delay)
  );

  always_ff @(posedge clk_tl_prop_delay) begin
    tl_prop_delay <= table_dout;
  end

  clock_gate #(.DRIVE(2)) u_tl_period_gate (
    .CLK  (clk_div4),
    .EN   (reading_kind == READ_LOOKUP_PERIOD),
    .TE   (scan_en),
    .GCLK (clk_tl_period)
  );

  always_ff @(posedge clk_tl_period) begin
    tl_period <= table_dout;
  end

  clock_gate #(.DRIVE(2)) u_host_data_gate (
    .CLK  (clk_div4),
    .EN   (reading_kind == READ_HOST),
    .TE   (scan_en),
    .GCLK (clk_host_data)
  );

  always_ff @(posedge clk_host_data) begin
    st_hrdata <= table_dout;
  end

  // Presented and prefetched parameters
  assign par_load = swap || commit_to_par;
  assign next_load = commit && !commit_to_par;

  always_ff @(posedge clk_div4 or negedge rst_div4_n) begin
    if (!rst_div4_n) begin
      par_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      if (swap) begin
        par_valid <= !hit_next;
      end else if (commit_to_par) begin
        par_valid <= commit_good;
      end else if (hit_par) begin
        par_valid <= 1'b0;
      end

      if (next_load) begin
        next_valid <= commit_good;
      end else if (swap || hit_next) begin
        next_valid <= 1'b0;
      end
    end
  end

  clock_gate #(.DRIVE(2)) u_par_gate (
    .CLK  (clk_div4),
    .EN   (par_load),
    .TE   (scan_en),
    .GCLK (clk_par)
  );

  always_ff @(posedge clk_par or negedge rst_div4_n) begin
    if (!rst_div4_n) begin
      par_source <= 4'd0;
      par_replica <= 4'd0;
      par_threshold <= 18'd0;
    end else if (swap) begin
      par_source <= next_source;
      par_replica <= next_replica;
      par_threshold <= next_threshold;
    end else begin
      par_source <= fetch_source;
      par_replica <= fetch_replica;
      par_threshold <= table_dout[17:0];
    end
  end

  clock_gate #(.DRIVE(2)) u_next_gate (
    .CLK  (clk_div4),
    .EN   (next_load),
    .TE   (scan_en),
    .GCLK (clk_next)
  );

  always_ff @(posedge clk_next or negedge rst_div4_n) begin
    if (!rst_div4_n) begin
      next_source <= 4'd0;
      next_replica <= 4'd0;
      next_threshold <= 18'd0;
    end else begin
      next_source <= fetch_source;
      next_replica <= fetch_replica;
      next_threshold <= table_dout[17:0];
    end
  end

  // Requests are one at a time
  assert property (@(posedge clk_div4) disable iff (!rst_div4_n)
    tl_req |-> !lookup_pending);
  assert property (@(posedge clk_div4) disable iff (!rst_div4_n)
    st_hreq |-> !host_pending);
  assert property (@(posedge clk_div4) disable iff (!rst_div4_n)
    commit |-> fetch_busy && fetch_issued == 2'd2);

endmodule
