// Arrival log

module ribs_log #(
  parameter int AGE_STEP_BITS = 21
) (
  input  logic        clk_div4,
  input  logic        rst_div4_n,
  input  logic        scan_en,

  input  logic        lw_req,
  input  logic [3:0]  lw_source,
  input  logic [31:0] lw_data,

  input  logic        lr_req,
  input  logic [3:0]  lr_source,
  input  logic [5:0]  lr_slot,
  output logic        lr_done,
  output logic [31:0] lr_data,

  input  logic        lh_req,
  input  logic [9:0]  lh_addr,
  output logic        lh_done,
  output logic [31:0] lh_rdata,

  input  logic [3:0]  ls_source,
  output logic [6:0]  ls_count,
  output logic [5:0]  ls_wptr,

  input  logic [3:0]  lq_source,
  output logic [6:0]  lq_count,
  output logic [5:0]  lq_wptr,
  output logic [3:0]  lq_age
);

  // Pointer, count and age of each source
  logic [5:0]  write_pointer [16];
  logic [6:0]  entry_count [16];
  logic [3:0]  age [16];
  logic        age_step;

  // Arbiter
  logic        clk_log;
  logic        log_enable;
  logic        select_pending;
  logic        host_pending;
  logic        select_wants;
  logic        host_wants;
  logic        write_grant;
  logic        select_grant;
  logic        host_grant;
  logic        select_reading;
  logic        host_reading;
  logic        reading_bank;

  // Memory port
  logic [3:0]  access_source;
  logic [5:0]  access_slot;
  logic [8:0]  access_addr;
  logic        access_bank;
  logic        access;
  logic [31:0] log0_dout;
  logic [31:0] log1_dout;
  logic [31:0] read_word;

  // Gate the log logic while it has no work
  assign log_enable = lw_req || lr_req || lh_req || select_pending || host_pending
                      || select_reading || host_reading || lr_done || lh_done || age_step;

  clock_gate u_log_gate (
    .CLK  (clk_div4),
    .EN   (log_enable),
    .TE   (scan_en),
    .GCLK (clk_log)
  );

  // Serve the timing write, then the fit read, then the host read
  assign select_wants = lr_req || select_pending;
  assign host_wants = lh_req || host_pending;
  assign write_grant = lw_req;
  assign select_grant = !write_grant && select_wants;
  assign host_grant = !write_grant && !select_wants && host_wants;
  assign access = write_grant || select_grant || host_grant;

  always_comb begin
    if (write_grant) begin
      access_source = lw_source;
      access_slot = write_pointer[lw_source];
    end else if (select_grant) begin
      access_source = lr_source;
      access_slot = lr_slot;
    end else begin
      access_source = lh_addr[9:6];
      access_slot = lh_addr[5:0];
    end
  end

  assign access_bank = access_source[3];
  assign access_addr = {access_source[2:0], access_slot};

  // Sources 0 to 7
  sram_512x32 u_log0 (
    .clk   (clk_div4),
    .csb   (!(access && !access_bank)),
    .web   (!write_grant),
    .wmask (4'hf),
    .addr  (access_addr),
    .din   (lw_data),
    .dout  (log0_dout)
  );

  // Sources 8 to 15
  sram_512x32 u_log1 (
    .clk   (clk_div4),
    .csb   (!(access && access_bank)),
    .web   (!write_grant),
    .wmask (4'hf),
    .addr  (access_addr),
    .din   (lw_data),
    .dout  (log1_dout)
  );

  assign read_word = reading_bank ? log1_dout : log0_dout;

  // Track requests and reads in flight
  always_ff @(posedge clk_log or negedge rst_div4_n) begin
    if (!rst_div4_n) begin
      select_pending <= 1'b0;
      host_pending <= 1'b0;
      select_reading <= 1'b0;
      host_reading <= 1'b0;
      reading_bank <= 1'b0;
      lr_done <= 1'b0;
      lh_done <= 1'b0;
    end else begin
      select_pending <= select_wants && !select_grant;
      host_pending <= host_wants && !host_grant;
      select_reading <= select_grant;
      host_reading <= host_grant;
      reading_bank <= access_bank;
      lr_done <= select_reading;
      lh_done <= host_reading;
    end
  end

  // Capture read data on the edge after the macro's falling edge
  always_ff @(posedge clk_log) begin
    if (select_reading) begin
      lr_data <= read_word;
    end
    if (host_reading) begin
      lh_rdata <= read_word;
    end
  end

  // Count age steps of 2^AGE_STEP_BITS clk_div4 cycles
  // The count runs on the ungated clock, and its last cycle opens the log gate for the step.
  logic [AGE_STEP_BITS-1:0] step_count;

  always_ff @(posedge clk_div4 or negedge rst_div4_n) begin
    if (!rst_div4_n) begin
      step_count <= '0;
    end else begin
      step_count <= step_count + 1'b1;
    end
  end

  assign age_step = &step_count;

  // Advance the written source, and age the others
  // A write sets its source's age to 0, also on a step. A source that reaches age 15 has gone
  // at least 14 steps without an entry, so its count is cleared and its next entry starts a new
  // history for the fit, while the write pointer is kept.
  logic [5:0] written_pointer;
  logic [6:0] written_count;

  assign written_pointer = write_pointer[lw_source] + 6'd1;
  assign written_count = entry_count[lw_source] == 7'd64 ? 7'd64 : entry_count[lw_source] + 7'd1;

  always_ff @(posedge clk_log or negedge rst_div4_n) begin
    if (!rst_div4_n) begin
      for (int source = 0; source < 16; source++) begin
        write_pointer[source] <= 6'd0;
        entry_count[source] <= 7'd0;
        age[source] <= 4'd0;
      end
    end else begin
      for (int source = 0; source < 16; source++) begin
        if (write_grant && lw_source == 4'(source)) begin
          write_pointer[source] <= written_pointer;
          entry_count[source] <= written_count;
          age[source] <= 4'd0;
        end else if (age_step && age[source] != 4'd15) begin
          age[source] <= age[source] + 4'd1;
          if (age[source] == 4'd14) begin
            entry_count[source] <= 7'd0;
          end
        end
      end
    end
  end

  // State views
  assign ls_count = entry_count[ls_source];
  assign ls_wptr = write_pointer[ls_source];
  assign lq_count = entry_count[lq_source];
  assign lq_wptr = write_pointer[lq_source];
  assign lq_age = age[lq_source];

  // Count range and one read in flight for each requester
  for (genvar source = 0; source < 16; source++) begin : g_count_check
    assert property (@(posedge clk_div4) disable iff (!rst_div4_n)
      entry_count[source] <= 7'd64);
  end

  assert property (@(posedge clk_div4) disable iff (!rst_div4_n)
    lr_req |-> !select_pending && !select_reading && !lr_done);
  assert property (@(posedge clk_div4) disable iff (!rst_div4_n)
    lh_req |-> !host_pending && !host_reading && !lh_done);

endmodule
