--- a/model/l2_tile_spec_pkg.sv
+++ b/model/l2_tile_spec_pkg.sv
@@ -71,6 +71,7 @@
   localparam logic [6:0] WIN_STATUS = 7'h00;
   localparam logic [6:0] WIN_CORRECTED = 7'h01;
   localparam logic [6:0] WIN_UNCORRECTABLE = 7'h02;
+  localparam logic [6:0] WIN_ERROR_ROW = 7'h03;
   localparam logic [6:0] WIN_MISR_LOW = 7'h04;
   localparam logic [6:0] WIN_MISR_HIGH = 7'h05;
   localparam logic [6:0] WIN_LOG = 7'h10;
@@ -88,6 +89,7 @@
   localparam int BIST_START_BIT = 8;
   localparam int INJECT_ARMED_BIT = 24;
   localparam int COUNTER_MAX = 65535;
+  localparam int ERROR_ROW_FLAG_BIT = 16;
 
   localparam int BACKGROUND_SOLID = 0;
   localparam int BACKGROUND_CHECKERBOARD = 1;
--- a/model/l2_bank_model_pkg.sv
+++ b/model/l2_bank_model_pkg.sv
@@ -4,6 +4,21 @@
   import l2_tile_spec_pkg::*;
   import l2_ecc_pkg::*;
 
+  localparam int ERROR_HISTORY_DEPTH = 128;
+
+  // A response with an error flag, or a clear of one counter and its flag, with ERROR_ROW after it.
+  // flags[0] marks a response that CORRECTED counts, flags[1] one that UNCORRECTABLE counts.
+  typedef struct {
+    int clock_edge;
+    bit clear;
+    int counter;
+    bit known;
+    logic [8:0] row;
+    logic [1:0] flags;
+    logic [31:0] value;
+    logic [31:0] unknown;
+  } error_entry_t;
+
   class l2_bank_model;
 
     logic [287:0] codeword [ROWS];
@@ -14,6 +29,15 @@
     bit corrected_known;
     bit uncorrectable_known;
 
+    // ERROR_ROW, the bits that reads of unwritten rows leave open, and the entries that led to it in edge
+    // order, from the value before the oldest one kept
+    logic [31:0] error_row;
+    logic [31:0] error_row_unknown;
+    error_entry_t error_history [$];
+    logic [31:0] history_value;
+    logic [31:0] history_unknown;
+    int last_response_edge;
+
     logic [63:0] misr;
     bit fail;
     bit overflow;
@@ -46,6 +70,11 @@
       uncorrectable_count = 0;
       corrected_known = 1'b1;
       uncorrectable_known = 1'b1;
+      error_row = '0;
+      error_row_unknown = '0;
+      error_history.delete();
+      history_value = '0;
+      history_unknown = '0;
       clear_bist();
     endfunction
 
@@ -60,8 +89,12 @@
       known[row] = 1'b1;
     endfunction
 
-    function bit read(int row, output decoded_row_t response);
+    // A read accepted at accept_edge is presented READ_LATENCY edges later, where ERROR_ROW takes it.
+    // Without an edge it is taken as the latest response.
+    function bit read(int row, output decoded_row_t response, input int accept_edge = -1);
       response = decode_row(codeword[row]);
+      note_response(accept_edge < 0 ? last_response_edge : accept_edge + READ_LATENCY, known[row], 9'(row),
+                    response_flags(response));
       if (!known[row]) begin
         corrected_known = 1'b0;
         uncorrectable_known = 1'b0;
@@ -81,6 +114,179 @@
       end
     endfunction
 
