// ----------------------------------------------------------------------------
// sorter.sv : count-normalized top-N ranking of a raster map
// ----------------------------------------------------------------------------

module sorter #(
  parameter int SORT_DEPTH = 8
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         sort_ready,
  output logic                         sort_take,
  output logic                         sort_read,
  output logic [8:0]                   sort_point,
  output logic                         sort_release,
  input  logic [31:0]                  sort_sum,
  input  logic [7:0]                   sort_written,
  input  logic [7:0][7:0]              sort_count,
  input  logic [7:0]                   sort_short,
  input  logic [4:0]                   sort_group,
  input  logic [15:0]                  sort_seq,
  output logic                         list_valid,
  input  logic                         list_ready,
  output logic [SORT_DEPTH-1:0][32:0]  list_entry,
  output logic                         list_empty,
  output logic [7:0][7:0]              list_count,
  output logic [7:0]                   list_short,
  output logic [4:0]                   list_group,
  output logic [15:0]                  list_seq,
  output logic                         sort_busy,
  output logic [15:0]                  sort_cycles
);

  localparam logic [1:0] IDLE  = 2'd0;
  localparam logic [1:0] READ  = 2'd1;
  localparam logic [1:0] DRAIN = 2'd2;
  localparam logic [1:0] HOLD  = 2'd3;

  // 3:2 compressor on 48-bit rows, result {carry, sum}
  function automatic logic [95:0] compress(input logic [47:0] a, input logic [47:0] b, input logic [47:0] c);
    logic [47:0] sum;
    logic [47:0] carry;
    sum   = a ^ b ^ c;
    carry = {(a[46:0] & b[46:0]) | (a[46:0] & c[46:0]) | (b[46:0] & c[46:0]), 1'b0};
    return {carry, sum};
  endfunction

  // ==========================================================================
  // Control
  // ==========================================================================

  logic [1:0]  state;
  logic [8:0]  read_point;
  logic [15:0] read_cycles;
  logic        read_last;
  logic [5:0]  active;
  logic [5:0]  last;
  logic        mean_active;
  logic        mean_last;

  assign read_last    = read_point == 9'd511;
  assign sort_take    = (state == IDLE) & sort_ready;
  assign sort_read    = state == READ;
  assign sort_point   = read_point;
  assign sort_release = active[2] & last[2];
  assign sort_busy    = state != IDLE;
  assign list_valid   = state == HOLD;
  assign mean_active  = active[5];
  assign mean_last    = last[5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (sort_ready) begin
            state <= READ;
          end
        end
        READ: begin
          if (read_last) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (mean_active && mean_last) begin
            state <= HOLD;
          end
        end
        default: begin
          if (list_ready) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_point  <= 9'd0;
      read_cycles <= 16'd0;
      sort_cycles <= 16'd0;
    end else if (sort_take) begin
      read_point  <= 9'd0;
      read_cycles <= 16'd1;
    end else if (sort_read) begin
      read_point  <= read_point + 9'd1;
      read_cycles <= read_cycles + 16'd1;
      if (read_last) begin
        sort_cycles <= read_cycles;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 6'd0;
      last   <= 6'd0;
    end else begin
      active <= {active[4:0], sort_read};
      last   <= {last[4:0], sort_read & read_last};
    end
  end

  // ==========================================================================
  // Band registers
  // ==========================================================================

  // Kept from the take until the list is copied, because the map is released
  // and may be claimed again before then.
  logic       clk_band;
  logic [7:0] band_written;

  clock_gate u_gate_band (
    .clk         (clk),
    .enable      (sort_take),
    .test_enable (scan_en),
    .gated_clk   (clk_band)
  );

  always_ff @(posedge clk_band) begin
    band_written <= sort_written;
    list_count   <= sort_count;
    list_short   <= sort_short;
    list_group   <= sort_group;
    list_seq     <= sort_seq;
  end

  // ==========================================================================
  // Reciprocal lookup
  // ==========================================================================

  logic       clk_fetch;
  logic [2:0] read_dwell;
  logic       fetch_written;
  logic [7:0] fetch_count;

  assign read_dwell = read_point[8:6];

  clock_gate u_gate_fetch (
    .clk         (clk),
    .enable      (sort_read),
    .test_enable (scan_en),
    .gated_clk   (clk_fetch)
  );

  always_ff @(posedge clk_fetch) begin
    fetch_written <= band_written[read_dwell];
    fetch_count   <= list_count[read_dwell];
  end

  // Reciprocal table, floor(2^24 / count) at index count - 1
  logic [24:0] reciprocal [256];

  for (genvar index = 0; index < 256; index++) begin : g_reciprocal
    localparam logic [24:0] VALUE = 25'((33'd1 << 24) / 33'(index + 1));

    assign reciprocal[index] = VALUE;
  end

  logic        clk_lookup;
  logic        lookup_written;
  logic [24:0] lookup_reciprocal;

  clock_gate u_gate_lookup (
    .clk         (clk),
    .enable      (active[0]),
    .test_enable (scan_en),
    .gated_clk   (clk_lookup)
  );

  always_ff @(posedge clk_lookup) begin
    lookup_written    <= fetch_written;
    lookup_reciprocal <= reciprocal[fetch_count];
  end

  logic        clk_align;
  logic        align_written;
  logic [24:0] align_reciprocal;
  logic [25:0] align_triple;

  clock_gate u_gate_align (
    .clk         (clk),
    .enable      (active[1]),
    .test_enable (scan_en),
    .gated_clk   (clk_align)
  );

  always_ff @(posedge clk_align) begin
    align_written    <= lookup_written;
    align_reciprocal <= lookup_reciprocal;
    align_triple     <= 26'(lookup_reciprocal) + {lookup_reciprocal, 1'b0};
  end

  // ==========================================================================
  // Read register
  // ==========================================================================

  logic        clk_read;
  logic [31:0] read_sum;
  logic        read_written;
  logic [24:0] read_reciprocal;
  logic [25:0] read_triple;

  clock_gate u_gate_read (
    .clk         (clk),
    .enable      (active[2]),
    .test_enable (scan_en),
    .gated_clk   (clk_read)
  );

  always_ff @(posedge clk_read) begin
    read_sum        <= sort_sum;
    read_written    <= align_written;
    read_reciprocal <= align_reciprocal;
    read_triple     <= align_triple;
  end

  // ==========================================================================
  // Mean power
  // ==========================================================================

  // The sum is taken two bits at a time, each pair selecting 0, R, 2R or 3R.
  // The mean fits 24 bits, so every row is kept modulo 2^48. The rows are
  // reduced to two vectors in one cycle and added in the next.
  logic [15:0][47:0] row;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      case (read_sum[2*j +: 2])
        2'd0:    row[j] = 48'd0;
        2'd1:    row[j] = 48'(read_reciprocal) << (2 * j);
        2'd2:    row[j] = 48'({read_reciprocal, 1'b0}) << (2 * j);
        default: row[j] = 48'(read_triple) << (2 * j);
      endcase
    end
  end

  logic [10:0][47:0] level_1;
  logic [7:0][47:0]  level_2;
  logic [5:0][47:0]  level_3;
  logic [3:0][47:0]  level_4;
  logic [2:0][47:0]  level_5;
  logic [1:0][47:0]  level_6;

  assign level_1[1:0]  = compress(row[0], row[1], row[2]);
  assign level_1[3:2]  = compress(row[3], row[4], row[5]);
  assign level_1[5:4]  = compress(row[6], row[7], row[8]);
  assign level_1[7:6]  = compress(row[9], row[10], row[11]);
  assign level_1[9:8]  = compress(row[12], row[13], row[14]);
  assign level_1[10]   = row[15];
  assign level_2[1:0]  = compress(level_1[0], level_1[1], level_1[2]);
  assign level_2[3:2]  = compress(level_1[3], level_1[4], level_1[5]);
  assign level_2[5:4]  = compress(level_1[6], level_1[7], level_1[8]);
  assign level_2[7:6]  = level_1[10:9];
  assign level_3[1:0]  = compress(level_2[0], level_2[1], level_2[2]);
  assign level_3[3:2]  = compress(level_2[3], level_2[4], level_2[5]);
  assign level_3[5:4]  = level_2[7:6];
  assign level_4[1:0]  = compress(level_3[0], level_3[1], level_3[2]);
  assign level_4[3:2]  = compress(level_3[3], level_3[4], level_3[5]);
  assign level_5[1:0]  = compress(level_4[0], level_4[1], level_4[2]);
  assign level_5[2]    = level_4[3];
  assign level_6       = compress(level_5[0], level_5[1], level_5[2]);

  logic        clk_product;
  logic [47:0] product_sum;
  logic [47:0] product_carry;
  logic        product_written;

  clock_gate u_gate_product (
    .clk         (clk),
    .enable      (active[3]),
    .test_enable (scan_en),
    .gated_clk   (clk_product)
  );

  always_ff @(posedge clk_product) begin
    product_sum     <= level_6[0];
    product_carry   <= level_6[1];
    product_written <= read_written;
  end

  logic        clk_mean;
  logic [23:0] mean_power;
  logic        mean_written;

  clock_gate u_gate_mean (
    .clk         (clk),
    .enable      (active[4]),
    .test_enable (scan_en),
    .gated_clk   (clk_mean)
  );

  always_ff @(posedge clk_mean) begin
    mean_power   <= 24'((product_sum + product_carry) >> 24);
    mean_written <= product_written;
  end

  // ==========================================================================
  // Compare and insert
  // ==========================================================================

  // Entries are read in point order, so a running count gives the point of
  // the entry in the mean register.
  logic [8:0]  mean_point;
  logic        insert;
  logic [32:0] insert_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mean_point <= 9'd0;
    end else if (sort_take) begin
      mean_point <= 9'd0;
    end else if (mean_active) begin
      mean_point <= mean_point + 9'd1;
    end
  end

  assign insert      = mean_active & mean_written;
  assign insert_word = {mean_point, mean_power};

  // An entry stays when it ranks at or above the new one. The first entry
  // that does not takes the new word and every one below it moves down.
  logic [SORT_DEPTH-1:0] entry_valid;
  logic [SORT_DEPTH-1:0] above;

  for (genvar i = 0; i < SORT_DEPTH; i++) begin : g_entry
    logic        clk_entry;
    logic [32:0] value;
    logic        take_new;
    logic [32:0] upper_word;
    logic        upper_valid;

    assign above[i] = entry_valid[i] & (value[23:0] >= mean_power);

    if (i == 0) begin : g_top
      assign take_new    = 1'b1;
      assign upper_word  = insert_word;
      assign upper_valid = 1'b1;
    end else begin : g_lower
      assign take_new    = above[i-1];
      assign upper_word  = list_entry[i-1];
      assign upper_valid = entry_valid[i-1];
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (insert & ~above[i]),
      .test_enable (scan_en),
      .gated_clk   (clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      value <= take_new ? insert_word : upper_word;
    end

    assign list_entry[i] = value;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_valid[i] <= 1'b0;
      end else if (sort_take) begin
        entry_valid[i] <= 1'b0;
      end else if (insert && !above[i]) begin
        entry_valid[i] <= upper_valid;
      end
    end
  end

  assign list_empty = ~entry_valid[0];

endmodule
