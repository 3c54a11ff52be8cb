// ----------------------------------------------------------------------------
// config_bridge.sv : register access crossing between clk_cfg and clk_core
// ----------------------------------------------------------------------------

module config_bridge (
  // configuration side
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,
  input  logic        core_ok_cfg_n,
  input  logic        req_start,
  input  logic        req_write,
  input  logic [11:0] req_addr,
  input  logic [31:0] req_wdata,
  output logic        req_done,
  output logic        req_error,
  output logic [31:0] req_rdata,
  output logic [4:0]  event_set,

  // core side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_cfg_core_n,
  input  logic [4:0]  core_event,

  output logic        bus_write,
  output logic [11:0] bus_addr,
  output logic [31:0] bus_wdata,
  output logic        scheduler_bus_valid,
  input  logic        scheduler_bus_ready,
  input  logic [31:0] scheduler_bus_rdata,
  output logic        power_bus_valid,
  input  logic        power_bus_ready,
  input  logic [31:0] power_bus_rdata,
  output logic        channelizer_bus_valid,
  input  logic        channelizer_bus_ready,
  input  logic [31:0] channelizer_bus_rdata
);

  // ----------------------------------------------------------------------------
  // Declarations
  // ----------------------------------------------------------------------------

  // configuration side
  logic        toggle_rst_n;
  logic        core_ok;
  logic        open;
  logic        req_toggle;
  logic        ack_sync;
  logic        ack_late;
  logic        ack_seen;
  logic [4:0]  event_sync;
  logic [4:0]  event_late;
  logic [4:0]  event_seen;

  // core side
  logic        cfg_ok;
  logic        req_sync;
  logic        req_seen;
  logic        active;
  logic        launched;
  logic        orphan;
  logic [1:0]  hold_count;
  logic        scheduler_select;
  logic        power_select;
  logic        channelizer_select;
  logic        launch;
  logic        bus_done;
  logic [31:0] bus_rdata_any;
  logic        ack_toggle;
  logic [31:0] core_rdata;
  logic [4:0]  event_toggle;

  // ----------------------------------------------------------------------------
  // Configuration side
  // ----------------------------------------------------------------------------
  // No register of this side that rst_core_n leaves alone samples a flop that
  // rst_core_n clears. The core reset reaches the handshake through core_ok,
  // a settled copy of core_ok_cfg_n, which falls at least one clk_cfg edge
  // before the acknowledge and event toggles that the core reset clears can
  // show a change (they pass one stage more).

  synchronizer u_sync_core_ok (
    .clk   (clk_cfg),
    .rst_n (rst_cfg_n),
    .d     (core_ok_cfg_n),
    .q     (core_ok)
  );

  synchronizer u_sync_ack (
    .clk   (clk_cfg),
    .rst_n (rst_cfg_n),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  synchronizer #(
    .WIDTH (5)
  ) u_sync_event (
    .clk   (clk_cfg),
    .rst_n (rst_cfg_n),
    .d     (event_toggle),
    .q     (event_sync)
  );

  // The request toggle is read only by the core half, which the core reset
  // clears with it
  assign toggle_rst_n = rst_cfg_n & core_ok_cfg_n;

  always_ff @(posedge clk_cfg or negedge toggle_rst_n) begin
    if (!toggle_rst_n) begin
      req_toggle <= 1'b0;
    end else if (req_start && core_ok) begin
      req_toggle <= ~req_toggle;
    end
  end

  // While the core is in reset the seen copies follow the toggles, so that
  // neither the cleared toggles nor an acknowledge cut by the reset count
  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      ack_late   <= 1'b0;
      ack_seen   <= 1'b0;
      event_late <= '0;
      event_seen <= '0;
    end else begin
      ack_late   <= ack_sync;
      event_late <= event_sync;
      event_seen <= event_late;
      if (!core_ok || (open && ack_late != ack_seen)) begin
        ack_seen <= ack_late;
      end
    end
  end

  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      open      <= 1'b0;
      req_done  <= 1'b0;
      req_error <= 1'b0;
      req_rdata <= '0;
      event_set <= '0;
    end else begin
      req_done  <= 1'b0;
      req_error <= 1'b0;
      event_set <= core_ok ? event_late ^ event_seen : 5'd0;
      if (req_start) begin
        if (!core_ok) begin
          req_done  <= 1'b1;
          req_error <= 1'b1;
        end else begin
          open <= 1'b1;
        end
      end
      if (open) begin
        if (!core_ok) begin
          open      <= 1'b0;
          req_done  <= 1'b1;
          req_error <= 1'b1;
          req_rdata <= '0;
        end else if (ack_late != ack_seen) begin
          open      <= 1'b0;
          req_done  <= 1'b1;
          req_rdata <= core_rdata;
        end
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Core side
  // ----------------------------------------------------------------------------
  // The configuration reset reaches this half only through cfg_ok, at clk_core
  // edges. Its copy of the access changes at the copy edge alone, and only the
  // core reset clears it, so every target sees stable inputs. While cfg_ok is
  // low a copy that has not been launched is dropped, and a launched access
  // completes as an orphan that sends no acknowledge.

  synchronizer u_sync_cfg_ok (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rst_cfg_core_n),
    .q     (cfg_ok)
  );

  synchronizer u_sync_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_toggle),
    .q     (req_sync)
  );

  // A copied access waits three cycles before it reaches a target. A
  // configuration reset that hit the copy edge has lowered cfg_ok by then.
  assign launch   = active & ~launched & (hold_count == 2'd2) & cfg_ok;
  assign bus_done = (scheduler_bus_valid & scheduler_bus_ready)
                  | (power_bus_valid & power_bus_ready)
                  | (channelizer_bus_valid & channelizer_bus_ready)
                  | (launch & ~scheduler_select & ~power_select & ~channelizer_select);

  assign bus_rdata_any = ({32{scheduler_select}} & scheduler_bus_rdata)
                       | ({32{power_select}} & power_bus_rdata)
                       | ({32{channelizer_select}} & channelizer_bus_rdata);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_seen              <= 1'b0;
      active                <= 1'b0;
      launched              <= 1'b0;
      orphan                <= 1'b0;
      hold_count            <= '0;
      bus_write             <= 1'b0;
      bus_addr              <= '0;
      bus_wdata             <= '0;
      scheduler_select      <= 1'b0;
      power_select          <= 1'b0;
      channelizer_select    <= 1'b0;
      scheduler_bus_valid   <= 1'b0;
      power_bus_valid       <= 1'b0;
      channelizer_bus_valid <= 1'b0;
      ack_toggle            <= 1'b0;
    end else begin
      // copy
      if (cfg_ok && !active && req_sync != req_seen) begin
        req_seen           <= req_sync;
        active             <= 1'b1;
        launched           <= 1'b0;
        hold_count         <= '0;
        bus_write          <= req_write;
        bus_addr           <= req_addr;
        bus_wdata          <= req_wdata;
        scheduler_select   <= req_addr[11] || (req_addr[11:6] == 6'd0 && (req_addr[5:4] == 2'b01 || req_addr[5:4] == 2'b10));
        power_select       <= req_addr[11:8] == 4'h2;
        channelizer_select <= req_addr[11:10] == 2'b01;
      end

      // hold, then launch
      if (active && !launched && hold_count != 2'd2) begin
        hold_count <= hold_count + 2'd1;
      end
      if (launch) begin
        launched              <= 1'b1;
        scheduler_bus_valid   <= scheduler_select;
        power_bus_valid       <= power_select;
        channelizer_bus_valid <= channelizer_select;
      end

      // complete
      if (bus_done) begin
        active                <= 1'b0;
        orphan                <= 1'b0;
        scheduler_bus_valid   <= 1'b0;
        power_bus_valid       <= 1'b0;
        channelizer_bus_valid <= 1'b0;
        if (cfg_ok && !orphan) begin
          ack_toggle <= ~ack_toggle;
        end
      end

      // configuration reset: the toggles restart from zero on both sides
      if (!cfg_ok) begin
        req_seen   <= 1'b0;
        ack_toggle <= 1'b0;
        if (active && !launched) begin
          active <= 1'b0;
        end
        if (active && launched && !bus_done) begin
          orphan <= 1'b1;
        end
      end
    end
  end

  // The configuration side takes the read data on the acknowledge, so only
  // the configuration reset may clear it
  always_ff @(posedge clk or negedge rst_cfg_core_n) begin
    if (!rst_cfg_core_n) begin
      core_rdata <= '0;
    end else if (bus_done && cfg_ok && !orphan) begin
      core_rdata <= bus_rdata_any;
    end
  end

  // ----------------------------------------------------------------------------
  // Event toggles
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_toggle <= '0;
    end else if (!cfg_ok) begin
      event_toggle <= '0;
    end else begin
      event_toggle <= event_toggle ^ core_event;
    end
  end

endmodule
