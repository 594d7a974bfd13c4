// Iasi-RIBS top level

module iasi_ribs #(
  parameter int LANES = 80,
  parameter int AGE_STEP_BITS = 21
) (
  input  logic        clk_core,
  input  logic        clk_rx,
  input  logic        hclk,
  input  logic        rst_core_n,
  input  logic        rst_rx_n,
  input  logic        rst_hclk_n,

  input  logic [11:0] rx_i,
  input  logic [11:0] rx_q,
  input  logic        rx_valid,

  output logic [31:0] evt_offset,
  output logic [3:0]  evt_source,
  output logic        evt_valid,
  input  logic        div_sync,

  output logic [31:0] dpll_steer,
  output logic [3:0]  dpll_stratum,
  output logic        dpll_holdover,
  input  logic        dpll_lock,
  input  logic [23:0] dpll_phase_err,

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

  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Clocks, resets and phase flags
  logic clk_div2;
  logic clk_div4;
  logic clk_rx_tree;
  logic hclk_tree;
  logic rst_core_sync_n;
  logic rst_div2_n;
  logic rst_div4_n;
  logic rst_rx_sync_n;
  logic rst_hclk_sync_n;
  logic rst_rx_div2_n;
  logic rst_core_rx_n;
  logic rst_core_port_n;
  logic rst_div2_port_n;
  logic rst_div4_port_n;
  logic div2_next;
  logic div4_next;
  logic div2_first;
  logic div4_first;
  logic phased;
  logic [31:0] core_gray;
  logic [31:0] core_time;

  ribs_clkgen u_clkgen (
    .clk_core        (clk_core),
    .clk_rx          (clk_rx),
    .hclk            (hclk),
    .rst_core_n      (rst_core_n),
    .rst_rx_n        (rst_rx_n),
    .rst_hclk_n      (rst_hclk_n),
    .div_sync        (div_sync),
    .scan_mode       (scan_mode),
    .clk_div2        (clk_div2),
    .clk_div4        (clk_div4),
    .clk_rx_tree     (clk_rx_tree),
    .hclk_tree       (hclk_tree),
    .rst_core_sync_n (rst_core_sync_n),
    .rst_div2_n      (rst_div2_n),
    .rst_div4_n      (rst_div4_n),
    .rst_rx_sync_n   (rst_rx_sync_n),
    .rst_hclk_sync_n (rst_hclk_sync_n),
    .rst_rx_div2_n   (rst_rx_div2_n),
    .rst_core_rx_n   (rst_core_rx_n),
    .rst_core_port_n (rst_core_port_n),
    .rst_div2_port_n (rst_div2_port_n),
    .rst_div4_port_n (rst_div4_port_n),
    .div2_next       (div2_next),
    .div4_next       (div4_next),
    .div2_first      (div2_first),
    .div4_first      (div4_first),
    .phased          (phased),
    .core_gray       (core_gray),
    .core_time       (core_time)
  );

  // Ingest to the window writer
  logic        smp_valid;
  logic        smp_pop;
  logic [7:0]  smp_i;
  logic [7:0]  smp_q;
  logic [31:0] smp_stamp;

  ribs_ingest u_ingest (
    .scan_en       (scan_en),
    .clk_rx        (clk_rx_tree),
    .rst_rx_n      (rst_rx_sync_n),
    .rst_core_rx_n (rst_core_rx_n),
    .rx_i          (rx_i),
    .rx_q          (rx_q),
    .rx_valid      (rx_valid),
    .core_gray     (core_gray),
    .clk_div2      (clk_div2),
    .rst_div2_n    (rst_div2_n),
    .rst_rx_div2_n (rst_rx_div2_n),
    .smp_valid     (smp_valid),
    .smp_pop       (smp_pop),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .smp_stamp     (smp_stamp)
  );

  // Window buffers
  logic        cfg_rate;
  logic        round_start;
  logic        win_full;
  logic        win_rd_en;
  logic [8:0]  win_rd_addr;
  logic [31:0] win_rd_data;
  logic [31:0] win_time;
  logic        win_rate;

  ribs_window #(.LANES(LANES)) u_window (
    .scan_en       (scan_en),
    .clk_div2      (clk_div2),
    .rst_div2_n    (rst_div2_n),
    .rst_rx_div2_n (rst_rx_div2_n),
    .cfg_rate      (cfg_rate),
    .smp_valid     (smp_valid),
    .smp_pop       (smp_pop),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .smp_stamp     (smp_stamp),
    .round_start   (round_start),
    .win_full      (win_full),
    .win_rd_en     (win_rd_en),
    .win_rd_addr   (win_rd_addr),
    .win_rd_data   (win_rd_data),
    .win_time      (win_time),
    .win_rate      (win_rate)
  );

  // Replica memory
  logic        rep_rd_en;
  logic [8:0]  rep_rd_addr;
  logic [31:0] rep_rd_data;
  logic        rep_hreq;
  logic        rep_hwrite;
  logic [8:0]  rep_haddr;
  logic [31:0] rep_hwdata;
  logic        rep_hdone;
  logic [31:0] rep_hrdata;

  ribs_replica u_replica (
    .scan_en         (scan_en),
    .clk_div2        (clk_div2),
    .rst_div2_n      (rst_div2_n),
    .rst_div2_port_n (rst_div2_port_n),
    .rep_rd_en       (rep_rd_en),
    .rep_rd_addr     (rep_rd_addr),
    .rep_rd_data     (rep_rd_data),
    .rep_hreq        (rep_hreq),
    .rep_hwrite      (rep_hwrite),
    .rep_haddr       (rep_haddr),
    .rep_hwdata      (rep_hwdata),
    .rep_hdone       (rep_hdone),
    .rep_hrdata      (rep_hrdata)
  );

  // Correlator
  logic        cfg_run;
  logic [3:0]  cur_source;
  logic        par_valid;
  logic [3:0]  par_source;
  logic [3:0]  par_replica;
  logic [17:0] par_threshold;
  logic        round_active;
  logic [31:0] round_cycles;
  logic        unl_valid;
  logic [17:0] unl_i;
  logic [17:0] unl_q;
  logic [3:0]  unl_source;
  logic        unl_first;
  logic        unl_last;

  ribs_corr #(.LANES(LANES)) u_corr (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_sync_n),
    .rst_port_n   (rst_core_port_n),
    .scan_en      (scan_en),
    .div2_next    (div2_next),
    .div2_first   (div2_first),
    .cfg_run      (cfg_run),
    .win_full     (win_full),
    .round_start  (round_start),
    .win_rd_en    (win_rd_en),
    .win_rd_addr  (win_rd_addr),
    .win_rd_data  (win_rd_data),
    .rep_rd_en    (rep_rd_en),
    .rep_rd_addr  (rep_rd_addr),
    .rep_rd_data  (rep_rd_data),
    .cur_source   (cur_source),
    .par_valid    (par_valid),
    .par_source   (par_source),
    .par_replica  (par_replica),
    .round_active (round_active),
    .round_cycles (round_cycles),
    .unl_valid    (unl_valid),
    .unl_i        (unl_i),
    .unl_q        (unl_q),
    .unl_source   (unl_source),
    .unl_first    (unl_first),
    .unl_last     (unl_last)
  );

  // First path
  logic        res_toggle;
  logic [3:0]  res_source;
  logic        res_found;
  logic [15:0] res_pos;
  logic [31:0] res_time;
  logic        res_rate;
  logic        res_last;

  ribs_peak #(.LANES(LANES)) u_peak (
    .scan_en       (scan_en),
    .clk_div2      (clk_div2),
    .rst_div2_n    (rst_div2_n),
    .unl_valid     (unl_valid),
    .unl_i         (unl_i),
    .unl_q         (unl_q),
    .unl_source    (unl_source),
    .unl_first     (unl_first),
    .unl_last      (unl_last),
    .par_threshold (par_threshold),
    .win_time      (win_time),
    .win_rate      (win_rate),
    .res_toggle    (res_toggle),
    .res_source    (res_source),
    .res_found     (res_found),
    .res_pos       (res_pos),
    .res_time      (res_time),
    .res_rate      (res_rate),
    .res_last      (res_last)
  );

  // Source table
  logic        st_hreq;
  logic        st_hwrite;
  logic [7:0]  st_haddr;
  logic [31:0] st_hwdata;
  logic        st_hdone;
  logic [31:0] st_hrdata;
  logic        tl_req;
  logic [3:0]  tl_source;
  logic        tl_done;
  logic [31:0] tl_control;
  logic [31:0] tl_prop_delay;
  logic [31:0] tl_period;

  ribs_srctab u_srctab (
    .scan_en         (scan_en),
    .clk_div4        (clk_div4),
    .rst_div4_n      (rst_div4_n),
    .rst_div4_port_n (rst_div4_port_n),
    .cur_source      (cur_source),
    .par_valid       (par_valid),
    .par_source      (par_source),
    .par_replica     (par_replica),
    .par_threshold   (par_threshold),
    .tl_req          (tl_req),
    .tl_source       (tl_source),
    .tl_done         (tl_done),
    .tl_control      (tl_control),
    .tl_prop_delay   (tl_prop_delay),
    .tl_period       (tl_period),
    .st_hreq         (st_hreq),
    .st_hwrite       (st_hwrite),
    .st_haddr        (st_haddr),
    .st_hwdata       (st_hwdata),
    .st_hdone        (st_hdone),
    .st_hrdata       (st_hrdata)
  );

  // Log
  logic        lw_req;
  logic [3:0]  lw_source;
  logic [31:0] lw_data;
  logic        lr_req;
  logic [3:0]  lr_source;
  logic [5:0]  lr_slot;
  logic        lr_done;
  logic [31:0] lr_data;
  logic        lh_req;
  logic [9:0]  lh_addr;
  logic        lh_done;
  logic [31:0] lh_rdata;
  logic [3:0]  ls_source;
  logic [6:0]  ls_count;
  logic [5:0]  ls_wptr;
  logic [3:0]  lq_source;
  logic [6:0]  lq_count;
  logic [5:0]  lq_wptr;
  logic [3:0]  lq_age;

  ribs_log #(.AGE_STEP_BITS(AGE_STEP_BITS)) u_log (
    .clk_div4   (clk_div4),
    .rst_div4_n (rst_div4_n),
    .scan_en    (scan_en),
    .lw_req     (lw_req),
    .lw_source  (lw_source),
    .lw_data    (lw_data),
    .lr_req     (lr_req),
    .lr_source  (lr_source),
    .lr_slot    (lr_slot),
    .lr_done    (lr_done),
    .lr_data    (lr_data),
    .lh_req     (lh_req),
    .lh_addr    (lh_addr),
    .lh_done    (lh_done),
    .lh_rdata   (lh_rdata),
    .ls_source  (ls_source),
    .ls_count   (ls_count),
    .ls_wptr    (ls_wptr),
    .lq_source  (lq_source),
    .lq_count   (lq_count),
    .lq_wptr    (lq_wptr),
    .lq_age     (lq_age)
  );

  // Arrival time and events
  logic        tr_valid;
  logic [3:0]  tr_source;
  logic        tr_found;
  logic        tr_qualified;
  logic [31:0] tr_arrival;
  logic [3:0]  tr_stratum;
  logic [31:0] tr_period;
  logic        tr_last;
  logic [31:0] event_count;

  ribs_timing u_timing (
    .scan_en       (scan_en),
    .clk_div4      (clk_div4),
    .rst_div4_n    (rst_div4_n),
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_sync_n),
    .res_toggle    (res_toggle),
    .res_source    (res_source),
    .res_found     (res_found),
    .res_pos       (res_pos),
    .res_time      (res_time),
    .res_rate      (res_rate),
    .res_last      (res_last),
    .tl_req        (tl_req),
    .tl_source     (tl_source),
    .tl_done       (tl_done),
    .tl_control    (tl_control),
    .tl_prop_delay (tl_prop_delay),
    .tl_period     (tl_period),
    .lw_req        (lw_req),
    .lw_source     (lw_source),
    .lw_data       (lw_data),
    .tr_valid      (tr_valid),
    .tr_source     (tr_source),
    .tr_found      (tr_found),
    .tr_qualified  (tr_qualified),
    .tr_arrival    (tr_arrival),
    .tr_stratum    (tr_stratum),
    .tr_period     (tr_period),
    .tr_last       (tr_last),
    .event_count   (event_count),
    .evt_offset    (evt_offset),
    .evt_source    (evt_source),
    .evt_valid     (evt_valid)
  );

  // Selection, holdover and DPLL port
  logic [3:0]  cfg_hyst;
  logic [6:0]  cfg_min_count;
  logic [3:0]  sel_source;
  logic        sel_valid;
  logic        holdover;
  logic [31:0] drift;
  logic [15:0] found_mask;
  logic [15:0] qualified_mask;
  logic [15:0] round_count;
  logic [31:0] dpll_status;

  ribs_select u_select (
    .scan_en        (scan_en),
    .clk_div4       (clk_div4),
    .rst_div4_n     (rst_div4_n),
    .phased         (phased),
    .cfg_hyst       (cfg_hyst),
    .cfg_min_count  (cfg_min_count),
    .tr_valid       (tr_valid),
    .tr_source      (tr_source),
    .tr_found       (tr_found),
    .tr_qualified   (tr_qualified),
    .tr_arrival     (tr_arrival),
    .tr_stratum     (tr_stratum),
    .tr_period      (tr_period),
    .tr_last        (tr_last),
    .lr_req         (lr_req),
    .lr_source      (lr_source),
    .lr_slot        (lr_slot),
    .lr_done        (lr_done),
    .lr_data        (lr_data),
    .ls_source      (ls_source),
    .ls_count       (ls_count),
    .ls_wptr        (ls_wptr),
    .dpll_lock      (dpll_lock),
    .dpll_phase_err (dpll_phase_err),
    .dpll_steer     (dpll_steer),
    .dpll_stratum   (dpll_stratum),
    .dpll_holdover  (dpll_holdover),
    .sel_source     (sel_source),
    .sel_valid      (sel_valid),
    .holdover       (holdover),
    .drift          (drift),
    .found_mask     (found_mask),
    .qualified_mask (qualified_mask),
    .round_count    (round_count),
    .dpll_status    (dpll_status)
  );

  // Host port and registers
  ribs_ahb #(.LANES(LANES)) u_ahb (
    .scan_en         (scan_en),
    .hclk            (hclk_tree),
    .rst_hclk_n      (rst_hclk_sync_n),
    .clk_div2        (clk_div2),
    .rst_div2_n      (rst_div2_n),
    .rst_div2_port_n (rst_div2_port_n),
    .clk_div4        (clk_div4),
    .rst_div4_n      (rst_div4_n),
    .rst_div4_port_n (rst_div4_port_n),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .rep_hreq        (rep_hreq),
    .rep_hwrite      (rep_hwrite),
    .rep_haddr       (rep_haddr),
    .rep_hwdata      (rep_hwdata),
    .rep_hdone       (rep_hdone),
    .rep_hrdata      (rep_hrdata),
    .st_hreq         (st_hreq),
    .st_hwrite       (st_hwrite),
    .st_haddr        (st_haddr),
    .st_hwdata       (st_hwdata),
    .st_hdone        (st_hdone),
    .st_hrdata       (st_hrdata),
    .lh_req          (lh_req),
    .lh_addr         (lh_addr),
    .lh_done         (lh_done),
    .lh_rdata        (lh_rdata),
    .lq_source       (lq_source),
    .lq_count        (lq_count),
    .lq_wptr         (lq_wptr),
    .lq_age          (lq_age),
    .cfg_run         (cfg_run),
    .cfg_hyst        (cfg_hyst),
    .cfg_min_count   (cfg_min_count),
    .cfg_rate        (cfg_rate),
    .sel_source      (sel_source),
    .sel_valid       (sel_valid),
    .holdover        (holdover),
    .phased          (phased),
    .win_full        (win_full),
    .win_time        (win_time),
    .round_active    (round_active),
    .round_count     (round_count),
    .round_cycles    (round_cycles),
    .found_mask      (found_mask),
    .qualified_mask  (qualified_mask),
    .steer           (dpll_steer),
    .drift           (drift),
    .dpll_status     (dpll_status),
    .event_count     (event_count),
    .core_time       (core_time[27:0])
  );

  // Scan outputs are stitched after placement
  assign scan_out = 8'h00;

endmodule