+    // ERROR_ROW
+    static function logic [1:0] response_flags(decoded_row_t response);
+      return {response.uncorrectable != 0, response.corrected != 0 && response.uncorrectable == 0};
+    endfunction
+
+    function void note_response(int clock_edge, bit known_row, logic [8:0] row, logic [1:0] flags);
+      error_entry_t entry;
+      if (clock_edge > last_response_edge)
+        last_response_edge = clock_edge;
+      if (known_row && flags == 2'b00)
+        return;
+      entry = '{clock_edge: clock_edge, clear: 1'b0, counter: 0, known: known_row, row: row, flags: flags, value: '0,
+                unknown: '0};
+      add_entry(entry);
+    endfunction
+
+    // A clear of one counter and its flag at the given edge, or without one after every response so far.
+    // The counter restarts from the responses presented at that edge or later.
+    function void clear_counter(int counter, int clock_edge = -1);
+      error_entry_t entry;
+      entry = '{clock_edge: clock_edge < 0 ? last_response_edge + 1 : clock_edge, clear: 1'b1, counter: counter,
+                known: 1'b1, row: '0, flags: '0, value: '0, unknown: '0};
+      add_entry(entry);
+      recount(counter);
+    endfunction
+
+    // Entries keep edge order, with a clear ahead of a response at the same edge, so that the setting of a
+    // flag wins over its clear
+    function void add_entry(error_entry_t entry);
+      int position;
+      position = error_history.size();
+      while (position > 0 && (error_history[position - 1].clock_edge > entry.clock_edge ||
+                              (error_history[position - 1].clock_edge == entry.clock_edge && entry.clear &&
+                               !error_history[position - 1].clear)))
+        position--;
+      error_history.insert(position, entry);
+      replay(position);
+      while (error_history.size() > ERROR_HISTORY_DEPTH) begin
+        history_value = error_history[0].value;
+        history_unknown = error_history[0].unknown;
+        void'(error_history.pop_front());
+      end
+    endfunction
+
+    function void replay(int first);
+      logic [31:0] value;
+      logic [31:0] unknown;
+      value = first == 0 ? history_value : error_history[first - 1].value;
+      unknown = first == 0 ? history_unknown : error_history[first - 1].unknown;
+      for (int i = first; i < error_history.size(); i++) begin
+        apply_entry(error_history[i], value, unknown);
+        error_history[i].value = value;
+        error_history[i].unknown = unknown;
+      end
+      error_row = value;
+      error_row_unknown = unknown;
+    endfunction
+
+    static function void apply_entry(error_entry_t entry, inout logic [31:0] value, inout logic [31:0] unknown);
+      int flag;
+      if (entry.clear) begin
+        flag = ERROR_ROW_FLAG_BIT + entry.counter;
+        value[flag] = 1'b0;
+        unknown[flag] = 1'b0;
+        return;
+      end
+
+      // An unwritten row answers with undefined flags, which may take ROW and set either flag or not
+      if (!entry.known) begin
+        unknown[8:0] = '1;
+        for (int flag_bit = ERROR_ROW_FLAG_BIT; flag_bit < ERROR_ROW_FLAG_BIT + 2; flag_bit++)
+          if (unknown[flag_bit] || !value[flag_bit])
+            unknown[flag_bit] = 1'b1;
+        return;
+      end
+      value[8:0] = entry.row;
+      unknown[8:0] = '0;
+      for (int f = 0; f < 2; f++) begin
+        if (entry.flags[f]) begin
+          value[ERROR_ROW_FLAG_BIT + f] = 1'b1;
+          unknown[ERROR_ROW_FLAG_BIT + f] = 1'b0;
+        end
+      end
+    endfunction
+
+    // A counter after its last clear: the responses at or after the clear's edge
+    function void recount(int counter);
+      int last_clear;
+      int count;
+      bit count_known;
+      last_clear = -1;
+      foreach (error_history[i])
+        if (error_history[i].clear && error_history[i].counter == counter)
+          last_clear = i;
+      count = 0;
+      count_known = 1'b1;
+      for (int i = last_clear + 1; i < error_history.size(); i++) begin
+        if (error_history[i].clear)
+          continue;
+        if (!error_history[i].known)
+          count_known = 1'b0;
+        else if (error_history[i].flags[counter] && count < COUNTER_MAX)
+          count++;
+      end
+      if (counter == 0) begin
+        corrected_count = count;
+        corrected_known = count_known;
+      end else begin
+        uncorrectable_count = count;
+        uncorrectable_known = count_known;
+      end
+    endfunction
+
+    function int count_after_clear(int counter, int clock_edge);
+      int count;
+      count = 0;
+      foreach (error_history[i])
+        if (!error_history[i].clear && error_history[i].known && error_history[i].clock_edge >= clock_edge &&
+            error_history[i].flags[counter])
+          count++;
+      return count;
+    endfunction
+
+    // First edge of a span at which a clear of one counter leaves the given count, or -1
+    function int clear_edge_for(int counter, int count, int first_edge, int last_edge);
+      for (int candidate = first_edge; candidate <= last_edge; candidate++)
+        if (count_after_clear(counter, candidate) == count)
+          return candidate;
+      return -1;
+    endfunction
+
+    function int last_error_edge();
+      for (int i = error_history.size() - 1; i >= 0; i--)
+        if (!error_history[i].clear)
+          return error_history[i].clock_edge;
+      return -1;
+    endfunction
+
+    // A read takes its two halves in two cycles somewhere between the edges given, so each half must be
+    // one that ERROR_ROW held in that span
+    function bit error_row_held(logic [31:0] value, int first_edge, int last_edge);
+      logic [31:0] held [$];
+      logic [31:0] open [$];
+      logic [31:0] current;
+      logic [31:0] current_unknown;
+      logic [31:0] half_mask;
+      bit found;
+      current = history_value;
+      current_unknown = history_unknown;
+      foreach (error_history[i]) begin
+        if (error_history[i].clock_edge > last_edge)
+          break;
+        if (error_history[i].clock_edge > first_edge) begin
+          held.push_back(current);
+          open.push_back(current_unknown);
+        end
+        current = error_history[i].value;
+        current_unknown = error_history[i].unknown;
+      end
+      held.push_back(current);
+      open.push_back(current_unknown);
+      for (int half = 0; half < 2; half++) begin
+        half_mask = 32'h0000_FFFF << (16 * half);
+        found = 1'b0;
+        foreach (held[k])
+          if (((value ^ held[k]) & ~open[k] & half_mask) === 32'h0)
+            found = 1'b1;
+        if (!found)
+          return 1'b0;
+      end
+      return 1'b1;
+    endfunction
+
     // BIST collar
     function logic [4:0] result_bits();
       return {3'(log_count), overflow, fail};
--- a/model/l2_tile_model_pkg.sv
+++ b/model/l2_tile_model_pkg.sv
@@ -84,8 +84,8 @@
       bank[b].store(row, value);
     endfunction
 
-    function bit mission_read(int b, int row, output decoded_row_t response);
-      return bank[b].read(row, response);
+    function bit mission_read(int b, int row, output decoded_row_t response, input int accept_edge = -1);
+      return bank[b].read(row, response, accept_edge);
     endfunction
 
     // A started program runs on each bank once that bank has been taken
@@ -242,6 +242,10 @@
         result.value = bank[b].uncorrectable_count;
         result.unknown = bank[b].uncorrectable_known ? 32'h0 : 32'h0000_FFFF;
       end
+      else if (offset == WIN_ERROR_ROW) begin
+        result.value = bank[b].error_row;
+        result.unknown = bank[b].error_row_unknown;
+      end
       else if (offset == WIN_MISR_LOW)
         result.value = bank[b].misr[31:0];
       else if (offset == WIN_MISR_HIGH)
@@ -265,6 +269,17 @@
       return result;
     endfunction
 
+    // ERROR_ROW moves with every mission read that carries an error, so a read of it is checked against
+    // the values it held between the edges given
+    function bit is_error_row(logic [9:0] address);
+      return address >= REG_BANK_WINDOW && address < REG_BANK_WINDOW + BANKS * BANK_WINDOW_STRIDE &&
+             int'(address - REG_BANK_WINDOW) % BANK_WINDOW_STRIDE == int'(WIN_ERROR_ROW);
+    endfunction
+
+    function bit error_row_read_ok(logic [9:0] address, logic [31:0] value, int first_edge, int last_edge);
+      return bank[int'(address - REG_BANK_WINDOW) / BANK_WINDOW_STRIDE].error_row_held(value, first_edge, last_edge);
+    endfunction
+
     // A read that a running program leaves open: the address is one whose value moves with the program
     function bit program_open(logic [9:0] address);
       int b;
@@ -277,7 +292,8 @@
         return 1'b0;
       b = int'(address - REG_BANK_WINDOW) / BANK_WINDOW_STRIDE;
       offset = int'(address - REG_BANK_WINDOW) % BANK_WINDOW_STRIDE;
-      if (!bist_running_banks[b] || offset == int'(WIN_CORRECTED) || offset == int'(WIN_UNCORRECTABLE))
+      if (!bist_running_banks[b] || offset == int'(WIN_CORRECTED) || offset == int'(WIN_UNCORRECTABLE) ||
+          offset == int'(WIN_ERROR_ROW))
         return 1'b0;
       return read_window(b, 7'(offset)).exists;
     endfunction
@@ -364,14 +380,10 @@
         int offset;
         b = int'(address - REG_BANK_WINDOW) / BANK_WINDOW_STRIDE;
         offset = int'(address - REG_BANK_WINDOW) % BANK_WINDOW_STRIDE;
-        if (offset == int'(WIN_CORRECTED)) begin
-          bank[b].corrected_count = 0;
-          bank[b].corrected_known = 1'b1;
-        end
-        if (offset == int'(WIN_UNCORRECTABLE)) begin
-          bank[b].uncorrectable_count = 0;
-          bank[b].uncorrectable_known = 1'b1;
-        end
+        if (offset == int'(WIN_CORRECTED))
+          bank[b].clear_counter(0);
+        if (offset == int'(WIN_UNCORRECTABLE))
+          bank[b].clear_counter(1);
       end
     endfunction
 
