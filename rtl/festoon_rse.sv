// ----------------------------------------------------------------------------
// festoon_rse.sv : multiband RSSI scan engine, top level
// ----------------------------------------------------------------------------

module festoon_rse #(
  parameter int SORT_DEPTH = 8
) (
  input  logic        clk_w,
  input  logic        clk_n,
  input  logic        clk_cfg,
  input  logic        scan_clk,
  input  logic        rst_core_n,
  input  logic        rst_cfg_n,
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,

  input  logic [27:0] dfe_sample,
  input  logic        dfe_valid,
  input  logic [5:0]  dfe_gain,
  input  logic        dfe_settle,

  output logic [39:0] rt_data,
  output logic        rt_valid,
  input  logic        rt_ready,

  output logic [63:0] cand_tdata,
  output logic        cand_tvalid,
  output logic        cand_tlast,
  input  logic        cand_tready,

  input  logic [11:0] cfg_awaddr,
  input  logic        cfg_awvalid,
  output logic        cfg_awready,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_wstrb,
  input  logic        cfg_wvalid,
  output logic        cfg_wready,
  output logic [1:0]  cfg_bresp,
  output logic        cfg_bvalid,
  input  logic        cfg_bready,
  input  logic [11:0] cfg_araddr,
  input  logic        cfg_arvalid,
  output logic        cfg_arready,
  output logic [31:0] cfg_rdata,
  output logic [1:0]  cfg_rresp,
  output logic        cfg_rvalid,
  input  logic        cfg_rready,
  output logic        cfg_irq
);

  // ----------------------------------------------------------------------------
  // Declarations
  // ----------------------------------------------------------------------------

  // clocks and resets
  logic        clk_core;
  logic        clk_cfg_tree;
  logic        rst_clk_w_n;
  logic        rst_clk_n_n;
  logic        rst_n;
  logic        rst_cfg_sync_n;
  logic        rst_cfg_core_n;
  logic        core_ok_cfg_n;
  logic        mode_select;

  // sample stream
  logic        s_valid;
  logic [13:0] s_i;
  logic [13:0] s_q;
  logic [5:0]  s_gain;
  logic        s_settle;
  logic [5:0]  s_branch;
  logic        s_pending;
  logic        retune_pending;
  logic        tag_valid;
  logic [14:0] tag;

  // channelizer to fft64
  logic        c_valid;
  logic [15:0] c_re;
  logic [15:0] c_im;
  logic [5:0]  c_index;

  // fft64 to power_unit
  logic        f_valid;
  logic [15:0] f_re;
  logic [15:0] f_im;
  logic [5:0]  f_bin;
  logic        f_last;
  logic [14:0] f_tag;

  // power_unit to raster_map
  logic        p_valid;
  logic [23:0] p_power;
  logic [5:0]  p_bin;
  logic        p_last;
  logic [14:0] p_tag;

  // map claims and status
  logic        claim_valid;
  logic        claim_map;
  logic [4:0]  claim_group;
  logic [15:0] claim_seq;
  logic        discard;
  logic        epoch;
  logic [1:0]  map_free;
  logic        map_busy;
  logic        sort_busy;
  logic        datapath_busy;
  logic [15:0] sort_cycles;

  // raster_map to sorter
  logic             sort_ready;
  logic             sort_take;
  logic             sort_read;
  logic [8:0]       sort_point;
  logic             sort_release;
  logic [31:0]      sort_sum;
  logic [7:0]       sort_written;
  logic [7:0][7:0]  sort_count;
  logic [7:0]       sort_short;
  logic [4:0]       sort_group;
  logic [15:0]      sort_seq;

  // sorter to candidate_out
  logic                        list_valid;
  logic                        list_ready;
  logic [SORT_DEPTH-1:0][32:0] list_entry;
  logic                        list_empty;
  logic [7:0][7:0]             list_count;
  logic [7:0]                  list_short;
  logic [4:0]                  list_group;
  logic [15:0]                 list_seq;

  // register access
  logic        req_start;
  logic        req_write;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic        req_done;
  logic        req_error;
  logic [31:0] req_rdata;
  logic [4:0]  event_set;
  logic [4:0]  core_event;
  logic        bus_write;
  logic [11:0] bus_addr;
  logic [31:0] bus_wdata;
  logic        scheduler_bus_valid;
  logic        scheduler_bus_ready;
  logic [31:0] scheduler_bus_rdata;
  logic        power_bus_valid;
  logic        power_bus_ready;
  logic [31:0] power_bus_rdata;
  logic        channelizer_bus_valid;
  logic        channelizer_bus_ready;
  logic [31:0] channelizer_bus_rdata;

  // events
  logic        ev_list_ready;
  logic        ev_band_dropped;
  logic        ev_dwell_short;
  logic        ev_scan_done;
  logic        ev_mode_switched;

  // Scan insertion drives the chain outputs and uses scan_in
  assign scan_out = 8'd0;

  // ----------------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------------

  clock_mux u_clock_mux (
    .clk_w       (clk_w),
    .clk_n       (clk_n),
    .clk_cfg_in  (clk_cfg),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .rst_clk_w_n (rst_clk_w_n),
    .rst_clk_n_n (rst_clk_n_n),
    .select      (mode_select),
    .clk_core    (clk_core),
    .clk_cfg     (clk_cfg_tree)
  );

  // ----------------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------------

  reset_sync u_reset_sync_w (
    .clk       (clk_w),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_clk_w_n)
  );

  reset_sync u_reset_sync_n (
    .clk       (clk_n),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_clk_n_n)
  );

  reset_sync u_reset_sync_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  reset_sync u_reset_sync_cfg (
    .clk       (clk_cfg_tree),
    .rst_in_n  (rst_cfg_n),
    .test_mode (test_mode),
    .rst_out_n (rst_cfg_sync_n)
  );

  reset_sync u_reset_sync_cfg_core (
    .clk       (clk_core),
    .rst_in_n  (rst_cfg_n),
    .test_mode (test_mode),
    .rst_out_n (rst_cfg_core_n)
  );

  reset_sync u_reset_sync_core_cfg (
    .clk       (clk_cfg_tree),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_ok_cfg_n)
  );

  // ----------------------------------------------------------------------------
  // Sample path
  // ----------------------------------------------------------------------------

  dfe_input u_dfe_input (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .dfe_sample     (dfe_sample),
    .dfe_valid      (dfe_valid),
    .dfe_gain       (dfe_gain),
    .dfe_settle     (dfe_settle),
    .retune_pending (retune_pending),
    .s_valid        (s_valid),
    .s_i            (s_i),
    .s_q            (s_q),
    .s_gain         (s_gain),
    .s_settle       (s_settle),
    .s_branch       (s_branch),
    .s_pending      (s_pending)
  );

  channelizer u_channelizer (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .s_valid   (s_valid),
    .s_i       (s_i),
    .s_q       (s_q),
    .s_branch  (s_branch),
    .c_valid   (c_valid),
    .c_re      (c_re),
    .c_im      (c_im),
    .c_index   (c_index),
    .bus_valid (channelizer_bus_valid),
    .bus_write (bus_write),
    .bus_addr  (bus_addr),
    .bus_wdata (bus_wdata),
    .bus_ready (channelizer_bus_ready),
    .bus_rdata (channelizer_bus_rdata)
  );

  fft64 u_fft64 (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .c_valid   (c_valid),
    .c_re      (c_re),
    .c_im      (c_im),
    .c_index   (c_index),
    .tag_valid (tag_valid),
    .tag       (tag),
    .f_valid   (f_valid),
    .f_re      (f_re),
    .f_im      (f_im),
    .f_bin     (f_bin),
    .f_last    (f_last),
    .f_tag     (f_tag)
  );

  power_unit u_power_unit (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .f_valid   (f_valid),
    .f_re      (f_re),
    .f_im      (f_im),
    .f_bin     (f_bin),
    .f_last    (f_last),
    .f_tag     (f_tag),
    .p_valid   (p_valid),
    .p_power   (p_power),
    .p_bin     (p_bin),
    .p_last    (p_last),
    .p_tag     (p_tag),
    .bus_valid (power_bus_valid),
    .bus_write (bus_write),
    .bus_addr  (bus_addr),
    .bus_wdata (bus_wdata),
    .bus_ready (power_bus_ready),
    .bus_rdata (power_bus_rdata)
  );

  // ----------------------------------------------------------------------------
  // Maps, sorter and candidate stream
  // ----------------------------------------------------------------------------

  raster_map u_raster_map (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .p_valid      (p_valid),
    .p_power      (p_power),
    .p_bin        (p_bin),
    .p_last       (p_last),
    .p_tag        (p_tag),
    .claim_valid  (claim_valid),
    .claim_map    (claim_map),
    .claim_group  (claim_group),
    .claim_seq    (claim_seq),
    .discard      (discard),
    .epoch        (epoch),
    .map_free     (map_free),
    .map_busy     (map_busy),
    .sort_ready   (sort_ready),
    .sort_take    (sort_take),
    .sort_read    (sort_read),
    .sort_point   (sort_point),
    .sort_release (sort_release),
    .sort_sum     (sort_sum),
    .sort_written (sort_written),
    .sort_count   (sort_count),
    .sort_short   (sort_short),
    .sort_group   (sort_group),
    .sort_seq     (sort_seq)
  );

  sorter #(
    .SORT_DEPTH (SORT_DEPTH)
  ) u_sorter (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .sort_ready   (sort_ready),
    .sort_take    (sort_take),
    .sort_read    (sort_read),
    .sort_point   (sort_point),
    .sort_release (sort_release),
    .sort_sum     (sort_sum),
    .sort_written (sort_written),
    .sort_count   (sort_count),
    .sort_short   (sort_short),
    .sort_group   (sort_group),
    .sort_seq     (sort_seq),
    .list_valid   (list_valid),
    .list_ready   (list_ready),
    .list_entry   (list_entry),
    .list_empty   (list_empty),
    .list_count   (list_count),
    .list_short   (list_short),
    .list_group   (list_group),
    .list_seq     (list_seq),
    .sort_busy    (sort_busy),
    .sort_cycles  (sort_cycles)
  );

  candidate_out #(
    .SORT_DEPTH (SORT_DEPTH)
  ) u_candidate_out (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .list_valid    (list_valid),
    .list_ready    (list_ready),
    .list_entry    (list_entry),
    .list_empty    (list_empty),
    .list_count    (list_count),
    .list_short    (list_short),
    .list_group    (list_group),
    .list_seq      (list_seq),
    .cand_tdata    (cand_tdata),
    .cand_tvalid   (cand_tvalid),
    .cand_tlast    (cand_tlast),
    .cand_tready   (cand_tready),
    .ev_list_ready (ev_list_ready)
  );

  assign datapath_busy = map_busy | sort_busy;

  // ----------------------------------------------------------------------------
  // Scheduler
  // ----------------------------------------------------------------------------

  scheduler u_scheduler (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .s_valid          (s_valid),
    .s_gain           (s_gain),
    .s_settle         (s_settle),
    .s_branch         (s_branch),
    .s_pending        (s_pending),
    .retune_pending   (retune_pending),
    .tag_valid        (tag_valid),
    .tag              (tag),
    .rt_data          (rt_data),
    .rt_valid         (rt_valid),
    .rt_ready         (rt_ready),
    .bus_valid        (scheduler_bus_valid),
    .bus_write        (bus_write),
    .bus_addr         (bus_addr),
    .bus_wdata        (bus_wdata),
    .bus_ready        (scheduler_bus_ready),
    .bus_rdata        (scheduler_bus_rdata),
    .map_free         (map_free),
    .claim_valid      (claim_valid),
    .claim_map        (claim_map),
    .claim_group      (claim_group),
    .claim_seq        (claim_seq),
    .discard          (discard),
    .epoch            (epoch),
    .datapath_busy    (datapath_busy),
    .sort_cycles      (sort_cycles),
    .mode_select      (mode_select),
    .ev_band_dropped  (ev_band_dropped),
    .ev_dwell_short   (ev_dwell_short),
    .ev_scan_done     (ev_scan_done),
    .ev_mode_switched (ev_mode_switched)
  );

  // ----------------------------------------------------------------------------
  // Register port
  // ----------------------------------------------------------------------------

  // IRQ_STATUS bit order
  assign core_event = {ev_mode_switched, ev_scan_done, ev_dwell_short, ev_band_dropped, ev_list_ready};

  config_regs #(
    .SORT_DEPTH (SORT_DEPTH)
  ) u_config_regs (
    .clk         (clk_cfg_tree),
    .rst_n       (rst_cfg_sync_n),
    .cfg_awaddr  (cfg_awaddr),
    .cfg_awvalid (cfg_awvalid),
    .cfg_awready (cfg_awready),
    .cfg_wdata   (cfg_wdata),
    .cfg_wstrb   (cfg_wstrb),
    .cfg_wvalid  (cfg_wvalid),
    .cfg_wready  (cfg_wready),
    .cfg_bresp   (cfg_bresp),
    .cfg_bvalid  (cfg_bvalid),
    .cfg_bready  (cfg_bready),
    .cfg_araddr  (cfg_araddr),
    .cfg_arvalid (cfg_arvalid),
    .cfg_arready (cfg_arready),
    .cfg_rdata   (cfg_rdata),
    .cfg_rresp   (cfg_rresp),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_rready  (cfg_rready),
    .cfg_irq     (cfg_irq),
    .req_start   (req_start),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .req_done    (req_done),
    .req_error   (req_error),
    .req_rdata   (req_rdata),
    .event_set   (event_set)
  );

  config_bridge u_config_bridge (
    .clk_cfg               (clk_cfg_tree),
    .rst_cfg_n             (rst_cfg_sync_n),
    .core_ok_cfg_n         (core_ok_cfg_n),
    .req_start             (req_start),
    .req_write             (req_write),
    .req_addr              (req_addr),
    .req_wdata             (req_wdata),
    .req_done              (req_done),
    .req_error             (req_error),
    .req_rdata             (req_rdata),
    .event_set             (event_set),
    .clk                   (clk_core),
    .rst_n                 (rst_n),
    .rst_cfg_core_n        (rst_cfg_core_n),
    .core_event            (core_event),
    .bus_write             (bus_write),
    .bus_addr              (bus_addr),
    .bus_wdata             (bus_wdata),
    .scheduler_bus_valid   (scheduler_bus_valid),
    .scheduler_bus_ready   (scheduler_bus_ready),
    .scheduler_bus_rdata   (scheduler_bus_rdata),
    .power_bus_valid       (power_bus_valid),
    .power_bus_ready       (power_bus_ready),
    .power_bus_rdata       (power_bus_rdata),
    .channelizer_bus_valid (channelizer_bus_valid),
    .channelizer_bus_ready (channelizer_bus_ready),
    .channelizer_bus_rdata (channelizer_bus_rdata)
  );

endmodule
