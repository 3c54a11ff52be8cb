// ----------------------------------------------------------------------------
// raster_map.sv : ping-pong raster maps with per-dwell flags
// ----------------------------------------------------------------------------

module raster_map (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             p_valid,
  input  logic [23:0]      p_power,
  input  logic [5:0]       p_bin,
  input  logic             p_last,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [14:0]      p_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             claim_valid,
  input  logic             claim_map,
  input  logic [4:0]       claim_group,
  input  logic [15:0]      claim_seq,
  input  logic             discard,
  input  logic             epoch,
  output logic [1:0]       map_free,
  output logic             map_busy,
  output logic             sort_ready,
  input  logic             sort_take,
  input  logic             sort_read,
  input  logic [8:0]       sort_point,
  input  logic             sort_release,
  output logic [31:0]      sort_sum,
  output logic [7:0]       sort_written,
  output logic [7:0][7:0]  sort_count,
  output logic [7:0]       sort_short,
  output logic [4:0]       sort_group,
  output logic [15:0]      sort_seq
);

  localparam logic [1:0] FREE    = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;
  localparam logic [1:0] FULL    = 2'd2;
  localparam logic [1:0] SORTING = 2'd3;

  // ==========================================================================
  // Tag fields
  // ==========================================================================

  logic       tag_valid;
  logic [2:0] tag_dwell;
  logic       tag_map;
  logic       tag_band_end;
  logic       tag_short;
  logic       tag_drop;
  logic       tag_epoch;

  assign tag_valid    = p_tag[0];
  assign tag_dwell    = p_tag[3:1];
  assign tag_map      = p_tag[4];
  assign tag_band_end = p_tag[5];
  assign tag_short    = p_tag[6];
  assign tag_drop     = p_tag[7];
  assign tag_epoch    = p_tag[14];

  // ==========================================================================
  // Map state
  // ==========================================================================

  logic [1:0][1:0]      map_state;
  logic [1:0]           claim_take;
  logic [1:0]           filling;
  logic [1:0]           full;
  logic [1:0]           sorting;
  logic                 full_first;
  logic                 sort_next;
  logic                 sort_map;
  logic [1:0]           handover;
  logic [1:0][7:0]      written;
  logic [1:0][7:0]      short_dwell;
  logic [1:0][7:0][7:0] count;
  logic [1:0][4:0]      group;
  logic [1:0][15:0]     seq;
  logic [1:0]           read_request;
  logic [1:0]           write_request;
  logic [1:0]           sort_request;
  logic [1:0]           memory_enable;
  logic [1:0]           memory_write;
  logic [1:0]           read_done;
  logic [1:0][8:0]      memory_addr;
  logic [1:0][31:0]     memory_wdata;
  logic [1:0][31:0]     memory_rdata;
  logic [1:0][31:0]     capture;

  for (genvar m = 0; m < 2; m++) begin : g_state
    assign map_free[m]   = map_state[m] == FREE;
    assign filling[m]    = map_state[m] == FILLING;
    assign full[m]       = map_state[m] == FULL;
    assign sorting[m]    = map_state[m] == SORTING;
    assign claim_take[m] = claim_valid & (claim_map == 1'(m)) & map_free[m];
  end

  assign map_busy   = ~map_free[0] | ~map_free[1];
  assign sort_ready = full[0] | full[1];
  assign sort_next  = (full[0] & full[1]) ? full_first : full[1];

  // Discard frees every FILLING map. A band whose last frame is still in the
  // pipeline when the epoch flips would otherwise never be handed over.
  for (genvar m = 0; m < 2; m++) begin : g_transition
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        map_state[m] <= FREE;
      end else if (claim_take[m]) begin
        map_state[m] <= FILLING;
      end else if (discard && filling[m]) begin
        map_state[m] <= FREE;
      end else if (handover[m]) begin
        map_state[m] <= FULL;
      end else if (sort_take && sort_next == 1'(m) && full[m]) begin
        map_state[m] <= SORTING;
      end else if (sort_release && sort_map == 1'(m) && sorting[m]) begin
        map_state[m] <= FREE;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full_first <= 1'b0;
    end else if (handover[0] && !full[1]) begin
      full_first <= 1'b0;
    end else if (handover[1] && !full[0]) begin
      full_first <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sort_map <= 1'b0;
    end else if (sort_take) begin
      sort_map <= sort_next;
    end
  end

  // ==========================================================================
  // Accumulate pipeline
  // ==========================================================================

  // A bin reads its word in the first cycle after it arrives and writes the
  // sum back three cycles later. Bins are at least four cycles apart, so the
  // write never meets the next read.

  logic             live;
  logic             accept;
  logic [7:0]       tag_written;
  logic             clk_bin;
  logic             bin_map;
  logic [2:0]       bin_dwell;
  logic [23:0]      bin_power;
  logic             bin_written;
  logic             bin_live;
  logic             bin_accept;
  logic             bin_last;
  logic             bin_band_end;
  logic             bin_short;
  logic [2:0]       stage_valid;
  logic             finish;
  logic             finish_write;
  logic [31:0]      sum_base;
  logic [31:0]      sum;
  logic [7:0]       next_count;
  logic [7:0][7:0]  bin_count;

  assign live        = ~tag_drop & (tag_epoch == epoch) & filling[tag_map];
  assign accept      = live & tag_valid;
  assign tag_written = written[tag_map];

  clock_gate u_gate_bin (
    .clk         (clk),
    .enable      (p_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_bin)
  );

  always_ff @(posedge clk_bin) begin
    bin_map      <= tag_map;
    bin_dwell    <= tag_dwell;
    bin_power    <= p_power;
    bin_written  <= tag_written[tag_dwell];
    bin_live     <= live;
    bin_accept   <= accept;
    bin_last     <= p_last;
    bin_band_end <= tag_band_end;
    bin_short    <= tag_short;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 3'd0;
    end else begin
      stage_valid <= {stage_valid[1:0], p_valid};
    end
  end

  // Rechecked against the map state, because a discard may arrive while the
  // bin is in flight.
  assign finish       = stage_valid[2] & bin_live & filling[bin_map];
  assign finish_write = finish & bin_accept;
  assign sum_base     = bin_written ? (bin_map ? capture[1] : capture[0]) : 32'd0;
  assign sum          = sum_base + 32'(bin_power);
  assign bin_count    = count[bin_map];
  assign next_count   = bin_written ? bin_count[bin_dwell] + 8'd1 : 8'd0;

  for (genvar m = 0; m < 2; m++) begin : g_handover
    assign handover[m] = finish & bin_last & bin_band_end & (bin_map == 1'(m));
  end

  // ==========================================================================
  // Per-dwell flags
  // ==========================================================================

  for (genvar m = 0; m < 2; m++) begin : g_flags
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        written[m]     <= 8'd0;
        short_dwell[m] <= 8'd0;
        count[m]       <= '0;
      end else if (claim_take[m]) begin
        written[m]     <= 8'd0;
        short_dwell[m] <= 8'd0;
        count[m]       <= '0;
      end else if (finish && bin_last && bin_map == 1'(m)) begin
        if (bin_accept) begin
          written[m][bin_dwell] <= 1'b1;
          count[m][bin_dwell]   <= next_count;
        end
        if (bin_short) begin
          short_dwell[m][bin_dwell] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        group[m] <= 5'd0;
        seq[m]   <= 16'd0;
      end else if (claim_take[m]) begin
        group[m] <= claim_group;
        seq[m]   <= claim_seq;
      end
    end
  end

  // ==========================================================================
  // Macros
  // ==========================================================================

  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic clk_addr;
    logic clk_wdata;
    logic clk_capture;

    assign read_request[m]  = p_valid & accept & (tag_map == 1'(m));
    assign write_request[m] = finish_write & (bin_map == 1'(m));
    assign sort_request[m]  = sort_read & sorting[m];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        memory_enable[m] <= 1'b0;
        memory_write[m]  <= 1'b0;
        read_done[m]     <= 1'b0;
      end else begin
        memory_enable[m] <= read_request[m] | write_request[m] | sort_request[m];
        memory_write[m]  <= write_request[m];
        read_done[m]     <= memory_enable[m] & ~memory_write[m];
      end
    end

    // Address and write data
    clock_gate u_gate_addr (
      .clk         (clk),
      .enable      (read_request[m] | sort_request[m]),
      .test_enable (scan_en),
      .gated_clk   (clk_addr)
    );

    always_ff @(posedge clk_addr) begin
      memory_addr[m] <= sorting[m] ? sort_point : {tag_dwell, p_bin};
    end

    clock_gate u_gate_wdata (
      .clk         (clk),
      .enable      (write_request[m]),
      .test_enable (scan_en),
      .gated_clk   (clk_wdata)
    );

    always_ff @(posedge clk_wdata) begin
      memory_wdata[m] <= sum;
    end

    // Capture at the macro pins
    clock_gate u_gate_capture (
      .clk         (clk),
      .enable      (read_done[m]),
      .test_enable (scan_en),
      .gated_clk   (clk_capture)
    );

    always_ff @(posedge clk_capture) begin
      capture[m] <= memory_rdata[m];
    end
  end

  sram_512x32 u_map_0 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (memory_enable[0]),
    .write   (memory_write[0]),
    .addr    (memory_addr[0]),
    .wdata   (memory_wdata[0]),
    .mask    (32'hFFFFFFFF),
    .rdata   (memory_rdata[0])
  );

  sram_512x32 u_map_1 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (memory_enable[1]),
    .write   (memory_write[1]),
    .addr    (memory_addr[1]),
    .wdata   (memory_wdata[1]),
    .mask    (32'hFFFFFFFF),
    .rdata   (memory_rdata[1])
  );

  // ==========================================================================
  // Sorter read port
  // ==========================================================================

  // Flags, group and sequence number of the map that a take would start.
  // The sorter keeps its own copy from the take onwards.
  assign sort_sum     = sort_map ? capture[1] : capture[0];
  assign sort_written = written[sort_next];
  assign sort_count   = count[sort_next];
  assign sort_short   = short_dwell[sort_next];
  assign sort_group   = group[sort_next];
  assign sort_seq     = seq[sort_next];

endmodule
