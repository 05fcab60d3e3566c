// Fail log of the collar. Each failing BIST read fills the next free entry
// with its row, element and failing-bit vector. A fail that finds the log
// full sets the overflow flag instead. Entries hold no reset because the
// readout masks those at or above the count.
module bist_fail_log #(
  parameter int DEPTH = 4
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,
  input  logic                   clear,
  input  logic                   fail,
  input  logic [8:0]             fail_row,
  input  logic [3:0]             fail_element,
  input  logic [287:0]           fail_bits,
  output logic [2:0]             count,
  output logic                   overflow,
  output logic [DEPTH*9-1:0]     log_row,
  output logic [DEPTH*4-1:0]     log_element,
  output logic [DEPTH*288-1:0]   log_bits
);

  logic full;

  assign full = count == 3'(DEPTH);

  // Entry count and overflow
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      count <= 3'd0;
      overflow <= 1'b0;
    end else if (clear) begin
      count <= 3'd0;
      overflow <= 1'b0;
    end else if (fail) begin
      if (full) begin
        overflow <= 1'b1;
      end else begin
        count <= count + 3'd1;
      end
    end
  end

  // Entries
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic         entry_clk;
    logic [8:0]   row;
    logic [3:0]   element;
    logic [287:0] bits;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (fail & (count == 3'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      row <= fail_row;
      element <= fail_element;
      bits <= fail_bits;
    end

    assign log_row[9*entry +: 9] = row;
    assign log_element[4*entry +: 4] = element;
    assign log_bits[288*entry +: 288] = bits;
  end

endmodule
