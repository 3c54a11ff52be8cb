// ----------------------------------------------------------------------------
// clock_mux.sv : glitch-free core clock mux and test muxes
// ----------------------------------------------------------------------------

module clock_mux (
  input  logic clk_w,
  input  logic clk_n,
  input  logic clk_cfg_in,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic rst_clk_w_n,
  input  logic rst_clk_n_n,
  input  logic select,
  output logic clk_core,
  output logic clk_cfg
);

  logic enable_w_meta;
  logic enable_w_sync;
  logic enable_n_meta;
  logic enable_n_sync;
  logic request_w;
  logic request_n;
  logic gated_w;
  logic gated_n;
  logic clk_selected;

  // ----------------------------------------------------------------------------
  // Enable synchronizers
  // ----------------------------------------------------------------------------
  // These four flops stay out of the scan chains. In shift they keep running on
  // clk_w and clk_n, so scan data can never close both gates.

  assign request_w = ~select & ~enable_n_sync;
  assign request_n = select & ~enable_w_sync;

  always_ff @(posedge clk_w or negedge rst_clk_w_n) begin
    if (!rst_clk_w_n) begin
      enable_w_meta <= 1'b1;
      enable_w_sync <= 1'b1;
    end else begin
      enable_w_meta <= request_w;
      enable_w_sync <= enable_w_meta;
    end
  end

  always_ff @(posedge clk_n or negedge rst_clk_n_n) begin
    if (!rst_clk_n_n) begin
      enable_n_meta <= 1'b0;
      enable_n_sync <= 1'b0;
    end else begin
      enable_n_meta <= request_n;
      enable_n_sync <= enable_n_meta;
    end
  end

  // ----------------------------------------------------------------------------
  // Source gates and merge
  // ----------------------------------------------------------------------------
  // Each gate latch is transparent while its clock is low, so a gated clock
  // only starts or stops with a full high phase.

  sg13g2_lgcp_1 u_gate_w (
    .CLK  (clk_w),
    .GATE (enable_w_sync),
    .GCLK (gated_w)
  );

  sg13g2_lgcp_1 u_gate_n (
    .CLK  (clk_n),
    .GATE (enable_n_sync),
    .GCLK (gated_n)
  );

  sg13g2_or2_2 u_merge (
    .A (gated_w),
    .B (gated_n),
    .X (clk_selected)
  );

  // ----------------------------------------------------------------------------
  // Test muxes
  // ----------------------------------------------------------------------------

  sg13g2_mux2_2 u_test_core (
    .A0 (clk_selected),
    .A1 (scan_clk),
    .S  (test_mode),
    .X  (clk_core)
  );

  sg13g2_mux2_2 u_test_cfg (
    .A0 (clk_cfg_in),
    .A1 (scan_clk),
    .S  (test_mode),
    .X  (clk_cfg)
  );

endmodule
