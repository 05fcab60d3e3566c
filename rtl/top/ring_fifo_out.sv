// Response FIFO from the core clock back to the ring side, after
// "Optimization of Asynchronous FIFO Design Difficulties Using Verilog HDL"
// (sections 2.2 and 3): the core writes 32-bit words, the ring side reads
// them a byte at a time, and each side passes a Gray-coded pointer, one bit
// wider than the address, through two flops into the other clock. Both
// sides are reset only by the core reset.
module ring_fifo_out (
  input  logic        write_clk,
  input  logic        write_reset_n,
  input  logic        push,
  input  logic [31:0] push_word,
  output logic [2:0]  space,

  input  logic        read_clk,
  input  logic        read_reset_n,
  input  logic        pop,
  output logic [4:0]  byte_count,
  output logic [2:0]  byte_offset,
  output logic [7:0]  read_byte
);

  logic [31:0] memory [4];
  logic [2:0]  write_binary;
  logic [2:0]  write_gray;
  logic [2:0]  write_gray_on_read;
  logic [2:0]  write_on_read;
  logic [4:0]  read_binary;
  logic [2:0]  read_gray;
  logic [2:0]  read_gray_on_write;
  logic [4:2]  read_on_write;
  logic [2:0]  write_used;
  logic [2:0]  write_next;
  logic [4:0]  read_next;

  // Write side
  // A word counts as used until its last byte has been read.
  assign write_used = write_binary - read_on_write[4:2];
  assign space      = 3'd4 - write_used;
  assign write_next = write_binary + 3'd1;

  always_ff @(posedge write_clk or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_binary <= 3'd0;
      write_gray   <= 3'd0;
    end else if (push && space != 3'd0) begin
      write_binary <= write_next;
      write_gray   <= write_next ^ (write_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (push && space != 3'd0) begin
      memory[write_binary[1:0]] <= push_word;
    end
  end

  // Pointer crossings
  for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : g_write_pointer_sync
    sync_bit u_sync (
      .clk     (read_clk),
      .reset_n (read_reset_n),
      .d       (write_gray[bit_index]),
      .q       (write_gray_on_read[bit_index])
    );
  end

  // The write side frees whole words only, so the read pointer crosses as
  // the Gray code of its word part, which changes once every 4 bytes.
  for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : g_read_pointer_sync
    sync_bit u_sync (
      .clk     (write_clk),
      .reset_n (write_reset_n),
      .d       (read_gray[bit_index]),
      .q       (read_gray_on_write[bit_index])
    );
  end

  // Gray to binary
  for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : g_write_binary
    assign write_on_read[bit_index] = ^write_gray_on_read[2:bit_index];
  end

  for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : g_read_binary
    assign read_on_write[bit_index + 2] = ^read_gray_on_write[2:bit_index];
  end

  // Read side
  assign byte_count  = {write_on_read, 2'b00} - read_binary;
  assign byte_offset = read_binary[2:0];
  assign read_byte   = memory[read_binary[3:2]][8*read_binary[1:0] +: 8];
  assign read_next   = read_binary + 5'd1;

  always_ff @(posedge read_clk or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_binary <= 5'd0;
      read_gray   <= 3'd0;
    end else if (pop && byte_count != 5'd0) begin
      read_binary <= read_next;
      read_gray   <= read_next[4:2] ^ (read_next[4:2] >> 1);
    end
  end

endmodule
