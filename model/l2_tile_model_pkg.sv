// Reference model of the tile: four banks, error injection, March sequencer and registers
package l2_tile_model_pkg;

  import l2_tile_spec_pkg::*;
  import l2_ecc_pkg::*;
  import l2_bank_model_pkg::*;

  typedef struct {
    bit exists;
    logic [31:0] value;
    logic [31:0] unknown;
  } register_read_t;

  class l2_tile_model;

    l2_bank_model bank [BANKS];

    // Ring side
    logic [31:0] rate;
    logic [31:0] capture;

    // Core side
    logic [3:0] bist_banks;
    logic [3:0] bist_length;
    logic [12:0] element [MAX_ELEMENTS];
    bit bist_busy;
    bit bist_done;
    logic [3:0] bist_running_banks;

    logic [8:0] inject_first;
    logic [8:0] inject_second;
    bit inject_double;
    logic [1:0] inject_bank;
    bit inject_armed;
    int injections_used;

    function new();
      for (int b = 0; b < BANKS; b++)
        bank[b] = new();
      ring_reset();
      core_reset();
    endfunction

    // In test mode a ring reset leaves RATE and CAPTURE as they are
    function void ring_reset(bit test_mode = 1'b0);
      if (test_mode)
        return;
      rate = '0;
      capture = CAPTURE_RESET;
    endfunction

    // A core reset stops a running program, so the rows it was walking are lost
    function void core_reset();
      for (int b = 0; b < BANKS; b++) begin
        if (bist_busy && bist_running_banks[b])
          bank[b].forget_contents();
        bank[b].core_reset();
      end
      bist_banks = '0;
      bist_length = '0;
      for (int i = 0; i < MAX_ELEMENTS; i++)
        element[i] = '0;
      bist_busy = 1'b0;
      bist_done = 1'b0;
      bist_running_banks = '0;
      inject_first = '0;
      inject_second = '0;
      inject_double = 1'b0;
      inject_bank = '0;
      inject_armed = 1'b0;
    endfunction

    // Mission access
    function void mission_write(int b, int row, logic [255:0] data);
      logic [287:0] value;
      value = encode_row(data);
      if (inject_armed && int'(inject_bank) == b) begin
        value[inject_first] = ~value[inject_first];
        if (inject_double)
          value[inject_second] = ~value[inject_second];
        inject_armed = 1'b0;
        injections_used++;
      end
      bank[b].store(row, value);
    endfunction

    function bit mission_read(int b, int row, output decoded_row_t response);
      return bank[b].read(row, response);
    endfunction

    // A started program runs on each bank once that bank has been taken
    function void start_program(logic [3:0] banks);
      bist_banks = banks;
      bist_running_banks = banks;
      bist_busy = 1'b1;
      bist_done = 1'b0;
    endfunction

    function void run_bank_program(int b);
      bank[b].begin_program();
      for (int e = 0; e <= int'(bist_length); e++)
        bank[b].run_element(e, element[e]);
    endfunction

    function void end_program();
      bist_busy = 1'b0;
      bist_done = 1'b1;
      bist_running_banks = '0;
    endfunction

    function int program_cycles();
      int cycles;
      cycles = 0;
      for (int e = 0; e <= int'(bist_length); e++)
        cycles += ROWS * (int'(element[e][4:3]) + 1);
      return cycles;
    endfunction

    // Cycles from the edge at which the last selected bank is taken to the edge at which req_ready rises
    function int release_cycles();
      int cycles;
      cycles = RELEASE_CYCLES;
      for (int e = 0; e <= int'(bist_length); e++)
        cycles += l2_bank_model::element_cycles(element[e]) + ELEMENT_GAP_CYCLES;
      return cycles;
    endfunction

    // Ring packets
    static function bit takes_packet(logic [7:0] header);
      return header[7:4] == NODE_ADDRESS && (header[3:2] == KIND_READ || header[3:2] == KIND_WRITE);
    endfunction

    static function int packet_length(logic [1:0] kind);
      case (kind)
        KIND_READ: return 2;
        KIND_WRITE: return 6;
        KIND_RESPONSE: return 5;
        default: return 2;
      endcase
    endfunction

    static function void request_bytes(logic [1:0] kind, logic [9:0] address, logic [31:0] data,
                                       ref logic [7:0] bytes [$]);
      bytes.delete();
      bytes.push_back({NODE_ADDRESS, kind, address[9:8]});
      bytes.push_back(address[7:0]);
      if (kind == KIND_WRITE)
        for (int i = 0; i < 4; i++)
          bytes.push_back(data[8*i +: 8]);
    endfunction

    static function logic [7:0] response_header(logic [1:0] status);
      return {NODE_ADDRESS, KIND_RESPONSE, status};
    endfunction

    // Status of a packet served in the core, or while the core is in reset
    function logic [1:0] response_status(logic [9:0] address, bit core_in_reset);
      register_read_t result;
      if (is_ring_side(address))
        return STATUS_OK;
      if (core_in_reset)
        return STATUS_RESET;
      result = read_register(address);
      return result.exists ? STATUS_OK : STATUS_NOREG;
    endfunction

    function bit is_ring_side(logic [9:0] address);
      return address == REG_RATE || address == REG_CAPTURE;
    endfunction

    function logic [31:0] inject_value();
      return {7'b0, inject_armed, 2'b0, inject_bank, 1'b0, inject_double, inject_second, inject_first};
    endfunction

    function logic [31:0] bist_status_value();
      logic [3:0] fails;
      logic [3:0] overflows;
      for (int b = 0; b < BANKS; b++) begin
        fails[b] = bank[b].fail;
        overflows[b] = bank[b].overflow;
      end
      return {20'b0, overflows, fails, 2'b0, bist_done, bist_busy};
    endfunction

    // Value of a register read, with the bits that a running program leaves open
    function register_read_t read_register(logic [9:0] address);
      register_read_t result;
      result.exists = 1'b1;
      result.value = '0;
      result.unknown = '0;
      if (address == REG_ID)
        result.value = ID_VALUE;
      else if (address == REG_RATE)
        result.value = rate;
      else if (address == REG_CAPTURE)
        result.value = capture;
      else if (address == REG_BIST_CTRL)
        result.value = {28'b0, bist_banks};
      else if (address == REG_BIST_STATUS) begin
        result.value = bist_status_value();
        if (bist_busy)
          result.unknown = {20'b0, bist_running_banks, bist_running_banks, 4'b0011};
        for (int b = 0; b < BANKS; b++)
          if (!bank[b].bist_exact) begin
            result.unknown[4 + b] = 1'b1;
            result.unknown[8 + b] = 1'b1;
          end
      end
      else if (address == REG_BIST_LENGTH)
        result.value = {28'b0, bist_length};
      else if (address == REG_INJECT)
        result.value = inject_value();
      else if (address >= REG_ELEMENT && address < REG_ELEMENT + MAX_ELEMENTS)
        result.value = {19'b0, element[address - REG_ELEMENT]};
      else if (address >= REG_BANK_WINDOW && address < REG_BANK_WINDOW + BANKS * BANK_WINDOW_STRIDE)
        result = read_window(int'(address - REG_BANK_WINDOW) / BANK_WINDOW_STRIDE,
                             7'(int'(address - REG_BANK_WINDOW) % BANK_WINDOW_STRIDE));
      else
        result.exists = 1'b0;
      return result;
    endfunction

    function register_read_t read_window(int b, logic [6:0] offset);
      register_read_t result;
      bit running;
      int entry;
      int part;
      running = bist_busy && bist_running_banks[b];
      result.exists = 1'b1;
      result.value = '0;
      result.unknown = (running || !bank[b].bist_exact) ? 32'hFFFF_FFFF : 32'h0;
      if (offset == WIN_STATUS) begin
        result.value = {26'b0, bank[b].status_bits(running)};
        if (!running)
          result.unknown = bank[b].bist_exact ? 32'h0 : 32'h0000_003E;
      end
      else if (offset == WIN_CORRECTED) begin
        result.value = bank[b].corrected_count;
        result.unknown = bank[b].corrected_known ? 32'h0 : 32'h0000_FFFF;
      end
      else if (offset == WIN_UNCORRECTABLE) begin
        result.value = bank[b].uncorrectable_count;
        result.unknown = bank[b].uncorrectable_known ? 32'h0 : 32'h0000_FFFF;
      end
      else if (offset == WIN_MISR_LOW)
        result.value = bank[b].misr[31:0];
      else if (offset == WIN_MISR_HIGH)
        result.value = bank[b].misr[63:32];
      else if (offset >= WIN_LOG && int'(offset) < int'(WIN_LOG) + FAIL_LOG_DEPTH * WIN_LOG_STRIDE) begin
        entry = (int'(offset) - int'(WIN_LOG)) / WIN_LOG_STRIDE;
        part = (int'(offset) - int'(WIN_LOG)) % WIN_LOG_STRIDE;
        if (part > LOG_BIT_WORDS)
          result.exists = 1'b0;
        else if (entry >= bank[b].log_count)
          result.value = '0;
        else if (part == 0)
          result.value = {12'b0, bank[b].log_element[entry], 7'b0, bank[b].log_row[entry]};
        else
          result.value = bank[b].log_bits[entry][32*(part-1) +: 32];
      end
      else
        result.exists = 1'b0;
      if (!result.exists)
        result.unknown = '0;
      return result;
    endfunction

    // A read that a running program leaves open: the address is one whose value moves with the program
    function bit program_open(logic [9:0] address);
      int b;
      int offset;
      if (!bist_busy)
        return 1'b0;
      if (address == REG_BIST_STATUS)
        return 1'b1;
      if (address < REG_BANK_WINDOW || address >= REG_BANK_WINDOW + BANKS * BANK_WINDOW_STRIDE)
        return 1'b0;
      b = int'(address - REG_BANK_WINDOW) / BANK_WINDOW_STRIDE;
      offset = int'(address - REG_BANK_WINDOW) % BANK_WINDOW_STRIDE;
      if (!bist_running_banks[b] || offset == int'(WIN_CORRECTED) || offset == int'(WIN_UNCORRECTABLE))
        return 1'b0;
      return read_window(b, 7'(offset)).exists;
    endfunction

    // Each value must be one that the bank held before the program, or one it passes on its way to the end.
    // A window register is read as two half-words in successive cycles, so each half is checked alone.
    function bit program_read_ok(logic [9:0] address, logic [31:0] value);
      int b;
      int offset;
      int entry;
      int part;
      logic [31:0] prior;
      logic [31:0] final_value;
      if (address == REG_BIST_STATUS) begin
        if (value[1:0] == 2'b10)
          return value === ((bist_status_value() & ~32'h3) | 32'h2);
        if (value[1:0] != 2'b01 || value[31:12] != 0 || value[3:2] != 0)
          return 1'b0;
        for (b = 0; b < BANKS; b++) begin
          if (!bist_running_banks[b]) begin
            if (value[4 + b] !== bank[b].fail || value[8 + b] !== bank[b].overflow)
              return 1'b0;
          end else if (bank[b].bist_exact) begin
            if (value[4 + b] && !bank[b].fail && !bank[b].prior_status[0])
              return 1'b0;
            if (value[8 + b] && !bank[b].overflow && !bank[b].prior_status[1])
              return 1'b0;
          end
        end
        return 1'b1;
      end
      b = int'(address - REG_BANK_WINDOW) / BANK_WINDOW_STRIDE;
      offset = int'(address - REG_BANK_WINDOW) % BANK_WINDOW_STRIDE;
      if (!bank[b].bist_exact)
        return 1'b1;
      if (offset == int'(WIN_STATUS))
        return value[31:6] == 0 && bank[b].status_seen.exists(value[5:1]);
      if (offset == int'(WIN_MISR_LOW))
        return bank[b].misr_seen[0].exists(value[15:0]) && bank[b].misr_seen[1].exists(value[31:16]);
      if (offset == int'(WIN_MISR_HIGH))
        return bank[b].misr_seen[2].exists(value[15:0]) && bank[b].misr_seen[3].exists(value[31:16]);
      entry = (offset - int'(WIN_LOG)) / WIN_LOG_STRIDE;
      part = (offset - int'(WIN_LOG)) % WIN_LOG_STRIDE;
      final_value = read_window(b, 7'(offset)).value;
      if (entry >= bank[b].prior_count)
        prior = '0;
      else if (part == 0)
        prior = {12'b0, bank[b].prior_element[entry], 7'b0, bank[b].prior_row[entry]};
      else
        prior = bank[b].prior_bits[entry][32*(part-1) +: 32];
      for (int half = 0; half < 2; half++)
        if (value[16*half +: 16] !== 16'h0 && value[16*half +: 16] !== prior[16*half +: 16] &&
            value[16*half +: 16] !== final_value[16*half +: 16])
          return 1'b0;
      return 1'b1;
    endfunction

    // Effect of a register write that the core performs
    function void write_register(logic [9:0] address, logic [31:0] data);
      if (address == REG_RATE)
        rate = data & RATE_MASK;
      else if (address == REG_CAPTURE)
        capture = data & CAPTURE_MASK;
      else if (address == REG_BIST_CTRL) begin
        if (!bist_busy) begin
          bist_banks = data[3:0];
          if (data[BIST_START_BIT])
            start_program(data[3:0]);
        end
      end
      else if (address == REG_BIST_LENGTH)
        bist_length = data[3:0];
      else if (address == REG_INJECT) begin
        inject_first = data[8:0];
        inject_second = data[17:9];
        inject_double = data[18];
        inject_bank = data[21:20];
        inject_armed = data[INJECT_ARMED_BIT];
      end
      else if (address >= REG_ELEMENT && address < REG_ELEMENT + MAX_ELEMENTS)
        element[address - REG_ELEMENT] = data[12:0];
      else if (address >= REG_BANK_WINDOW && address < REG_BANK_WINDOW + BANKS * BANK_WINDOW_STRIDE) begin
        int b;
        int offset;
        b = int'(address - REG_BANK_WINDOW) / BANK_WINDOW_STRIDE;
        offset = int'(address - REG_BANK_WINDOW) % BANK_WINDOW_STRIDE;
        if (offset == int'(WIN_CORRECTED)) begin
          bank[b].corrected_count = 0;
          bank[b].corrected_known = 1'b1;
        end
        if (offset == int'(WIN_UNCORRECTABLE)) begin
          bank[b].uncorrectable_count = 0;
          bank[b].uncorrectable_known = 1'b1;
        end
      end
    endfunction

  endclass

endpackage
