// March element sequencer of the collar. The element is loaded from the
// ports with the start pulse and runs from the next cycle on. It walks every
// row from 0 up or from 511 down and performs operations 0 to op_count at
// each row, one per cycle, on the macro pins through the test muxes.
module bist_generator (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       scan_en,
  input  logic       load,
  input  logic       start,
  input  logic [3:0] element_in,
  input  logic       down_in,
  input  logic [1:0] background_in,
  input  logic [1:0] op_count_in,
  input  logic [7:0] ops_in,
  output logic       running,
  output logic [8:0] row,
  output logic       op_write,
  output logic       polarity,
  output logic       last,
  output logic [3:0] element,
  output logic [1:0] background
);

  logic       collar_clk;
  logic       down;
  logic [1:0] op_count;
  logic [7:0] ops;
  logic [1:0] op_index;
  logic [1:0] operation;
  logic       row_done;
  logic       row_is_last;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (load | start | running),
    .test_enable (scan_en),
    .gated_clk   (collar_clk)
  );

  // Element registers
  always_ff @(posedge collar_clk or negedge reset_n) begin
    if (!reset_n) begin
      element <= 4'd0;
      down <= 1'b0;
      background <= 2'd0;
      op_count <= 2'd0;
      ops <= 8'd0;
    end else if (load) begin
      element <= element_in;
      down <= down_in;
      background <= background_in;
      op_count <= op_count_in;
      ops <= ops_in;
    end
  end

  // Current operation
  assign operation = ops[2*op_index +: 2];
  assign op_write = operation[1];
  assign polarity = operation[0];

  assign row_done = op_index == op_count;
  assign row_is_last = down ? (row == 9'd0) : (row == 9'd511);
  assign last = running & row_done & row_is_last;

  // Row and operation walk
  always_ff @(posedge collar_clk or negedge reset_n) begin
    if (!reset_n) begin
      running <= 1'b0;
      row <= 9'd0;
      op_index <= 2'd0;
    end else if (start) begin
      running <= 1'b1;
      row <= down ? 9'd511 : 9'd0;
      op_index <= 2'd0;
    end else if (running) begin
      if (!row_done) begin
        op_index <= op_index + 2'd1;
      end else begin
        op_index <= 2'd0;
        if (row_is_last) begin
          running <= 1'b0;
        end else if (down) begin
          row <= row - 9'd1;
        end else begin
          row <= row + 9'd1;
        end
      end
    end
  end

endmodule
