// ----------------------------------------------------------------------------
// complex_multiplier.sv : sequential Q15 twiddle multiplier, one product a cycle
// ----------------------------------------------------------------------------

module complex_multiplier (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [5:0]  in_index,
  input  logic [15:0] in_re,
  input  logic [15:0] in_im,
  input  logic [15:0] twiddle_re,
  input  logic [15:0] twiddle_im,
  output logic        out_valid,
  output logic [5:0]  out_index,
  output logic [15:0] out_re,
  output logic [15:0] out_im
);

  // The four real products of one sample share a single multiplier over the
  // four cycles that follow in_valid. The inputs must hold for those four
  // cycles, so samples must be at least four cycles apart.

  // ==========================================================================
  // Step sequencer
  // ==========================================================================

  logic       running;
  logic [1:0] step;
  logic [1:0] current_step;
  logic       step_active;

  assign current_step = running ? step : 2'd0;
  assign step_active  = in_valid | running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      step    <= '0;
    end else if (in_valid) begin
      running <= 1'b1;
      step    <= 2'd1;
    end else if (running) begin
      running <= (step != 2'd3);
      step    <= step + 2'd1;
    end
  end

  // ==========================================================================
  // Operand selection
  // ==========================================================================

  // Steps 0 to 3 form re*wr, im*wi, re*wi and im*wr. The operands are
  // registered, so the multiplier starts from flops.
  logic        clk_operand;
  logic        operand_valid;
  logic [1:0]  operand_step;
  logic [15:0] operand;
  logic [15:0] factor;

  clock_gate u_gate_operand (
    .clk         (clk),
    .enable      (step_active),
    .test_enable (scan_en),
    .gated_clk   (clk_operand)
  );

  always_ff @(posedge clk_operand) begin
    operand <= current_step[0] ? in_im : in_re;
    factor  <= (current_step[0] ^ current_step[1]) ? twiddle_im : twiddle_re;
  end

  always_ff @(posedge clk_operand or negedge rst_n) begin
    if (!rst_n) begin
      operand_step <= '0;
    end else begin
      operand_step <= current_step;
    end
  end

  // ==========================================================================
  // Partial products
  // ==========================================================================

  // The twiddle is split into its signed high byte and unsigned low byte, and
  // the two halves are registered before they are added.
  logic               clk_partial;
  logic               partial_valid;
  logic [1:0]         partial_step;
  logic signed [23:0] partial_high;
  logic signed [23:0] partial_low;

  clock_gate u_gate_partial (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_partial)
  );

  always_ff @(posedge clk_partial) begin
    partial_high <= 24'(signed'(operand)) * 24'(signed'(factor[15:8]));
    partial_low  <= 24'(signed'(operand)) * 24'(signed'({1'b0, factor[7:0]}));
  end

  always_ff @(posedge clk_partial or negedge rst_n) begin
    if (!rst_n) begin
      partial_step <= '0;
    end else begin
      partial_step <= operand_step;
    end
  end

  // ==========================================================================
  // Product
  // ==========================================================================

  logic               clk_product;
  logic               product_valid;
  logic [1:0]         product_step;
  logic signed [30:0] product;

  clock_gate u_gate_product (
    .clk         (clk),
    .enable      (partial_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_product)
  );

  always_ff @(posedge clk_product) begin
    product <= 31'(partial_low) + (31'(partial_high) <<< 8);
  end

  always_ff @(posedge clk_product or negedge rst_n) begin
    if (!rst_n) begin
      product_step <= '0;
    end else begin
      product_step <= partial_step;
    end
  end

  // ==========================================================================
  // Accumulate, scale and saturate
  // ==========================================================================

  logic               clk_accumulator;
  logic               clk_real;
  logic               clk_imaginary;
  logic               clk_index;
  logic signed [30:0] accumulator;
  logic [16:0]        scaled_re;
  logic [16:0]        scaled_im;

  assign scaled_re = 17'((32'(accumulator) - 32'(product)) >>> 15);
  assign scaled_im = 17'((32'(accumulator) + 32'(product)) >>> 15);

  clock_gate u_gate_accumulator (
    .clk         (clk),
    .enable      (product_valid & ~product_step[0]),
    .test_enable (scan_en),
    .gated_clk   (clk_accumulator)
  );

  clock_gate u_gate_real (
    .clk         (clk),
    .enable      (product_valid & (product_step == 2'd1)),
    .test_enable (scan_en),
    .gated_clk   (clk_real)
  );

  clock_gate u_gate_imaginary (
    .clk         (clk),
    .enable      (product_valid & (product_step == 2'd3)),
    .test_enable (scan_en),
    .gated_clk   (clk_imaginary)
  );

  always_ff @(posedge clk_accumulator) begin
    accumulator <= product;
  end

  always_ff @(posedge clk_real) begin
    out_re <= saturate(scaled_re);
  end

  always_ff @(posedge clk_imaginary) begin
    out_im <= saturate(scaled_im);
  end

  // The index is taken in the last step, while the input still holds. The
  // previous result is consumed at that same edge at the latest.
  clock_gate u_gate_index (
    .clk         (clk),
    .enable      (running & (step == 2'd3)),
    .test_enable (scan_en),
    .gated_clk   (clk_index)
  );

  always_ff @(posedge clk_index or negedge rst_n) begin
    if (!rst_n) begin
      out_index <= '0;
    end else begin
      out_index <= in_index;
    end
  end

  // Valid pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
      out_valid     <= 1'b0;
    end else begin
      operand_valid <= step_active;
      partial_valid <= operand_valid;
      product_valid <= partial_valid;
      out_valid     <= product_valid & (product_step == 2'd3);
    end
  end

  function automatic logic [15:0] saturate(input logic [16:0] value);
    if (value[16] != value[15]) begin
      saturate = {value[16], {15{~value[16]}}};
    end else begin
      saturate = value[15:0];
    end
  endfunction

endmodule
