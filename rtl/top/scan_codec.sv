// Scan spreader and compactor. Chain c takes scan_in[c] for c below 8 and
// scan_in[c mod 8] ^ scan_in[(c mod 8 + c div 8) mod 8] above, and
// scan_out[k] is the XOR of the chains with c mod 8 equal to k, held low
// outside test mode. Chains 0 to 55 are the partitions' own. Chains 56 to 63
// are stitched in layout between a head and a tail buffer each.
module scan_codec (
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  output logic [55:0] bank_chain_in,
  input  logic [55:0] bank_chain_out
);

  logic [63:0] chain_in;
  logic [63:0] chain_out;
  // Kept nets where layout stitches the top's own chains: the first scan
  // input of chain 56+k goes on top_chain_head[k], and the last scan output
  // replaces the constant input of the buffer that drives top_chain_tail[k].
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) logic [7:0] top_chain_head;
  /* verilator lint_on UNUSEDSIGNAL */
  (* keep *) logic [7:0] top_chain_tail;

  // Spreader
  for (genvar chain = 0; chain < 64; chain++) begin : g_spread
    if (chain < 8) begin : g_direct
      assign chain_in[chain] = scan_in[chain];
    end else begin : g_mixed
      assign chain_in[chain] = scan_in[chain % 8] ^ scan_in[(chain % 8 + chain / 8) % 8];
    end
  end

  assign bank_chain_in = chain_in[55:0];

  // Top chain ends
  // Until layout stitches the top's own flops in, each head buffer drives
  // nothing and each tail buffer reads a constant 0.
  for (genvar chain = 0; chain < 8; chain++) begin : g_top_chain
    scan_buf u_head (
      .d (chain_in[56 + chain]),
      .q (top_chain_head[chain])
    );

    scan_buf u_tail (
      .d (1'b0),
      .q (top_chain_tail[chain])
    );
  end

  assign chain_out = {top_chain_tail, bank_chain_out};

  // Compactor
  always_comb begin
    for (int channel = 0; channel < 8; channel++) begin
      scan_out[channel] = 1'b0;
      for (int group = 0; group < 8; group++) begin
        scan_out[channel] = scan_out[channel] ^ chain_out[8 * group + channel];
      end
      scan_out[channel] = scan_out[channel] & test_mode;
    end
  end

endmodule
