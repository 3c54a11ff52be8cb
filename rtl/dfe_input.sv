// ----------------------------------------------------------------------------
// dfe_input.sv : sample pin registers and branch counter
// ----------------------------------------------------------------------------

module dfe_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [27:0] dfe_sample,
  input  logic        dfe_valid,
  input  logic [5:0]  dfe_gain,
  input  logic        dfe_settle,
  input  logic        retune_pending,
  output logic        s_valid,
  output logic [13:0] s_i,
  output logic [13:0] s_q,
  output logic [5:0]  s_gain,
  output logic        s_settle,
  output logic [5:0]  s_branch,
  output logic        s_pending
);

  logic clk_sample;

  // ----------------------------------------------------------------------------
  // Pin registers
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_valid   <= 1'b0;
      s_i       <= '0;
      s_q       <= '0;
      s_gain    <= '0;
      s_settle  <= 1'b0;
      s_pending <= 1'b0;
    end else begin
      s_valid   <= dfe_valid;
      s_i       <= dfe_sample[13:0];
      s_q       <= dfe_sample[27:14];
      s_gain    <= dfe_gain;
      s_settle  <= dfe_settle;
      s_pending <= retune_pending;
    end
  end

  // ----------------------------------------------------------------------------
  // Branch counter
  // ----------------------------------------------------------------------------

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (s_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_sample)
  );

  always_ff @(posedge clk_sample or negedge rst_n) begin
    if (!rst_n) begin
      s_branch <= '0;
    end else begin
      s_branch <= s_branch + 6'd1;
    end
  end

endmodule
