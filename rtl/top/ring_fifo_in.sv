// Request FIFO from the ring side into the core clock, after "Optimization of
// Asynchronous FIFO Design Difficulties Using Verilog HDL" (sections 2.2 and
// 3): bytes are written one at a time into a byte memory, the core reads
// whole 32-bit words, and each side passes a Gray-coded pointer, one bit
// wider than the address, through two flops into the other clock. A packet
// is staged whole and pushed as 8 bytes, 2 words, so that a ring reset can
// never leave half a packet in the FIFO; staging, sequence and pointers are
// reset only by the core reset.
module ring_fifo_in (
  input  logic        write_clk,
  input  logic        write_reset_n,
  input  logic        load,
  input  logic [47:0] packet,
  output logic [1:0]  sequence_number,

  input  logic        read_clk,
  input  logic        read_reset_n,
  input  logic        pop,
  output logic [2:0]  word_count,
  output logic [31:0] word
);

  logic [7:0]  memory [16];
  logic [47:0] staged;
  logic        pushing;
  logic [2:0]  byte_index;
  logic [7:0]  push_byte;
  logic [4:0]  write_binary;
  logic [2:0]  write_gray;
  logic [2:0]  write_gray_on_read;
  logic [4:2]  write_on_read;
  logic [2:0]  read_binary;
  logic [2:0]  read_gray;
  logic [2:0]  read_gray_on_write;
  logic [2:0]  read_on_write;
  logic [4:0]  write_used;
  logic        full;
  logic [4:0]  write_next;
  logic [2:0]  read_next;

  // Write side
  // Byte 2 carries the sequence number, which the core echoes in its
  // response so that a response left over from before a ring reset is
  // never taken for the answer to a later packet.
  always_comb begin
    case (byte_index)
      3'd0:    push_byte = staged[7:0];
      3'd1:    push_byte = staged[15:8];
      3'd2:    push_byte = {6'd0, sequence_number};
      3'd4:    push_byte = staged[23:16];
      3'd5:    push_byte = staged[31:24];
      3'd6:    push_byte = staged[39:32];
      3'd7:    push_byte = staged[47:40];
      default: push_byte = 8'd0;
    endcase
  end

  assign write_used = write_binary - {read_on_write, 2'b00};
  assign full       = (write_used == 5'd16);
  assign write_next = write_binary + 5'd1;

  always_ff @(posedge write_clk or negedge write_reset_n) begin
    if (!write_reset_n) begin
      staged          <= 48'd0;
      pushing         <= 1'b0;
      byte_index      <= 3'd0;
      sequence_number <= 2'd0;
      write_binary    <= 5'd0;
      write_gray      <= 3'd0;
    end else begin
      if (load && !pushing) begin
        staged          <= packet;
        pushing         <= 1'b1;
        byte_index      <= 3'd0;
        sequence_number <= sequence_number + 2'd1;
      end else if (pushing && !full) begin
        byte_index   <= byte_index + 3'd1;
        write_binary <= write_next;
        write_gray   <= write_next[4:2] ^ (write_next[4:2] >> 1);
        if (byte_index == 3'd7) begin
          pushing <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge write_clk) begin
    if (pushing && !full) begin
      memory[write_binary[3:0]] <= push_byte;
    end
  end

  // Pointer crossings
  // The read side counts whole words only, so the write pointer crosses as
  // the Gray code of its word part, which changes once every 4 bytes.
  for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : g_write_pointer_sync
    sync_bit u_sync (
      .clk     (read_clk),
      .reset_n (read_reset_n),
      .d       (write_gray[bit_index]),
      .q       (write_gray_on_read[bit_index])
    );
  end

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
    assign write_on_read[bit_index + 2] = ^write_gray_on_read[2:bit_index];
  end

  for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : g_read_binary
    assign read_on_write[bit_index] = ^read_gray_on_write[2:bit_index];
  end

  // Read side
  // The read pointer counts words, not bytes: a byte pointer stepping by 4
  // would change two Gray bits at once.
  assign word_count = write_on_read[4:2] - read_binary;
  assign word       = {memory[{read_binary[1:0], 2'd3}],
                       memory[{read_binary[1:0], 2'd2}],
                       memory[{read_binary[1:0], 2'd1}],
                       memory[{read_binary[1:0], 2'd0}]};
  assign read_next  = read_binary + 3'd1;

  always_ff @(posedge read_clk or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_binary <= 3'd0;
      read_gray   <= 3'd0;
    end else if (pop && word_count != 3'd0) begin
      read_binary <= read_next;
      read_gray   <= read_next ^ (read_next >> 1);
    end
  end

endmodule
