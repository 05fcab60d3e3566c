// Register readout of the bank window, 16 bits at a time. The address is
// registered, and the selected half-word is registered a cycle later. Log
// entries at or above the entry count read as 0, and so does every offset
// the window does not list.
module bank_readout #(
  parameter int DEPTH = 4
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic [7:0]           cfg_addr,
  output logic [15:0]          cfg_rdata,
  input  logic                 owned,
  input  logic                 fail,
  input  logic                 overflow,
  input  logic [2:0]           log_count,
  input  logic [15:0]          corrected_count,
  input  logic [15:0]          uncorrectable_count,
  input  logic [63:0]          signature,
  input  logic [DEPTH*9-1:0]   log_row,
  input  logic [DEPTH*4-1:0]   log_element,
  input  logic [DEPTH*288-1:0] log_bits
);

  logic [7:0]  address;
  logic [6:0]  offset;
  logic [2:0]  entry_slot;
  logic [3:0]  entry_word;
  logic [31:0] register_word;
  logic [31:0] log_word;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      address <= 8'd0;
    end else begin
      address <= cfg_addr;
    end
  end

  assign offset = address[7:1];

  // Fail log entries, LOG[e] at 0x10 + 16e
  assign entry_slot = offset[6:4];
  assign entry_word = offset[3:0];

  always_comb begin
    log_word = 32'd0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (entry_slot == 3'(entry + 1) && log_count > 3'(entry)) begin
        if (entry_word == 4'd0) begin
          log_word = {12'd0, log_element[4*entry +: 4], 7'd0, log_row[9*entry +: 9]};
        end
        for (int k = 0; k < 9; k++) begin
          if (entry_word == 4'(k + 1)) begin
            log_word = log_bits[288*entry + 32*k +: 32];
          end
        end
      end
    end
  end

  // Window decode
  always_comb begin
    case (offset)
      7'h00:   register_word = {26'd0, log_count, overflow, fail, owned};
      7'h01:   register_word = {16'd0, corrected_count};
      7'h02:   register_word = {16'd0, uncorrectable_count};
      7'h04:   register_word = signature[31:0];
      7'h05:   register_word = signature[63:32];
      default: register_word = log_word;
    endcase
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      cfg_rdata <= 16'd0;
    end else if (address[0]) begin
      cfg_rdata <= register_word[31:16];
    end else begin
      cfg_rdata <= register_word[15:0];
    end
  end

endmodule
