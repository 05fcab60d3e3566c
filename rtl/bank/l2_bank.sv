// One bank of the L2 data array: four 512x64 data SRAMs and a 512x32 check
// SRAM behind a P-A-C-D-O pipeline, so a read accepted at one edge raises
// rsp_valid four edges later. Every 64-bit word carries a Hsiao SEC-DED code,
// and the March BIST collar takes over the macro pins once the pipeline has
// drained. A reset request from the top also drains the pipeline before the
// partition resets itself.
module l2_bank #(
  parameter int FAIL_LOG_DEPTH = 6
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [8:0]   req_row,
  input  logic         req_write,
  input  logic [255:0] req_data,
  output logic         rsp_valid,
  output logic [255:0] rsp_data,
  output logic [3:0]   rsp_corrected,
  output logic [3:0]   rsp_uncorrectable,

  input  logic         bist_request,
  output logic         bist_owned,
  input  logic         bist_clear,
  input  logic         bist_start,
  input  logic [3:0]   bist_element,
  input  logic         bist_down,
  input  logic [1:0]   bist_background,
  input  logic [1:0]   bist_op_count,
  input  logic [7:0]   bist_ops,
  output logic         bist_done,
  output logic         bist_fail,

  input  logic         inject_load,
  input  logic         inject_enable,
  input  logic [8:0]   inject_first,
  input  logic [8:0]   inject_second,
  input  logic         inject_double,
  output logic         inject_armed,

  input  logic [7:0]   cfg_addr,
  output logic [15:0]  cfg_rdata,
  input  logic [1:0]   cfg_clear,

  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [13:0]  chain_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [13:0]  chain_out
);

  // Chains are stitched in layout
  assign chain_out = 14'd0;

  // Reset drain
  // We keep running for five edges after rst_n falls, so that every read
  // accepted before req_ready fell is answered, and only then assert the
  // partition reset. The history has no reset of its own, because it must
  // settle from any power-up state while rst_n is low.
  logic [4:0] reset_history;
  logic       drain_reset_n;
  logic       reset_n;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[3:0], rst_n};
    drain_reset_n <= rst_n | (|reset_history);
  end

  // In scan test the port resets the partition directly, so shifting the
  // history never resets it.
  assign reset_n = test_mode ? rst_n : drain_reset_n;

  // BIST command registers
  logic bist_request_q;
  logic bist_clear_q;
  logic bist_start_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bist_request_q <= 1'b0;
      bist_clear_q <= 1'b0;
      bist_start_q <= 1'b0;
    end else begin
      bist_request_q <= bist_request;
      bist_clear_q <= bist_clear;
      bist_start_q <= bist_start;
    end
  end

  // Request handshake and BIST ownership
  logic accept;
  logic pipeline_busy;
  logic p_valid;
  logic a_mission_read;
  logic c_mission_read;
  logic d_mission_read;

  assign accept = req_valid & req_ready;
  assign pipeline_busy = p_valid | a_mission_read | c_mission_read | d_mission_read | rsp_valid;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      req_ready <= 1'b0;
      bist_owned <= 1'b0;
    end else begin
      req_ready <= rst_n & ~bist_request_q & ~bist_owned;
      bist_owned <= bist_request_q & ~req_ready & ~pipeline_busy;
    end
  end

  // Error injection
  logic         inject_clk;
  logic [8:0]   inject_first_q;
  logic [8:0]   inject_second_q;
  logic         inject_double_q;
  logic         p_inject;
  logic [287:0] inject_mask;

  clock_gate u_inject_clock_gate (
    .clk         (clk),
    .enable      (inject_load),
    .test_enable (scan_en),
    .gated_clk   (inject_clk)
  );

  always_ff @(posedge inject_clk) begin
    inject_first_q <= inject_first;
    inject_second_q <= inject_second;
    inject_double_q <= inject_double;
  end

  // A load in the same cycle as a write wins, so that write is not injected.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      inject_armed <= 1'b0;
    end else if (inject_load) begin
      inject_armed <= inject_enable;
    end else if (accept & req_write) begin
      inject_armed <= 1'b0;
    end
  end

  always_comb begin
    for (int bit_index = 0; bit_index < 288; bit_index++) begin
      inject_mask[bit_index] = p_inject & ((inject_first_q == 9'(bit_index)) ^ (inject_double_q & (inject_second_q == 9'(bit_index))));
    end
  end

  // Stage P
  logic         p_write;
  logic [8:0]   p_row;
  logic [255:0] p_data;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      p_valid <= 1'b0;
      p_write <= 1'b0;
      p_inject <= 1'b0;
    end else begin
      p_valid <= accept;
      p_write <= req_write;
      p_inject <= inject_armed & accept & req_write & ~inject_load;
    end
  end

  always_ff @(posedge clk) begin
    p_row <= req_row;
    p_data <= req_data;
  end

  // Hsiao codecs, encoders on stage P, decoders on stage C
  logic [287:0] stage_c_data;
  logic [31:0]  mission_check;
  logic [255:0] flip;
  logic [3:0]   corrected;
  logic [3:0]   uncorrectable;

  for (genvar word = 0; word < 4; word++) begin : g_word
    hsiao_codec u_codec (
      .write_data    (p_data[64*word +: 64]),
      .write_check   (mission_check[8*word +: 8]),
      .read_data     (stage_c_data[64*word +: 64]),
      .read_check    (stage_c_data[256 + 8*word +: 8]),
      .flip          (flip[64*word +: 64]),
      .corrected     (corrected[word]),
      .uncorrectable (uncorrectable[word])
    );
  end

  // BIST address and operation generator
  logic       bist_running;
  logic [8:0] bist_row;
  logic       bist_op_write;
  logic       bist_polarity;
  logic       bist_last;
  logic [3:0] element_index;
  logic [1:0] background_code;

  bist_generator u_generator (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .load          (bist_start),
    .start         (bist_start_q),
    .element_in    (bist_element),
    .down_in       (bist_down),
    .background_in (bist_background),
    .op_count_in   (bist_op_count),
    .ops_in        (bist_ops),
    .running       (bist_running),
    .row           (bist_row),
    .op_write      (bist_op_write),
    .polarity      (bist_polarity),
    .last          (bist_last),
    .element       (element_index),
    .background    (background_code)
  );

  logic [287:0] bist_write_data;

  bist_background u_write_background (
    .background (background_code),
    .row_odd    (bist_row[0]),
    .polarity   (bist_polarity),
    .pattern    (bist_write_data)
  );

  // Stage A: mission and test muxes ahead of the macro pins
  logic         sram_read;
  logic         sram_write;
  logic [8:0]   sram_row;
  logic [287:0] sram_write_data;
  logic [287:0] sram_read_data;

  assign sram_read = bist_running ? ~bist_op_write : p_valid & ~p_write;
  assign sram_write = bist_running ? bist_op_write : p_valid & p_write;
  assign sram_row = bist_running ? bist_row : p_row;
  assign sram_write_data = bist_running ? bist_write_data : {mission_check, p_data} ^ inject_mask;

  for (genvar word = 0; word < 4; word++) begin : g_data_sram
    sram_512x64 u_sram (
      .clk        (clk),
      .read       (sram_read),
      .write      (sram_write),
      .address    (sram_row),
      .write_data (sram_write_data[64*word +: 64]),
      .read_data  (sram_read_data[64*word +: 64])
    );
  end

  sram_512x32 u_check_sram (
    .clk        (clk),
    .read       (sram_read),
    .write      (sram_write),
    .address    (sram_row),
    .write_data (sram_write_data[287:256]),
    .read_data  (sram_read_data[287:256])
  );

  logic       a_bist_read;
  logic       a_last;
  logic       a_polarity;
  logic [8:0] a_row;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      a_mission_read <= 1'b0;
      a_bist_read <= 1'b0;
      a_last <= 1'b0;
    end else begin
      a_mission_read <= ~bist_running & p_valid & ~p_write;
      a_bist_read <= bist_running & ~bist_op_write;
      a_last <= bist_last;
    end
  end

  always_ff @(posedge clk) begin
    a_polarity <= bist_polarity;
    a_row <= sram_row;
  end

  // Stage C: macro outputs, loaded only when a read is in flight
  // In test mode the stage takes the macro input data, because the macro
  // outputs are unknown during scan capture.
  logic       stage_c_clk;
  logic       c_bist_read;
  logic       c_last;
  logic       c_polarity;
  logic [8:0] c_row;

  clock_gate u_stage_c_clock_gate (
    .clk         (clk),
    .enable      (a_mission_read | a_bist_read),
    .test_enable (scan_en),
    .gated_clk   (stage_c_clk)
  );

  always_ff @(posedge stage_c_clk) begin
    stage_c_data <= test_mode ? sram_write_data : sram_read_data;
    c_polarity <= a_polarity;
    c_row <= a_row;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      c_mission_read <= 1'b0;
      c_bist_read <= 1'b0;
      c_last <= 1'b0;
    end else begin
      c_mission_read <= a_mission_read;
      c_bist_read <= a_bist_read;
      c_last <= a_last;
    end
  end

  // Stage D: correction for mission reads, compare and MISR for BIST reads
  // One XOR layer serves both. It flips the bits that the decoders found in a
  // mission read, and it gives the failing-bit vector of a BIST read.
  logic         stage_d_clk;
  logic [287:0] expected_data;
  logic [287:0] stage_d_mask;
  logic [287:0] stage_d_next;
  logic [287:0] stage_d_data;
  logic [8:0]   d_row;
  logic         d_fail;
  logic         d_last;
  logic [3:0]   d_corrected;
  logic [3:0]   d_uncorrectable;
  logic         fail_flag;
  logic [63:0]  misr;

  bist_background u_expected_background (
    .background (background_code),
    .row_odd    (c_row[0]),
    .polarity   (c_polarity),
    .pattern    (expected_data)
  );

  assign stage_d_mask = c_bist_read ? expected_data : {32'd0, flip};
  assign stage_d_next = stage_c_data ^ stage_d_mask;

  clock_gate u_stage_d_clock_gate (
    .clk         (clk),
    .enable      (c_mission_read | c_bist_read),
    .test_enable (scan_en),
    .gated_clk   (stage_d_clk)
  );

  always_ff @(posedge stage_d_clk) begin
    stage_d_data <= stage_d_next;
    d_row <= c_row;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      d_mission_read <= 1'b0;
      d_fail <= 1'b0;
      d_last <= 1'b0;
      d_corrected <= 4'd0;
      d_uncorrectable <= 4'd0;
      fail_flag <= 1'b0;
    end else begin
      d_mission_read <= c_mission_read;
      d_fail <= c_bist_read & (|stage_d_next);
      d_last <= c_last;
      d_corrected <= c_mission_read ? corrected : 4'd0;
      d_uncorrectable <= c_mission_read ? uncorrectable : 4'd0;
      fail_flag <= ~bist_clear_q & (fail_flag | (c_bist_read & (|stage_d_next)));
    end
  end

  assign bist_fail = fail_flag;

  bist_misr u_misr (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .clear     (bist_clear_q),
    .update    (c_bist_read),
    .read_data (stage_c_data),
    .signature (misr)
  );

  // Stage O: response, fail log and element end
  logic response_clk;

  clock_gate u_response_clock_gate (
    .clk         (clk),
    .enable      (d_mission_read),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    rsp_data <= stage_d_data[255:0];
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      rsp_valid <= 1'b0;
      rsp_corrected <= 4'd0;
      rsp_uncorrectable <= 4'd0;
      bist_done <= 1'b0;
    end else begin
      rsp_valid <= d_mission_read;
      rsp_corrected <= d_corrected;
      rsp_uncorrectable <= d_uncorrectable;
      bist_done <= d_last;
    end
  end

  logic [2:0]                    log_count;
  logic                          log_overflow;
  logic [FAIL_LOG_DEPTH*9-1:0]   log_row;
  logic [FAIL_LOG_DEPTH*4-1:0]   log_element;
  logic [FAIL_LOG_DEPTH*288-1:0] log_bits;

  bist_fail_log #(
    .DEPTH (FAIL_LOG_DEPTH)
  ) u_fail_log (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .clear        (bist_clear_q),
    .fail         (d_fail),
    .fail_row     (d_row),
    .fail_element (element_index),
    .fail_bits    (stage_d_data),
    .count        (log_count),
    .overflow     (log_overflow),
    .log_row      (log_row),
    .log_element  (log_element),
    .log_bits     (log_bits)
  );

  // ECC counters, from the registered response flags
  logic [15:0] corrected_count;
  logic [15:0] uncorrectable_count;

  ecc_counter u_corrected_counter (
    .clk         (clk),
    .reset_n     (reset_n),
    .clear       (cfg_clear[0]),
    .count_event ((|rsp_corrected) & ~(|rsp_uncorrectable)),
    .count       (corrected_count)
  );

  ecc_counter u_uncorrectable_counter (
    .clk         (clk),
    .reset_n     (reset_n),
    .clear       (cfg_clear[1]),
    .count_event (|rsp_uncorrectable),
    .count       (uncorrectable_count)
  );

  // Window readout
  bank_readout #(
    .DEPTH (FAIL_LOG_DEPTH)
  ) u_readout (
    .clk                 (clk),
    .reset_n             (reset_n),
    .cfg_addr            (cfg_addr),
    .cfg_rdata           (cfg_rdata),
    .owned               (bist_owned),
    .fail                (fail_flag),
    .overflow            (log_overflow),
    .log_count           (log_count),
    .corrected_count     (corrected_count),
    .uncorrectable_count (uncorrectable_count),
    .signature           (misr),
    .log_row             (log_row),
    .log_element         (log_element),
    .log_bits            (log_bits)
  );

endmodule
