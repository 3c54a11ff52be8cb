// ----------------------------------------------------------------------------
// power_unit.sv : bin power with gain table scaling
// ----------------------------------------------------------------------------

module power_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        f_valid,
  input  logic [15:0] f_re,
  input  logic [15:0] f_im,
  input  logic [5:0]  f_bin,
  input  logic        f_last,
  input  logic [14:0] f_tag,
  output logic        p_valid,
  output logic [23:0] p_power,
  output logic [5:0]  p_bin,
  output logic        p_last,
  output logic [14:0] p_tag,
  input  logic        bus_valid,
  input  logic        bus_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] bus_addr,
  input  logic [31:0] bus_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        bus_ready,
  output logic [31:0] bus_rdata
);

  // ==========================================================================
  // Gain table
  // ==========================================================================

  logic        write_strobe;
  logic        read_strobe;
  logic [5:0]  lookup_code;
  logic [15:0] lookup_gain;
  logic [15:0] gain_entry [64];

  // The datapath owns the table read port in a bin cycle, so a register
  // read waits for a cycle without f_valid.
  assign write_strobe = bus_valid & bus_write & ~bus_ready;
  assign read_strobe  = bus_valid & ~bus_write & ~bus_ready & ~f_valid;
  assign lookup_code  = f_valid ? f_tag[13:8] : bus_addr[7:2];
  assign lookup_gain  = gain_entry[lookup_code];

  for (genvar code = 0; code < 64; code++) begin : g_gain
    logic        clk_entry;
    logic [15:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_strobe && (bus_addr[7:2] == 6'(code))),
      .test_enable (scan_en),
      .gated_clk   (clk_entry)
    );

    always_ff @(posedge clk_entry or negedge rst_n) begin
      if (!rst_n) begin
        value <= 16'h4000;
      end else begin
        value <= bus_wdata[15:0];
      end
    end

    assign gain_entry[code] = value;
  end

  // ==========================================================================
  // Register port
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_ready <= 1'b0;
    end else begin
      bus_ready <= write_strobe | read_strobe;
    end
  end

  logic [15:0] read_gain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_gain <= 16'd0;
    end else if (read_strobe) begin
      read_gain <= lookup_gain;
    end
  end

  assign bus_rdata = {16'd0, read_gain};

  // ==========================================================================
  // Sequencing
  // ==========================================================================

  // Bins arrive at least four cycles apart. Each engine below takes one
  // 4-bit or 8-bit digit per cycle, so it finishes a bin in four cycles and
  // is free again when the next bin reaches it.
  logic [3:0] square_step;
  logic [3:0] gain_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_step <= 4'd0;
      gain_step   <= 4'd0;
      p_valid     <= 1'b0;
    end else begin
      square_step <= {square_step[2:0], f_valid};
      gain_step   <= {gain_step[2:0], square_step[3]};
      p_valid     <= gain_step[3];
    end
  end

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic        clk_input;
  logic [15:0] input_gain;
  logic [5:0]  input_bin;
  logic        input_last;
  logic [14:0] input_tag;

  clock_gate u_gate_input (
    .clk         (clk),
    .enable      (f_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_input)
  );

  always_ff @(posedge clk_input) begin
    input_gain <= lookup_gain;
    input_bin  <= f_bin;
    input_last <= f_last;
    input_tag  <= f_tag;
  end

  // ==========================================================================
  // Sum of squares, 4-bit digits, least significant first
  // ==========================================================================

  logic        clk_square;
  logic        clk_raw;
  logic        clk_tag;
  logic [15:0] magnitude_re;
  logic [15:0] magnitude_im;
  logic [3:0]  digit_re;
  logic [3:0]  digit_im;
  logic [20:0] square_sum;
  logic [16:0] square_upper;
  logic [11:0] square_low;
  logic [31:0] power_raw;
  logic [15:0] raw_gain;
  logic [5:0]  raw_bin;
  logic        raw_last;
  logic [14:0] raw_tag;

  // The magnitude of -32768 is 0x8000, which still fits 16 unsigned bits.
  always_ff @(posedge clk_input) begin
    magnitude_re <= f_re[15] ? 16'(-$signed(f_re)) : f_re;
    magnitude_im <= f_im[15] ? 16'(-$signed(f_im)) : f_im;
  end

  always_comb begin
    digit_re = 4'd0;
    digit_im = 4'd0;
    for (int k = 0; k < 4; k++) begin
      if (square_step[k]) begin
        digit_re = digit_re | magnitude_re[4*k +: 4];
        digit_im = digit_im | magnitude_im[4*k +: 4];
      end
    end
  end

  assign square_sum = 21'(square_upper) + 21'(magnitude_re) * 21'(digit_re) + 21'(magnitude_im) * 21'(digit_im);

  clock_gate u_gate_square (
    .clk         (clk),
    .enable      (|square_step),
    .test_enable (scan_en),
    .gated_clk   (clk_square)
  );

  // The partial sum returns to zero after the last digit, ready for the
  // next bin.
  always_ff @(posedge clk_square or negedge rst_n) begin
    if (!rst_n) begin
      square_upper <= 17'd0;
    end else if (square_step[3]) begin
      square_upper <= 17'd0;
    end else begin
      square_upper <= 17'(square_sum >> 4);
    end
  end

  always_ff @(posedge clk_square) begin
    square_low <= {square_sum[3:0], square_low[11:4]};
  end

  clock_gate u_gate_raw (
    .clk         (clk),
    .enable      (square_step[3] | (|gain_step[2:0])),
    .test_enable (scan_en),
    .gated_clk   (clk_raw)
  );

  always_ff @(posedge clk_raw) begin
    if (square_step[3]) begin
      power_raw <= {square_sum[19:0], square_low};
    end else begin
      power_raw <= power_raw >> 8;
    end
  end

  clock_gate u_gate_tag (
    .clk         (clk),
    .enable      (square_step[3]),
    .test_enable (scan_en),
    .gated_clk   (clk_tag)
  );

  always_ff @(posedge clk_tag) begin
    raw_gain <= input_gain;
    raw_bin  <= input_bin;
    raw_last <= input_last;
    raw_tag  <= input_tag;
  end

  // ==========================================================================
  // Gain product, 8-bit digits, least significant first
  // ==========================================================================

  // The rounding constant 2^21 enters with digit 2 as 2^5. Only bits 47:22 of
  // the product are kept, so the low digits are dropped as they retire.
  logic        clk_gain;
  logic        clk_output;
  logic [24:0] gain_sum;
  logic [16:0] gain_upper;
  logic [1:0]  round_bits;

  assign gain_sum = 25'(gain_upper) + 25'(raw_gain) * 25'(power_raw[7:0]) + (gain_step[2] ? 25'd32 : 25'd0);

  clock_gate u_gate_gain (
    .clk         (clk),
    .enable      (|gain_step),
    .test_enable (scan_en),
    .gated_clk   (clk_gain)
  );

  always_ff @(posedge clk_gain or negedge rst_n) begin
    if (!rst_n) begin
      gain_upper <= 17'd0;
    end else if (gain_step[3]) begin
      gain_upper <= 17'd0;
    end else begin
      gain_upper <= 17'(gain_sum >> 8);
    end
  end

  always_ff @(posedge clk_gain) begin
    round_bits <= gain_sum[7:6];
  end

  clock_gate u_gate_output (
    .clk         (clk),
    .enable      (gain_step[3]),
    .test_enable (scan_en),
    .gated_clk   (clk_output)
  );

  always_ff @(posedge clk_output) begin
    if (gain_sum[24:22] != 3'd0) begin
      p_power <= 24'hFFFFFF;
    end else begin
      p_power <= {gain_sum[21:0], round_bits};
    end
    p_bin  <= raw_bin;
    p_last <= raw_last;
    p_tag  <= raw_tag;
  end

endmodule
