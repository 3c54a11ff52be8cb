// ============================================================================
// skew_cells.sv : Yosys flop cells with a skewed asynchronous reset
// ============================================================================

`timescale 1ns/1ps

// ----------------------------------------------------------------------------
// Reset lag
// ----------------------------------------------------------------------------

// Every assertion of rst_n reaches clear after a new random lag of 0 to
// +skew_ns (1.5 ns by default). The release is passed at once, because the
// resets are released through synchronizers, well away from a clock edge.
// Each instance seeds its own generator from +seed and its own path, so a
// run is repeatable and the lags do not depend on the order of events.
module reset_skew_lag (
  input  wire rst_n,
  output reg  clear
);

  integer seed;
  real    skew_ns;
  real    lag_ns;

  initial begin : setup
    string path;
    integer base;
    clear = 1'b0;
    base = 1;
    skew_ns = 1.5;
    void'($value$plusargs("seed=%d", base));
    void'($value$plusargs("skew_ns=%f", skew_ns));
    path = $sformatf("%m");
    seed = base;
    for (int i = 0; i < path.len(); i++)
      seed = seed * 31 + path[i];
  end

  always @(negedge rst_n) begin
    lag_ns = skew_ns * real'($random(seed) & 32'h7FFF_FFFF) / 2147483647.0;
    #(lag_ns);
    if (rst_n === 1'b0)
      clear = 1'b1;
  end

  always @(posedge rst_n)
    clear = 1'b0;

endmodule

// ----------------------------------------------------------------------------
// Flops with active-low reset
// ----------------------------------------------------------------------------

module \$_DFF_PN0_ (D, C, R, Q);
  input D, C, R;
  output reg Q;

  wire clear;

  reset_skew_lag u_lag (
    .rst_n (R),
    .clear (clear)
  );

  always @(posedge C or posedge clear)
    if (clear)
      Q <= 1'b0;
    else
      Q <= D;
endmodule

module \$_DFF_PN1_ (D, C, R, Q);
  input D, C, R;
  output reg Q;

  wire clear;

  reset_skew_lag u_lag (
    .rst_n (R),
    .clear (clear)
  );

  always @(posedge C or posedge clear)
    if (clear)
      Q <= 1'b1;
    else
      Q <= D;
endmodule
