// March data background of one row
module bist_background (
  input  logic [1:0]   background,
  input  logic         row_odd,
  input  logic         polarity,
  output logic [287:0] pattern
);

  logic row_term;
  logic column_term;
  logic even_bit;
  logic odd_bit;

  // Checkerboard (1) and row stripes (2) follow the row, checkerboard and
  // column stripes (3) follow the bit.
  assign row_term = row_odd & (background[0] ^ background[1]);
  assign column_term = background[0];

  assign even_bit = polarity ^ row_term;
  assign odd_bit = even_bit ^ column_term;

  assign pattern = {144{odd_bit, even_bit}};

endmodule
