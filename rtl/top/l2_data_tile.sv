// Top level of the L2 data tile: four bank partitions, the ring node with its
// FIFOs into the core clock, the register block and March sequencer, the
// rate mux and clock controller, the scan codec and the reset synchronizers.
// The core clock leaves the tile as l2_clk.
module l2_data_tile (
  input  logic         pll_clk,
  input  logic         ref_clk,
  input  logic         ring_clk,
  input  logic         shift_clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic         core_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic         ring_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  output logic         l2_clk,

  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  input  logic         bank0_req_valid,
  output logic         bank0_req_ready,
  input  logic [8:0]   bank0_req_row,
  input  logic         bank0_req_write,
  input  logic [255:0] bank0_req_data,
  output logic         bank0_rsp_valid,
  output logic [255:0] bank0_rsp_data,
  output logic [3:0]   bank0_rsp_corrected,
  output logic [3:0]   bank0_rsp_uncorrectable,

  input  logic         bank1_req_valid,
  output logic         bank1_req_ready,
  input  logic [8:0]   bank1_req_row,
  input  logic         bank1_req_write,
  input  logic [255:0] bank1_req_data,
  output logic         bank1_rsp_valid,
  output logic [255:0] bank1_rsp_data,
  output logic [3:0]   bank1_rsp_corrected,
  output logic [3:0]   bank1_rsp_uncorrectable,

  input  logic         bank2_req_valid,
  output logic         bank2_req_ready,
  input  logic [8:0]   bank2_req_row,
  input  logic         bank2_req_write,
  input  logic [255:0] bank2_req_data,
  output logic         bank2_rsp_valid,
  output logic [255:0] bank2_rsp_data,
  output logic [3:0]   bank2_rsp_corrected,
  output logic [3:0]   bank2_rsp_uncorrectable,

  input  logic         bank3_req_valid,
  output logic         bank3_req_ready,
  input  logic [8:0]   bank3_req_row,
  input  logic         bank3_req_write,
  input  logic [255:0] bank3_req_data,
  output logic         bank3_rsp_valid,
  output logic [255:0] bank3_rsp_data,
  output logic [3:0]   bank3_rsp_corrected,
  output logic [3:0]   bank3_rsp_uncorrectable
);

  logic          mission_clk;
  logic          core_clk;
  logic          ring_side_clk;
  logic          core_reset_n;
  logic          bank_reset_n;
  logic          ring_reset_n;
  logic          ring_core_reset_n;
  logic          core_ready;
  logic          core_ready_on_ring;

  logic          rate_select;
  logic [2:0]    capture_pulses;
  logic [7:0]    capture_settle;
  logic          write_rate;
  logic          write_capture;
  logic          write_rate_value;
  logic [2:0]    write_pulses;
  logic [7:0]    write_settle;

  logic          request_load;
  logic [47:0]   request_packet;
  logic [1:0]    request_sequence;
  logic [2:0]    request_count;
  logic [31:0]   request_word;
  logic          request_pop;
  logic          response_push;
  logic [31:0]   response_word;
  logic [2:0]    response_space;
  logic [4:0]    response_count;
  logic [2:0]    response_offset;
  logic [7:0]    response_byte;
  logic          response_pop;

  logic          bist_go;
  logic [3:0]    bist_banks;
  logic [3:0]    bist_length;
  logic [207:0]  bist_elements;
  logic          bist_busy;
  logic          bist_finished;
  logic [3:0]    bist_request;
  logic [3:0]    bist_owned;
  logic [3:0]    bist_clear;
  logic [3:0]    bist_start;
  logic [3:0]    bist_element;
  logic          bist_down;
  logic [1:0]    bist_background;
  logic [1:0]    bist_op_count;
  logic [7:0]    bist_ops;
  logic [3:0]    bist_done;
  logic [3:0]    bist_fail;

  logic [3:0]    inject_load;
  logic [3:0]    inject_enable;
  logic [8:0]    inject_first;
  logic [8:0]    inject_second;
  logic          inject_double;
  logic [3:0]    inject_armed;
  logic [7:0]    cfg_addr;
  logic [63:0]   cfg_rdata;
  logic [7:0]    cfg_clear;

  logic [55:0]   bank_chain_in;
  logic [55:0]   bank_chain_out;

  // Clocks
  rate_mux u_rate_mux (
    .pll_clk         (pll_clk),
    .ref_clk         (ref_clk),
    .rate_select     (rate_select),
    .clk_out         (mission_clk)
  );

  clock_control u_clock_control (
    .mission_clk    (mission_clk),
    .pll_clk        (pll_clk),
    .shift_clk      (shift_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .capture_pulses (capture_pulses),
    .capture_settle (capture_settle),
    .core_clk       (core_clk)
  );

  clock_buf u_l2_clk_buffer (
    .clk     (core_clk),
    .clk_out (l2_clk)
  );

  clock_mux u_ring_clock_select (
    .clk0    (ring_clk),
    .clk1    (shift_clk),
    .select  (test_mode),
    .clk_out (ring_side_clk)
  );

  // Resets
  reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .reset_in_n  (core_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_n)
  );

  reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_bank_reset_sync (
    .clk         (core_clk),
    .reset_in_n  (core_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (bank_reset_n)
  );

  reset_sync u_ring_reset_sync (
    .clk         (ring_side_clk),
    .reset_in_n  (ring_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (ring_reset_n)
  );

  reset_sync u_ring_core_reset_sync (
    .clk         (ring_side_clk),
    .reset_in_n  (core_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (ring_core_reset_n)
  );

  // No reset here: a ring reset alone must not make the ring side think the
  // core is in reset, and the flops settle while either reset is held.
  sync_bit u_core_ready_sync (
    .clk     (ring_side_clk),
    .reset_n (1'b1),
    .d       (core_ready),
    .q       (core_ready_on_ring)
  );

  // Ring side
  ring_node u_ring_node (
    .clk              (ring_side_clk),
    .reset_n          (ring_reset_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .core_ready       (core_ready_on_ring),
    .request_load     (request_load),
    .request_packet   (request_packet),
    .request_sequence (request_sequence),
    .response_count   (response_count),
    .response_offset  (response_offset),
    .response_byte    (response_byte),
    .response_pop     (response_pop),
    .write_rate       (write_rate),
    .write_capture    (write_capture),
    .write_rate_value (write_rate_value),
    .write_pulses     (write_pulses),
    .write_settle     (write_settle),
    .rate_select      (rate_select),
    .capture_pulses   (capture_pulses),
    .capture_settle   (capture_settle)
  );

  clock_registers u_clock_registers (
    .clk              (ring_side_clk),
    .reset_n          (ring_reset_n),
    .test_mode        (test_mode),
    .write_rate       (write_rate),
    .write_capture    (write_capture),
    .write_rate_value (write_rate_value),
    .write_pulses     (write_pulses),
    .write_settle     (write_settle),
    .rate_select      (rate_select),
    .capture_pulses   (capture_pulses),
    .capture_settle   (capture_settle)
  );

  // Ring crossings
  ring_fifo_in u_request_fifo (
    .write_clk       (ring_side_clk),
    .write_reset_n   (ring_core_reset_n),
    .load            (request_load),
    .packet          (request_packet),
    .sequence_number (request_sequence),
    .read_clk        (core_clk),
    .read_reset_n    (core_reset_n),
    .pop             (request_pop),
    .word_count      (request_count),
    .word            (request_word)
  );

  ring_fifo_out u_response_fifo (
    .write_clk     (core_clk),
    .write_reset_n (core_reset_n),
    .push          (response_push),
    .push_word     (response_word),
    .space         (response_space),
    .read_clk      (ring_side_clk),
    .read_reset_n  (ring_core_reset_n),
    .pop           (response_pop),
    .byte_count    (response_count),
    .byte_offset   (response_offset),
    .read_byte     (response_byte)
  );

  // Core side
  tile_registers u_registers (
    .clk            (core_clk),
    .reset_n        (core_reset_n),
    .core_ready     (core_ready),
    .request_count  (request_count),
    .request_word   (request_word),
    .request_pop    (request_pop),
    .response_space (response_space),
    .response_push  (response_push),
    .response_word  (response_word),
    .bist_go        (bist_go),
    .bist_banks     (bist_banks),
    .bist_length    (bist_length),
    .bist_elements  (bist_elements),
    .bist_busy      (bist_busy),
    .bist_done      (bist_finished),
    .bist_fail      (bist_fail),
    .inject_load    (inject_load),
    .inject_enable  (inject_enable),
    .inject_first   (inject_first),
    .inject_second  (inject_second),
    .inject_double  (inject_double),
    .inject_armed   (inject_armed),
    .cfg_addr       (cfg_addr),
    .cfg_rdata      (cfg_rdata),
    .cfg_clear      (cfg_clear)
  );

  march_sequencer u_march_sequencer (
    .clk             (core_clk),
    .reset_n         (core_reset_n),
    .start           (bist_go),
    .banks           (bist_banks),
    .length          (bist_length),
    .elements        (bist_elements),
    .busy            (bist_busy),
    .done            (bist_finished),
    .bist_request    (bist_request),
    .bist_owned      (bist_owned),
    .bist_clear      (bist_clear),
    .bist_start      (bist_start),
    .bist_element    (bist_element),
    .bist_down       (bist_down),
    .bist_background (bist_background),
    .bist_op_count   (bist_op_count),
    .bist_ops        (bist_ops),
    .bist_done       (bist_done)
  );

  // Scan
  scan_codec u_scan_codec (
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .bank_chain_in  (bank_chain_in),
    .bank_chain_out (bank_chain_out)
  );

  // Bank 0
  l2_bank u_bank0 (
    .clk               (core_clk),
    .rst_n             (bank_reset_n),
    .req_valid         (bank0_req_valid),
    .req_ready         (bank0_req_ready),
    .req_row           (bank0_req_row),
    .req_write         (bank0_req_write),
    .req_data          (bank0_req_data),
    .rsp_valid         (bank0_rsp_valid),
    .rsp_data          (bank0_rsp_data),
    .rsp_corrected     (bank0_rsp_corrected),
    .rsp_uncorrectable (bank0_rsp_uncorrectable),
    .bist_request      (bist_request[0]),
    .bist_owned        (bist_owned[0]),
    .bist_clear        (bist_clear[0]),
    .bist_start        (bist_start[0]),
    .bist_element      (bist_element),
    .bist_down         (bist_down),
    .bist_background   (bist_background),
    .bist_op_count     (bist_op_count),
    .bist_ops          (bist_ops),
    .bist_done         (bist_done[0]),
    .bist_fail         (bist_fail[0]),
    .inject_load       (inject_load[0]),
    .inject_enable     (inject_enable[0]),
    .inject_first      (inject_first),
    .inject_second     (inject_second),
    .inject_double     (inject_double),
    .inject_armed      (inject_armed[0]),
    .cfg_addr          (cfg_addr),
    .cfg_rdata         (cfg_rdata[15:0]),
    .cfg_clear         (cfg_clear[1:0]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .chain_in          (bank_chain_in[13:0]),
    .chain_out         (bank_chain_out[13:0])
  );

  // Bank 1
  l2_bank u_bank1 (
    .clk               (core_clk),
    .rst_n             (bank_reset_n),
    .req_valid         (bank1_req_valid),
    .req_ready         (bank1_req_ready),
    .req_row           (bank1_req_row),
    .req_write         (bank1_req_write),
    .req_data          (bank1_req_data),
    .rsp_valid         (bank1_rsp_valid),
    .rsp_data          (bank1_rsp_data),
    .rsp_corrected     (bank1_rsp_corrected),
    .rsp_uncorrectable (bank1_rsp_uncorrectable),
    .bist_request      (bist_request[1]),
    .bist_owned        (bist_owned[1]),
    .bist_clear        (bist_clear[1]),
    .bist_start        (bist_start[1]),
    .bist_element      (bist_element),
    .bist_down         (bist_down),
    .bist_background   (bist_background),
    .bist_op_count     (bist_op_count),
    .bist_ops          (bist_ops),
    .bist_done         (bist_done[1]),
    .bist_fail         (bist_fail[1]),
    .inject_load       (inject_load[1]),
    .inject_enable     (inject_enable[1]),
    .inject_first      (inject_first),
    .inject_second     (inject_second),
    .inject_double     (inject_double),
    .inject_armed      (inject_armed[1]),
    .cfg_addr          (cfg_addr),
    .cfg_rdata         (cfg_rdata[31:16]),
    .cfg_clear         (cfg_clear[3:2]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .chain_in          (bank_chain_in[27:14]),
    .chain_out         (bank_chain_out[27:14])
  );

  // Bank 2
  l2_bank u_bank2 (
    .clk               (core_clk),
    .rst_n             (bank_reset_n),
    .req_valid         (bank2_req_valid),
    .req_ready         (bank2_req_ready),
    .req_row           (bank2_req_row),
    .req_write         (bank2_req_write),
    .req_data          (bank2_req_data),
    .rsp_valid         (bank2_rsp_valid),
    .rsp_data          (bank2_rsp_data),
    .rsp_corrected     (bank2_rsp_corrected),
    .rsp_uncorrectable (bank2_rsp_uncorrectable),
    .bist_request      (bist_request[2]),
    .bist_owned        (bist_owned[2]),
    .bist_clear        (bist_clear[2]),
    .bist_start        (bist_start[2]),
    .bist_element      (bist_element),
    .bist_down         (bist_down),
    .bist_background   (bist_background),
    .bist_op_count     (bist_op_count),
    .bist_ops          (bist_ops),
    .bist_done         (bist_done[2]),
    .bist_fail         (bist_fail[2]),
    .inject_load       (inject_load[2]),
    .inject_enable     (inject_enable[2]),
    .inject_first      (inject_first),
    .inject_second     (inject_second),
    .inject_double     (inject_double),
    .inject_armed      (inject_armed[2]),
    .cfg_addr          (cfg_addr),
    .cfg_rdata         (cfg_rdata[47:32]),
    .cfg_clear         (cfg_clear[5:4]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .chain_in          (bank_chain_in[41:28]),
    .chain_out         (bank_chain_out[41:28])
  );

  // Bank 3
  l2_bank u_bank3 (
    .clk               (core_clk),
    .rst_n             (bank_reset_n),
    .req_valid         (bank3_req_valid),
    .req_ready         (bank3_req_ready),
    .req_row           (bank3_req_row),
    .req_write         (bank3_req_write),
    .req_data          (bank3_req_data),
    .rsp_valid         (bank3_rsp_valid),
    .rsp_data          (bank3_rsp_data),
    .rsp_corrected     (bank3_rsp_corrected),
    .rsp_uncorrectable (bank3_rsp_uncorrectable),
    .bist_request      (bist_request[3]),
    .bist_owned        (bist_owned[3]),
    .bist_clear        (bist_clear[3]),
    .bist_start        (bist_start[3]),
    .bist_element      (bist_element),
    .bist_down         (bist_down),
    .bist_background   (bist_background),
    .bist_op_count     (bist_op_count),
    .bist_ops          (bist_ops),
    .bist_done         (bist_done[3]),
    .bist_fail         (bist_fail[3]),
    .inject_load       (inject_load[3]),
    .inject_enable     (inject_enable[3]),
    .inject_first      (inject_first),
    .inject_second     (inject_second),
    .inject_double     (inject_double),
    .inject_armed      (inject_armed[3]),
    .cfg_addr          (cfg_addr),
    .cfg_rdata         (cfg_rdata[63:48]),
    .cfg_clear         (cfg_clear[7:6]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .chain_in          (bank_chain_in[55:42]),
    .chain_out         (bank_chain_out[55:42])
  );

endmodule
