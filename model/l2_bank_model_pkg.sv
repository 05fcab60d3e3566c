// Reference model of one bank: stored codewords, ECC counters and BIST collar
package l2_bank_model_pkg;

  import l2_tile_spec_pkg::*;
  import l2_ecc_pkg::*;

  class l2_bank_model;

    logic [287:0] codeword [ROWS];
    bit known [ROWS];

    int unsigned corrected_count;
    int unsigned uncorrectable_count;
    bit corrected_known;
    bit uncorrectable_known;

    logic [63:0] misr;
    bit fail;
    bit overflow;
    int log_count;
    logic [8:0] log_row [FAIL_LOG_DEPTH];
    logic [3:0] log_element [FAIL_LOG_DEPTH];
    logic [287:0] log_bits [FAIL_LOG_DEPTH];
    int bist_reads;
    bit bist_exact;

    // Values a read may return while a program runs on the bank
    logic [4:0] prior_status;
    int prior_count;
    logic [8:0] prior_row [FAIL_LOG_DEPTH];
    logic [3:0] prior_element [FAIL_LOG_DEPTH];
    logic [287:0] prior_bits [FAIL_LOG_DEPTH];
    bit misr_seen [4][logic [15:0]];
    bit status_seen [logic [4:0]];

    function new();
      for (int row = 0; row < ROWS; row++) begin
        codeword[row] = '0;
        known[row] = 1'b0;
      end
      core_reset();
    endfunction

    function void core_reset();
      corrected_count = 0;
      uncorrectable_count = 0;
      corrected_known = 1'b1;
      uncorrectable_known = 1'b1;
      clear_bist();
    endfunction

    function void forget_contents();
      for (int row = 0; row < ROWS; row++)
        known[row] = 1'b0;
    endfunction

    // Mission access
    function void store(int row, logic [287:0] value);
      codeword[row] = value;
      known[row] = 1'b1;
    endfunction

    function bit read(int row, output decoded_row_t response);
      response = decode_row(codeword[row]);
      if (!known[row]) begin
        corrected_known = 1'b0;
        uncorrectable_known = 1'b0;
        return 1'b0;
      end
      count_response(response.corrected, response.uncorrectable);
      return 1'b1;
    endfunction

    function void count_response(logic [3:0] corrected, logic [3:0] uncorrectable);
      if (uncorrectable != 0) begin
        if (uncorrectable_count < COUNTER_MAX)
          uncorrectable_count++;
      end else if (corrected != 0) begin
        if (corrected_count < COUNTER_MAX)
          corrected_count++;
      end
    endfunction

    // BIST collar
    function logic [4:0] result_bits();
      return {3'(log_count), overflow, fail};
    endfunction

    function void note_progress();
      for (int part = 0; part < 4; part++)
        misr_seen[part][misr[16*part +: 16]] = 1'b1;
      status_seen[result_bits()] = 1'b1;
    endfunction

    // Keep the results that a read may still see before the program clears them
    function void begin_program();
      prior_status = result_bits();
      prior_count = log_count;
      for (int e = 0; e < FAIL_LOG_DEPTH; e++) begin
        prior_row[e] = log_row[e];
        prior_element[e] = log_element[e];
        prior_bits[e] = log_bits[e];
      end
      for (int part = 0; part < 4; part++)
        misr_seen[part].delete();
      status_seen.delete();
      note_progress();
      clear_bist();
      note_progress();
    endfunction

    function void clear_bist();
      misr = '0;
      fail = 1'b0;
      overflow = 1'b0;
      log_count = 0;
      bist_reads = 0;
      bist_exact = 1'b1;
      for (int e = 0; e < FAIL_LOG_DEPTH; e++) begin
        log_row[e] = '0;
        log_element[e] = '0;
        log_bits[e] = '0;
      end
    endfunction

    static function logic [287:0] background(int row, int code, bit polarity);
      logic [287:0] pattern;
      for (int b = 0; b < CODEWORD_BITS; b++) begin
        case (code)
          BACKGROUND_SOLID: pattern[b] = polarity;
          BACKGROUND_CHECKERBOARD: pattern[b] = polarity ^ row[0] ^ b[0];
          BACKGROUND_ROW_STRIPES: pattern[b] = polarity ^ row[0];
          default: pattern[b] = polarity ^ b[0];
        endcase
      end
      return pattern;
    endfunction

    static function logic [63:0] misr_step(logic [63:0] state, logic [287:0] value);
      logic [63:0] fold;
      fold = value[63:0] ^ value[127:64] ^ value[191:128] ^ value[255:192] ^ {32'b0, value[287:256]};
      return {state[62:0], 1'b0} ^ (state[63] ? MISR_POLY : 64'h0) ^ fold;
    endfunction

    function void bist_read(int row, int element, logic [287:0] expected);
      logic [287:0] difference;
      if (!known[row])
        bist_exact = 1'b0;
      misr = misr_step(misr, codeword[row]);
      bist_reads++;
      difference = codeword[row] ^ expected;
      if (difference != 0) begin
        fail = 1'b1;
        if (log_count < FAIL_LOG_DEPTH) begin
          log_row[log_count] = 9'(row);
          log_element[log_count] = 4'(element);
          log_bits[log_count] = difference;
          log_count++;
        end else begin
          overflow = 1'b1;
        end
      end
      note_progress();
    endfunction

    // One element: every row in order, its operations in order at each row
    function void run_element(int element, logic [12:0] setting);
      bit down;
      int code;
      int operations;
      int row;
      down = setting[0];
      code = int'(setting[2:1]);
      operations = int'(setting[4:3]) + 1;
      for (int step = 0; step < ROWS; step++) begin
        row = down ? ROWS - 1 - step : step;
        for (int op = 0; op < operations; op++) begin
          bit is_write;
          bit polarity;
          is_write = setting[6 + 2*op];
          polarity = setting[5 + 2*op];
          if (is_write)
            store(row, background(row, code, polarity));
          else
            bist_read(row, element, background(row, code, polarity));
        end
      end
    endfunction

    static function int element_cycles(logic [12:0] setting);
      return ROWS * (int'(setting[4:3]) + 1);
    endfunction

    // Edge at which BIST takes the bank: the latest of the edge after req_ready fell, the second edge after
    // the last accepted request and the edge after the last read's response
    static function int take_edge(int ready_fall_edge, int last_accept_edge, int last_read_edge);
      int taken;
      taken = ready_fall_edge + TAKE_AFTER_READY_FALL;
      if (last_accept_edge + TAKE_AFTER_ACCEPT > taken)
        taken = last_accept_edge + TAKE_AFTER_ACCEPT;
      if (last_read_edge + TAKE_AFTER_READ > taken)
        taken = last_read_edge + TAKE_AFTER_READ;
      return taken;
    endfunction

    function logic [5:0] status_bits(bit owned);
      return {3'(log_count), overflow, fail, owned};
    endfunction

  endclass

endpackage
