// (72,64) Hsiao encoder and decoder for one word
module hsiao_codec (
  input  logic [63:0] write_data,
  output logic [7:0]  write_check,
  input  logic [63:0] read_data,
  input  logic [7:0]  read_check,
  output logic [63:0] flip,
  output logic        corrected,
  output logic        uncorrectable
);

  // Data bit j has the column COLUMNS[8*j +: 8]. Bits 0 to 55 take the
  // weight-3 values in increasing order, bits 56 to 63 the eight smallest
  // weight-5 values.
  localparam logic [511:0] COLUMNS = {
    8'h57, 8'h4F, 8'h3E, 8'h3D, 8'h3B, 8'h37, 8'h2F, 8'h1F,
    8'hE0, 8'hD0, 8'hC8, 8'hC4, 8'hC2, 8'hC1, 8'hB0, 8'hA8,
    8'hA4, 8'hA2, 8'hA1, 8'h98, 8'h94, 8'h92, 8'h91, 8'h8C,
    8'h8A, 8'h89, 8'h86, 8'h85, 8'h83, 8'h70, 8'h68, 8'h64,
    8'h62, 8'h61, 8'h58, 8'h54, 8'h52, 8'h51, 8'h4C, 8'h4A,
    8'h49, 8'h46, 8'h45, 8'h43, 8'h38, 8'h34, 8'h32, 8'h31,
    8'h2C, 8'h2A, 8'h29, 8'h26, 8'h25, 8'h23, 8'h1C, 8'h1A,
    8'h19, 8'h16, 8'h15, 8'h13, 8'h0E, 8'h0D, 8'h0B, 8'h07
  };

  function automatic logic [7:0] check_bits(input logic [63:0] data);
    logic [7:0] check;
    check = 8'd0;
    for (int j = 0; j < 64; j++) begin
      check = check ^ ({8{data[j]}} & COLUMNS[8*j +: 8]);
    end
    return check;
  endfunction

  logic [7:0] syndrome;
  logic       check_error;

  // Encode
  assign write_check = check_bits(write_data);

  // Syndrome decode
  assign syndrome = read_check ^ check_bits(read_data);

  always_comb begin
    for (int j = 0; j < 64; j++) begin
      flip[j] = syndrome == COLUMNS[8*j +: 8];
    end
  end

  always_comb begin
    check_error = 1'b0;
    for (int k = 0; k < 8; k++) begin
      check_error = check_error | (syndrome == 8'(1 << k));
    end
  end

  assign corrected = (|flip) | check_error;
  assign uncorrectable = (syndrome != 8'd0) & ~corrected;

endmodule
