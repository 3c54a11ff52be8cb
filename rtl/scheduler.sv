// ----------------------------------------------------------------------------
// scheduler.sv : channel list walk, dwell rules, retunes, core registers
// ----------------------------------------------------------------------------

module scheduler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        s_valid,
  input  logic [5:0]  s_gain,
  input  logic        s_settle,
  input  logic [5:0]  s_branch,
  input  logic        s_pending,
  output logic        retune_pending,

  output logic        tag_valid,
  output logic [14:0] tag,

  output logic [39:0] rt_data,
  output logic        rt_valid,
  input  logic        rt_ready,

  input  logic        bus_valid,
  input  logic        bus_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] bus_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] bus_wdata,
  output logic        bus_ready,
  output logic [31:0] bus_rdata,

  input  logic [1:0]  map_free,
  output logic        claim_valid,
  output logic        claim_map,
  output logic [4:0]  claim_group,
  output logic [15:0] claim_seq,
  output logic        discard,
  output logic        epoch,
  input  logic        datapath_busy,
  input  logic [15:0] sort_cycles,

  output logic        mode_select,
  output logic        ev_band_dropped,
  output logic        ev_dwell_short,
  output logic        ev_scan_done,
  output logic        ev_mode_switched
);

  // ----------------------------------------------------------------------------
  // Declarations
  // ----------------------------------------------------------------------------

  localparam logic [3:0] REG_CTRL        = 4'h4;
  localparam logic [3:0] REG_MODE        = 4'h5;
  localparam logic [3:0] REG_SCAN_CFG    = 4'h6;
  localparam logic [3:0] REG_STATUS      = 4'h7;
  localparam logic [3:0] REG_DROPPED     = 4'h8;
  localparam logic [3:0] REG_SHORT       = 4'h9;
  localparam logic [3:0] REG_BAND_COUNT  = 4'hA;
  localparam logic [3:0] REG_SORT_CYCLES = 4'hB;

  // short_limit holds the frame limit minus one, so the offset is 8 + 4 - 1
  localparam logic [9:0]  RUN_FULL     = 10'd512;
  localparam logic [10:0] LIMIT_OFFSET = 11'd11;

  // core registers
  logic        continuous;
  logic        mem_loaded;
  logic        mode_request;
  logic [7:0]  list_last_cfg;
  logic [7:0]  settle_frames;
  logic        start_error;
  logic [15:0] dropped_count;
  logic [15:0] short_count;
  logic [15:0] band_count;

  // scan state
  logic        busy;
  logic        starting;
  logic        scan_ended;
  logic [7:0]  list_last;
  logic        last_claim;
  logic        issue_request;

  // next dwell, prefetched
  logic [4:0]  next_group;
  logic [2:0]  next_dwell;
  logic [7:0]  next_index;
  logic        next_wrap;
  logic [47:0] next_entry;
  logic        next_ready;

  // current dwell
  logic [2:0]  current_dwell;
  logic [7:0]  current_dwell_value;
  logic [10:0] short_limit;
  logic        current_map;
  logic        current_drop;
  logic [7:0]  valid_count;
  logic [10:0] frames_after;

  // sample stage
  logic        clk_sample;
  logic        dwell_first;
  logic [9:0]  run;
  logic [5:0]  previous_gain;
  logic        frame_end;
  logic        frame_full;
  logic        frame_pending;
  logic        frame_busy;
  logic [5:0]  frame_gain;
  logic [9:0]  run_base;
  logic [9:0]  run_next;
  logic        last_branch;

  // frame decision
  logic        clk_frame;
  logic        frame_enable;
  logic        frame_in_scan;
  logic        frame_valid;
  logic        frame_counted;
  logic        end_normal;
  logic        end_short;
  logic        dwell_end;
  logic        pass_end;

  // dwell begin
  logic        begin_dwell;
  logic        band_begin;
  logic        claim_target;
  logic        claim_free;
  logic [7:0]  follow_index;
  logic [4:0]  follow_group;
  logic [2:0]  follow_dwell;
  logic        follow_wrap;
  logic [10:0] limit_next;
  logic        rt_load;

  // channel list port
  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_address;
  logic [47:0] sram_write_data;
  logic [47:0] sram_write_mask;
  logic [47:0] sram_read_data;
  logic        fetch_now;
  logic [7:0]  fetch_index;
  logic        fetch_stage1;
  logic        fetch_stage2;
  logic        list_active;
  logic        list_waiting;
  logic        list_grant;
  logic        list_stage1;
  logic        list_stage2;
  logic        list_stage3;
  logic [47:0] list_capture;

  // register access
  logic        bus_start;
  logic        reg_access;
  logic        reg_write;
  logic [3:0]  reg_index;
  logic        ctrl_write;
  logic        start_command;
  logic        start_accept;
  logic        start_refuse;
  logic        stop_go;
  logic        switch_pending;
  logic        idle;
  logic [31:0] reg_read_data;

  // ----------------------------------------------------------------------------
  // Register access decode
  // ----------------------------------------------------------------------------

  assign bus_start      = bus_valid & ~bus_ready & ~list_active;
  assign reg_access     = bus_start & ~bus_addr[11];
  assign reg_write      = reg_access & bus_write;
  assign reg_index      = bus_addr[5:2];
  assign ctrl_write     = reg_write & (reg_index == REG_CTRL);
  assign switch_pending = mode_request ^ mode_select;
  assign idle           = ~busy & ~starting & ~issue_request & ~rt_valid & ~datapath_busy;

  // STOP wins over a START in the same write, and START sees the MEM_LOADED
  // bit written with it.
  assign stop_go       = ctrl_write & bus_wdata[1];
  assign start_command = ctrl_write & bus_wdata[0] & ~bus_wdata[1];
  assign start_accept  = start_command & bus_wdata[3] & ~busy & ~starting & ~switch_pending;
  assign start_refuse  = start_command & ~start_accept;

  always_comb begin
    case (reg_index)
      REG_CTRL:        reg_read_data = {28'd0, mem_loaded, continuous, 2'b00};
      REG_MODE:        reg_read_data = {31'd0, mode_request};
      REG_SCAN_CFG:    reg_read_data = {16'd0, settle_frames, list_last_cfg};
      REG_STATUS:      reg_read_data = {23'd0, start_error, 3'd0, mem_loaded, switch_pending, mode_select, idle, busy};
      REG_DROPPED:     reg_read_data = {16'd0, dropped_count};
      REG_SHORT:       reg_read_data = {16'd0, short_count};
      REG_BAND_COUNT:  reg_read_data = {16'd0, band_count};
      REG_SORT_CYCLES: reg_read_data = {16'd0, sort_cycles};
      default:         reg_read_data = 32'd0;
    endcase
  end

  // ----------------------------------------------------------------------------
  // Core registers
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      continuous    <= 1'b0;
      mem_loaded    <= 1'b0;
      mode_request  <= 1'b0;
      list_last_cfg <= '0;
      settle_frames <= '0;
      start_error   <= 1'b0;
    end else begin
      if (ctrl_write) begin
        continuous <= bus_wdata[2];
        mem_loaded <= bus_wdata[3];
      end

      if (reg_write && reg_index == REG_MODE) begin
        mode_request <= bus_wdata[0];
      end

      if (reg_write && reg_index == REG_SCAN_CFG) begin
        list_last_cfg <= bus_wdata[7:0];
        settle_frames <= bus_wdata[15:8];
      end

      if (reg_write && reg_index == REG_STATUS && bus_wdata[8]) begin
        start_error <= 1'b0;
      end
      if (start_refuse) begin
        start_error <= 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Sample stage
  // ----------------------------------------------------------------------------

  assign last_branch = s_branch == 6'd63;
  assign run_base    = dwell_first ? 10'd0 : run;

  always_comb begin
    if (s_settle) begin
      run_next = 10'd0;
    end else if (run_base == 10'd0 || s_gain != previous_gain) begin
      run_next = 10'd1;
    end else if (run_base == RUN_FULL) begin
      run_next = RUN_FULL;
    end else begin
      run_next = run_base + 10'd1;
    end
  end

  clock_gate u_clock_gate_sample (
    .clk         (clk),
    .enable      (s_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_sample)
  );

  always_ff @(posedge clk_sample or negedge rst_n) begin
    if (!rst_n) begin
      run           <= '0;
      previous_gain <= '0;
      frame_full    <= 1'b0;
      frame_pending <= 1'b0;
      frame_busy    <= 1'b0;
      frame_gain    <= '0;
    end else begin
      run           <= (last_branch && s_pending) ? 10'd0 : run_next;
      previous_gain <= s_gain;
      frame_full    <= run_next == RUN_FULL;
      frame_pending <= s_pending;
      frame_busy    <= busy;
      frame_gain    <= s_gain;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_end <= 1'b0;
    end else begin
      frame_end <= s_valid & last_branch;
    end
  end

  // ----------------------------------------------------------------------------
  // Frame decision
  // ----------------------------------------------------------------------------

  assign frame_in_scan = frame_end & frame_busy & busy;
  assign frame_valid   = frame_in_scan & frame_full & ~frame_pending;
  assign frame_counted = frame_in_scan & ~frame_pending;
  assign end_normal    = frame_valid & (valid_count == current_dwell_value);
  assign end_short     = frame_counted & ~end_normal & (frames_after == short_limit);
  assign dwell_end     = end_normal | end_short;
  assign pass_end      = dwell_end & next_wrap & ~continuous;
  assign frame_enable  = frame_end | starting;

  clock_gate u_clock_gate_frame (
    .clk         (clk),
    .enable      (frame_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_frame)
  );

  always_ff @(posedge clk_frame or negedge rst_n) begin
    if (!rst_n) begin
      valid_count  <= '0;
      frames_after <= '0;
      tag          <= '0;
    end else begin
      if (starting || dwell_end) begin
        valid_count  <= '0;
        frames_after <= '0;
      end else begin
        valid_count  <= valid_count + {7'd0, frame_valid};
        frames_after <= frames_after + {10'd0, frame_counted};
      end
      tag[0]    <= frame_valid;
      tag[3:1]  <= current_dwell;
      tag[4]    <= current_map;
      tag[5]    <= dwell_end & (current_dwell == 3'd7);
      tag[6]    <= end_short;
      tag[7]    <= current_drop;
      tag[13:8] <= frame_gain;
      tag[14]   <= epoch;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= 1'b0;
    end else begin
      tag_valid <= frame_end;
    end
  end

  // ----------------------------------------------------------------------------
  // Following dwell
  // ----------------------------------------------------------------------------

  assign follow_index = (next_index == list_last) ? 8'd0 : next_index + 8'd1;

  always_comb begin
    if (next_dwell != 3'd7) begin
      follow_group = next_group;
      follow_dwell = next_dwell + 3'd1;
      follow_wrap  = 1'b0;
      fetch_index  = follow_index;
    end else if (next_group != list_last[7:3]) begin
      follow_group = next_group + 5'd1;
      follow_dwell = 3'd0;
      follow_wrap  = 1'b0;
      fetch_index  = follow_index;
    end else begin
      follow_group = 5'd0;
      follow_dwell = 3'd0;
      follow_wrap  = 1'b1;
      fetch_index  = 8'd0;
    end
  end

  assign begin_dwell  = issue_request & next_ready & ~rt_valid & ~stop_go;
  assign band_begin   = begin_dwell & (next_dwell == 3'd0);
  assign claim_target = ~last_claim;
  assign claim_free   = map_free[claim_target];
  assign limit_next   = {3'd0, settle_frames} + {1'b0, next_entry[43:36], 2'b00} + LIMIT_OFFSET;

  // ----------------------------------------------------------------------------
  // Scan control
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy                <= 1'b0;
      starting            <= 1'b0;
      scan_ended          <= 1'b0;
      list_last           <= '0;
      issue_request       <= 1'b0;
      retune_pending      <= 1'b0;
      dwell_first         <= 1'b0;
      epoch               <= 1'b0;
      last_claim          <= 1'b1;
      next_group          <= '0;
      next_dwell          <= '0;
      next_index          <= '0;
      next_wrap           <= 1'b0;
      current_dwell       <= '0;
      current_dwell_value <= '0;
      short_limit         <= '0;
      current_map         <= 1'b0;
      current_drop        <= 1'b0;
      dropped_count       <= '0;
      short_count         <= '0;
      band_count          <= '0;
      mode_select         <= 1'b0;
    end else begin
      starting <= start_accept;

      if (s_valid) begin
        dwell_first <= 1'b0;
      end

      // retune acceptance of the current dwell
      if (rt_valid && rt_ready && !issue_request && !starting) begin
        retune_pending <= 1'b0;
      end

      // start
      if (start_accept) begin
        retune_pending <= 1'b1;
      end
      if (starting) begin
        busy          <= 1'b1;
        dwell_first   <= 1'b1;
        list_last     <= list_last_cfg;
        issue_request <= 1'b1;
        next_group    <= '0;
        next_dwell    <= '0;
        next_index    <= '0;
        next_wrap     <= 1'b0;
        dropped_count <= '0;
        short_count   <= '0;
        band_count    <= '0;
      end

      // dwell end
      if (end_short && short_count != 16'hFFFF) begin
        short_count <= short_count + 16'd1;
      end
      if (pass_end) begin
        busy       <= 1'b0;
        scan_ended <= 1'b1;
      end else if (dwell_end) begin
        issue_request  <= 1'b1;
        retune_pending <= 1'b1;
        dwell_first    <= 1'b1;
      end

      // dwell begin
      if (begin_dwell) begin
        issue_request       <= 1'b0;
        next_group          <= follow_group;
        next_dwell          <= follow_dwell;
        next_index          <= fetch_index;
        next_wrap           <= follow_wrap;
        current_dwell       <= next_dwell;
        current_dwell_value <= next_entry[43:36];
        short_limit         <= limit_next;
      end
      if (band_begin) begin
        band_count <= band_count + 16'd1;
        if (claim_free) begin
          last_claim   <= claim_target;
          current_map  <= claim_target;
          current_drop <= 1'b0;
        end else begin
          current_drop <= 1'b1;
          if (dropped_count != 16'hFFFF) begin
            dropped_count <= dropped_count + 16'd1;
          end
        end
      end

      // stop
      if (stop_go) begin
        busy           <= 1'b0;
        issue_request  <= 1'b0;
        retune_pending <= 1'b0;
        epoch          <= ~epoch;
        if (busy) begin
          scan_ended <= 1'b1;
        end
      end

      // idle
      if (idle && scan_ended) begin
        scan_ended <= 1'b0;
      end
      if (idle && switch_pending) begin
        mode_select <= mode_request;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Events and claims
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claim_valid      <= 1'b0;
      claim_map        <= 1'b0;
      claim_group      <= '0;
      claim_seq        <= '0;
      discard          <= 1'b0;
      ev_band_dropped  <= 1'b0;
      ev_dwell_short   <= 1'b0;
      ev_scan_done     <= 1'b0;
      ev_mode_switched <= 1'b0;
    end else begin
      claim_valid      <= band_begin & claim_free;
      discard          <= stop_go;
      ev_band_dropped  <= band_begin & ~claim_free;
      ev_dwell_short   <= end_short;
      ev_scan_done     <= idle & scan_ended;
      ev_mode_switched <= idle & switch_pending;
      if (band_begin) begin
        claim_map   <= claim_target;
        claim_group <= next_group;
        claim_seq   <= band_count;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Retune port
  // ----------------------------------------------------------------------------

  // rt_ready reaches these enables through one gate, never through a flop
  assign rt_load = ~rt_valid | rt_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rt_valid <= 1'b0;
      rt_data  <= '0;
    end else if (rt_load) begin
      rt_valid <= begin_dwell;
      rt_data  <= {next_entry[35:32], next_entry[47:44], next_entry[31:0]};
    end
  end

  // ----------------------------------------------------------------------------
  // Channel list port
  // ----------------------------------------------------------------------------
  // The prefetch has priority. A window access waits for a cycle in which the
  // datapath does not read the macro.

  assign fetch_now  = start_accept | begin_dwell;
  assign list_grant = list_waiting & ~fetch_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable  <= 1'b0;
      sram_write   <= 1'b0;
      sram_address <= '0;
    end else if (start_accept) begin
      sram_enable  <= 1'b1;
      sram_write   <= 1'b0;
      sram_address <= 8'd0;
    end else if (begin_dwell) begin
      sram_enable  <= 1'b1;
      sram_write   <= 1'b0;
      sram_address <= fetch_index;
    end else if (list_grant) begin
      sram_enable  <= 1'b1;
      sram_write   <= bus_write;
      sram_address <= bus_addr[10:3];
    end else begin
      sram_enable <= 1'b0;
      sram_write  <= 1'b0;
    end
  end

  // Write data and mask come straight from the bridge copy, which holds them
  // for the whole access.
  assign sram_write_data = {bus_wdata[15:0], bus_wdata};
  assign sram_write_mask = bus_addr[2] ? {{16{1'b1}}, 32'd0} : {16'd0, {32{1'b1}}};

  sram_256x48 u_channel_list (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (sram_enable),
    .write   (sram_write),
    .addr    (sram_address),
    .wdata   (sram_write_data),
    .mask    (sram_write_mask),
    .rdata   (sram_read_data)
  );

  // prefetch pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_stage1 <= 1'b0;
      fetch_stage2 <= 1'b0;
      next_ready   <= 1'b0;
    end else begin
      fetch_stage1 <= fetch_now;
      fetch_stage2 <= fetch_stage1 & ~stop_go & ~start_accept;
      if (fetch_now || stop_go) begin
        next_ready <= 1'b0;
      end else if (fetch_stage2) begin
        next_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_entry <= '0;
    end else if (fetch_stage2) begin
      next_entry <= sram_read_data;
    end
  end

  // window access pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_active  <= 1'b0;
      list_waiting <= 1'b0;
      list_stage1  <= 1'b0;
      list_stage2  <= 1'b0;
      list_stage3  <= 1'b0;
    end else begin
      if (bus_start && bus_addr[11]) begin
        list_active  <= 1'b1;
        list_waiting <= 1'b1;
      end
      if (list_grant) begin
        list_waiting <= 1'b0;
      end
      list_stage1 <= list_grant;
      list_stage2 <= list_stage1;
      list_stage3 <= list_stage2;
      if (list_stage3) begin
        list_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_capture <= '0;
    end else if (list_stage2) begin
      list_capture <= sram_read_data;
    end
  end

  // ----------------------------------------------------------------------------
  // Bus response
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_ready <= 1'b0;
      bus_rdata <= '0;
    end else begin
      bus_ready <= reg_access | list_stage3;
      if (reg_access) begin
        bus_rdata <= bus_write ? 32'd0 : reg_read_data;
      end else if (list_stage3) begin
        if (bus_write) begin
          bus_rdata <= 32'd0;
        end else if (bus_addr[2]) begin
          bus_rdata <= {16'd0, list_capture[47:32]};
        end else begin
          bus_rdata <= list_capture[31:0];
        end
      end
    end
  end

endmodule
