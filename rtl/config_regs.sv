// ----------------------------------------------------------------------------
// config_regs.sv : AXI4-Lite slave and interrupt registers
// ----------------------------------------------------------------------------

module config_regs #(
  parameter int SORT_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,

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
  output logic        cfg_irq,

  output logic        req_start,
  output logic        req_write,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        req_done,
  input  logic        req_error,
  input  logic [31:0] req_rdata,
  input  logic [4:0]  event_set
);

  // ----------------------------------------------------------------------------
  // Declarations
  // ----------------------------------------------------------------------------

  localparam logic [1:0]  RESP_OKAY   = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;
  localparam logic [1:0]  RESP_DECERR = 2'b11;
  localparam logic [23:0] ID_CODE     = 24'h465253;

  typedef enum logic [2:0] {
    ST_IDLE,
    ST_ACCEPT,
    ST_EXECUTE,
    ST_CORE,
    ST_RESPONSE
  } state_t;

  state_t      state;

  logic [11:0] awaddr_q;
  logic        awvalid_q;
  logic [31:0] wdata_q;
  logic [3:0]  wstrb_q;
  logic        wvalid_q;
  logic [11:0] araddr_q;
  logic        arvalid_q;

  logic        strobe_full;
  logic [4:0]  irq_enable;
  logic [4:0]  irq_status;

  logic        local_id;
  logic        local_enable;
  logic        local_status;
  logic        core_target;
  logic        local_write;
  logic [4:0]  status_clear;
  logic        respond;
  logic [1:0]  response;
  logic [31:0] response_data;
  logic        b_load;
  logic        r_load;
  logic        handshake_done;

  // ----------------------------------------------------------------------------
  // Pin registers
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awaddr_q  <= '0;
      awvalid_q <= 1'b0;
      wdata_q   <= '0;
      wstrb_q   <= '0;
      wvalid_q  <= 1'b0;
      araddr_q  <= '0;
      arvalid_q <= 1'b0;
    end else begin
      awaddr_q  <= cfg_awaddr;
      awvalid_q <= cfg_awvalid;
      wdata_q   <= cfg_wdata;
      wstrb_q   <= cfg_wstrb;
      wvalid_q  <= cfg_wvalid;
      araddr_q  <= cfg_araddr;
      arvalid_q <= cfg_arvalid;
    end
  end

  // ----------------------------------------------------------------------------
  // Address decode
  // ----------------------------------------------------------------------------

  assign local_id     = req_addr[11:2] == 10'h000;
  assign local_enable = req_addr[11:2] == 10'h001;
  assign local_status = req_addr[11:2] == 10'h002;

  // CTRL to SORT_CYCLES, GAIN, COEF and LIST
  assign core_target = (req_addr[11:6] == 6'd0 && (req_addr[5:4] == 2'b01 || req_addr[5:4] == 2'b10))
                     || req_addr[11:8] == 4'h2
                     || req_addr[11:10] == 2'b01
                     || req_addr[11];

  // ----------------------------------------------------------------------------
  // Access sequence
  // ----------------------------------------------------------------------------

  always_comb begin
    respond       = 1'b0;
    response      = RESP_OKAY;
    response_data = 32'd0;
    local_write   = 1'b0;
    req_start     = 1'b0;
    if (state == ST_EXECUTE) begin
      if (!(local_id || local_enable || local_status || core_target)) begin
        respond  = 1'b1;
        response = RESP_DECERR;
      end else if (req_write && !strobe_full) begin
        respond  = 1'b1;
        response = RESP_SLVERR;
      end else if (local_id || local_enable || local_status) begin
        respond     = 1'b1;
        local_write = req_write;
        if (local_id) begin
          response_data = {ID_CODE, 8'(SORT_DEPTH)};
        end else if (local_enable) begin
          response_data = {27'd0, irq_enable};
        end else begin
          response_data = {27'd0, irq_status};
        end
      end else begin
        req_start = 1'b1;
      end
    end else if (state == ST_CORE && req_done) begin
      respond       = 1'b1;
      response      = req_error ? RESP_SLVERR : RESP_OKAY;
      response_data = req_error ? 32'd0 : req_rdata;
    end
  end

  assign handshake_done = req_write ? (cfg_bvalid & cfg_bready) : (cfg_rvalid & cfg_rready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= ST_IDLE;
      cfg_awready <= 1'b0;
      cfg_wready  <= 1'b0;
      cfg_arready <= 1'b0;
      req_write   <= 1'b0;
      req_addr    <= '0;
      req_wdata   <= '0;
      strobe_full <= 1'b0;
    end else begin
      case (state)
        ST_IDLE: begin
          // A write and a read in the same cycle: the write goes first
          if (awvalid_q && wvalid_q) begin
            state       <= ST_ACCEPT;
            cfg_awready <= 1'b1;
            cfg_wready  <= 1'b1;
            req_write   <= 1'b1;
            req_addr    <= awaddr_q;
            req_wdata   <= wdata_q;
            strobe_full <= wstrb_q == 4'hF;
          end else if (arvalid_q) begin
            state       <= ST_ACCEPT;
            cfg_arready <= 1'b1;
            req_write   <= 1'b0;
            req_addr    <= araddr_q;
            req_wdata   <= '0;
            strobe_full <= 1'b1;
          end
        end
        ST_ACCEPT: begin
          state       <= ST_EXECUTE;
          cfg_awready <= 1'b0;
          cfg_wready  <= 1'b0;
          cfg_arready <= 1'b0;
        end
        ST_EXECUTE: begin
          if (respond) begin
            state <= ST_RESPONSE;
          end else begin
            state <= ST_CORE;
          end
        end
        ST_CORE: begin
          if (respond) begin
            state <= ST_RESPONSE;
          end
        end
        ST_RESPONSE: begin
          if (handshake_done) begin
            state <= ST_IDLE;
          end
        end
        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

  // ----------------------------------------------------------------------------
  // Response registers
  // ----------------------------------------------------------------------------

  // The ready pins reach these enables through one gate, never through a flop
  assign b_load = ~cfg_bvalid | cfg_bready;
  assign r_load = ~cfg_rvalid | cfg_rready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_bvalid <= 1'b0;
      cfg_bresp  <= RESP_OKAY;
    end else if (b_load) begin
      cfg_bvalid <= respond & req_write;
      cfg_bresp  <= response;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rvalid <= 1'b0;
      cfg_rresp  <= RESP_OKAY;
      cfg_rdata  <= '0;
    end else if (r_load) begin
      cfg_rvalid <= respond & ~req_write;
      cfg_rresp  <= response;
      cfg_rdata  <= response_data;
    end
  end

  // ----------------------------------------------------------------------------
  // Interrupt registers
  // ----------------------------------------------------------------------------

  assign status_clear = (local_write && local_status) ? req_wdata[4:0] : 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable <= '0;
      irq_status <= '0;
      cfg_irq    <= 1'b0;
    end else begin
      if (local_write && local_enable) begin
        irq_enable <= req_wdata[4:0];
      end
      irq_status <= (irq_status & ~status_clear) | event_set;
      cfg_irq    <= |(irq_status & irq_enable);
    end
  end

endmodule
