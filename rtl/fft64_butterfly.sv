// ----------------------------------------------------------------------------
// fft64_butterfly.sv : radix-2 butterfly with optional -j rotation
// ----------------------------------------------------------------------------

module fft64_butterfly (
  input  logic        active,
  input  logic        rotate,
  input  logic [15:0] delayed_re,
  input  logic [15:0] delayed_im,
  input  logic [15:0] current_re,
  input  logic [15:0] current_im,
  output logic [15:0] result_re,
  output logic [15:0] result_im,
  output logic [15:0] store_re,
  output logic [15:0] store_im
);

  logic signed [16:0] a_re;
  logic signed [16:0] a_im;
  logic signed [16:0] b_re;
  logic signed [16:0] b_im;
  logic [15:0]        sum_re;
  logic [15:0]        sum_im;
  logic [15:0]        difference_re;
  logic [15:0]        difference_im;

  // Operands
  assign a_re = 17'(signed'(delayed_re));
  assign a_im = 17'(signed'(delayed_im));

  // The rotated operand needs 17 bits, because -(-32768) does not fit in 16.
  assign b_re = rotate ? 17'(signed'(current_im)) : 17'(signed'(current_re));
  assign b_im = rotate ? -17'(signed'(current_re)) : 17'(signed'(current_im));

  // Sum and difference, halved with floor
  assign sum_re        = 16'((a_re + b_re) >>> 1);
  assign sum_im        = 16'((a_im + b_im) >>> 1);
  assign difference_re = 16'((a_re - b_re) >>> 1);
  assign difference_im = 16'((a_im - b_im) >>> 1);

  // First half of a block passes through the delay line
  assign result_re = active ? sum_re : delayed_re;
  assign result_im = active ? sum_im : delayed_im;
  assign store_re  = active ? difference_re : current_re;
  assign store_im  = active ? difference_im : current_im;

endmodule
