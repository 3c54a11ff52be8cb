// ----------------------------------------------------------------------------
// candidate_out.sv : candidate list buffer and AXI4-Stream output
// ----------------------------------------------------------------------------

module candidate_out #(
  parameter int SORT_DEPTH = 8
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         list_valid,
  output logic                         list_ready,
  input  logic [SORT_DEPTH-1:0][32:0]  list_entry,
  input  logic                         list_empty,
  input  logic [7:0][7:0]              list_count,
  input  logic [7:0]                   list_short,
  input  logic [4:0]                   list_group,
  input  logic [15:0]                  list_seq,
  output logic [63:0]                  cand_tdata,
  output logic                         cand_tvalid,
  output logic                         cand_tlast,
  input  logic                         cand_tready,
  output logic                         ev_list_ready
);

  function automatic int index_bits(input int depth);
    int bits;
    bits = 1;
    while ((1 << bits) < depth) begin
      bits++;
    end
    return bits;
  endfunction

  localparam int INDEX_WIDTH = index_bits(SORT_DEPTH);
  localparam logic [INDEX_WIDTH-1:0] LAST_INDEX = INDEX_WIDTH'(SORT_DEPTH - 1);

  // ==========================================================================
  // List store
  // ==========================================================================

  logic                        copy;
  logic                        pending;
  logic                        clk_store;
  logic [SORT_DEPTH-1:0][32:0] stored_entry;
  logic                        stored_empty;
  logic [7:0][7:0]             stored_count;
  logic [7:0]                  stored_short;
  logic [4:0]                  stored_group;
  logic [15:0]                 stored_seq;

  // A new list is taken only after the last word of the previous one has
  // been accepted on the stream.
  assign list_ready = ~pending & ~cand_tvalid;
  assign copy       = list_valid & list_ready;

  clock_gate u_gate_store (
    .clk         (clk),
    .enable      (copy),
    .test_enable (scan_en),
    .gated_clk   (clk_store)
  );

  always_ff @(posedge clk_store) begin
    stored_entry <= list_entry;
    stored_empty <= list_empty;
    stored_count <= list_count;
    stored_short <= list_short;
    stored_group <= list_group;
    stored_seq   <= list_seq;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_list_ready <= 1'b0;
    end else begin
      ev_list_ready <= copy;
    end
  end

  // ==========================================================================
  // Word sequence
  // ==========================================================================

  logic [INDEX_WIDTH-1:0] word_index;
  logic                   final_word;
  logic                   load;
  logic [32:0]            entry;
  logic [2:0]             dwell;
  logic [41:0]            word;

  // cand_tready reaches the output register enables through this one gate
  // and is never registered first.
  assign load       = ~cand_tvalid | cand_tready;
  assign final_word = stored_empty | (word_index == LAST_INDEX);
  assign entry      = stored_entry[word_index];
  assign dwell      = entry[32:30];
  assign word       = stored_empty ? 42'd0 : {stored_short[dwell], entry[32:24], stored_count[dwell], entry[23:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending    <= 1'b0;
      word_index <= '0;
    end else if (copy) begin
      pending    <= 1'b1;
      word_index <= '0;
    end else if (load && pending) begin
      pending    <= ~final_word;
      word_index <= word_index + INDEX_WIDTH'(1);
    end
  end

  // ==========================================================================
  // Output registers
  // ==========================================================================

  logic clk_output;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_tvalid <= 1'b0;
      cand_tlast  <= 1'b0;
    end else if (load) begin
      cand_tvalid <= pending;
      cand_tlast  <= pending & final_word;
    end
  end

  clock_gate u_gate_output (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (clk_output)
  );

  always_ff @(posedge clk_output or negedge rst_n) begin
    if (!rst_n) begin
      cand_tdata <= 64'd0;
    end else if (pending) begin
      cand_tdata <= {stored_seq, stored_group, stored_empty, word};
    end else begin
      cand_tdata <= 64'd0;
    end
  end

endmodule
