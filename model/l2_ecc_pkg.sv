// (72,64) Hsiao code of the tile, per word and per 288-bit row
package l2_ecc_pkg;

  import l2_tile_spec_pkg::*;

  typedef struct packed {
    logic [255:0] data;
    logic [3:0] corrected;
    logic [3:0] uncorrectable;
  } decoded_row_t;

  // Three-bit columns in increasing order give data bits 0 to 55, then the
  // first eight five-bit columns give 56 to 63.
  function automatic logic [64*8-1:0] build_columns();
    logic [64*8-1:0] table_bits;
    int next;
    table_bits = '0;
    next = 0;
    for (int value = 0; value < 256; value++) begin
      if ($countones(8'(value)) == 3) begin
        table_bits[next*8 +: 8] = 8'(value);
        next++;
      end
    end
    for (int value = 0; value < 256; value++) begin
      if ($countones(8'(value)) == 5 && next < 64) begin
        table_bits[next*8 +: 8] = 8'(value);
        next++;
      end
    end
    return table_bits;
  endfunction

  localparam logic [64*8-1:0] DATA_COLUMNS = build_columns();

  function automatic logic [8*64-1:0] build_check_masks();
    logic [8*64-1:0] masks;
    masks = '0;
    for (int j = 0; j < 64; j++)
      for (int k = 0; k < 8; k++)
        if (DATA_COLUMNS[j*8 + k])
          masks[k*64 + j] = 1'b1;
    return masks;
  endfunction

  localparam logic [8*64-1:0] CHECK_MASKS = build_check_masks();

  function automatic logic [7:0] data_column(int j);
    return DATA_COLUMNS[j*8 +: 8];
  endfunction

  function automatic logic [7:0] encode_word(logic [63:0] data);
    logic [7:0] check;
    for (int k = 0; k < 8; k++)
      check[k] = ^(data & CHECK_MASKS[k*64 +: 64]);
    return check;
  endfunction

  function automatic logic [287:0] encode_row(logic [255:0] data);
    logic [287:0] codeword;
    codeword[255:0] = data;
    for (int w = 0; w < WORDS; w++)
      codeword[256 + 8*w +: 8] = encode_word(data[64*w +: 64]);
    return codeword;
  endfunction

  function automatic void decode_word(input logic [63:0] data, input logic [7:0] check,
                                      output logic [63:0] corrected_data,
                                      output logic corrected, output logic uncorrectable);
    logic [7:0] syndrome;
    syndrome = check ^ encode_word(data);
    corrected_data = data;
    corrected = 1'b0;
    uncorrectable = 1'b0;
    if (syndrome == 8'h00)
      return;
    if ($countones(syndrome) == 1) begin
      corrected = 1'b1;
      return;
    end
    for (int j = 0; j < 64; j++) begin
      if (data_column(j) == syndrome) begin
        corrected_data[j] = ~data[j];
        corrected = 1'b1;
        return;
      end
    end
    uncorrectable = 1'b1;
  endfunction

  function automatic decoded_row_t decode_row(logic [287:0] codeword);
    decoded_row_t result;
    logic [63:0] word;
    logic corrected;
    logic uncorrectable;
    for (int w = 0; w < WORDS; w++) begin
      decode_word(codeword[64*w +: 64], codeword[256 + 8*w +: 8], word, corrected, uncorrectable);
      result.data[64*w +: 64] = word;
      result.corrected[w] = corrected;
      result.uncorrectable[w] = uncorrectable;
    end
    return result;
  endfunction

endpackage
