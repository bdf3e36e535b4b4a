--- a/tb/dmc_ddr2_model.sv
+++ b/tb/dmc_ddr2_model.sv
@@ -51,6 +51,7 @@
     line_address_t line;
     int beat;
     bit error;
+    cycle_mask_t mask;
   } return_t;
 
   // Configuration, set by the bench
@@ -100,6 +101,7 @@
   line_event_t write_done_events[$];
   line_event_t first_row_events[$];
   mode_register_t mode_registers[$];
+  data_error_t data_errors[$];
 
   // Counters
   longint cycle;
@@ -111,8 +113,6 @@
   int refresh_total;
   int errors;
   int reported;
-  bit error_line_valid;
-  line_address_t error_line;
   bit phyupd_active;
   int phyupd_hold;
   int phyupd_wait;
@@ -254,6 +254,12 @@
     return 1;
   endfunction
 
+  function automatic bit pop_data_error(output data_error_t event_value);
+    if (data_errors.size() == 0) return 0;
+    event_value = data_errors.pop_front();
+    return 1;
+  endfunction
+
   // A CAS whose data enables or returned data are still to come
   function automatic bit data_in_flight();
     int window;
@@ -322,8 +328,6 @@
     refresh_total = 0;
     errors = 0;
     reported = 0;
-    error_line_valid = 0;
-    error_line = '0;
     phyupd_active = 0;
     phyupd_hold = 0;
     phyupd_wait = 0;
@@ -623,11 +627,13 @@
           item.when = cycle + phy_delay;
           item.data = stored(cas.line, item.beat);
           item.error = 0;
+          item.mask = '0;
           if (inject_mask.exists(cas.line)) begin
             for (int w = 0; w < 4; w++) begin
               word_mask_t mask;
               mask = inject_mask[cas.line][39*(4*item.beat + w) +: 39];
               item.data[40*w +: 39] = item.data[40*w +: 39] ^ mask;
+              item.mask[39*w +: 39] = mask;
               if (mask != 0) item.error = 1;
             end
           end
@@ -675,10 +681,7 @@
       dfi_rddata <= item.data;
       dfi_rddata_valid <= '1;
       if (item.beat == 0) first_row_events.push_back('{cycle: cycle + 1, line: item.line});
-      if (item.error) begin
-        error_line_valid = 1;
-        error_line = item.line;
-      end
+      if (item.error && rst_n === 1'b1) data_errors.push_back('{cycle: cycle + 1, line: item.line, mask: item.mask});
     end
     else begin
       if (returns.size() != 0 && returns[0].when <= cycle) begin
--- a/tb/dmc_model.sv
+++ b/tb/dmc_model.sv
@@ -8,6 +8,7 @@
   // Word mask layout: data bits [31:0], check bits c0..c6 at [38:32]
   typedef logic [38:0] word_mask_t;
   typedef logic [16*39-1:0] line_mask_t;
+  typedef logic [4*39-1:0] cycle_mask_t;
 
   localparam logic [1:0] RESP_OKAY = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
@@ -206,6 +207,13 @@
     line_address_t line;
   } line_event_t;
 
+  // DFI read data cycle with an error, at the clk cycle in which the DFI input register takes it
+  typedef struct {
+    longint cycle;
+    line_address_t line;
+    cycle_mask_t mask;
+  } data_error_t;
+
   typedef struct {
     longint cycle;
     bit [1:0] ranks;
@@ -287,6 +295,20 @@
     bit critical;
   } read_expect_t;
 
+  typedef struct {
+    longint cycle;
+    line_address_t line;
+    int corrected;
+    int uncorrectable;
+  } ecc_event_t;
+
+  // ECC registers as software reads them
+  typedef struct {
+    int corrected;
+    int uncorrected;
+    logic [31:0] address;
+  } ecc_registers_t;
+
   class dmc_model;
     // Line versions in AW acceptance order, from the initial contents on
     line_data_t history[line_address_t][$];
@@ -304,6 +326,12 @@
     int corrected_expected;
     int uncorrected_expected;
 
+    // ECC_ADDRESS of A1 and B1, and the error cycles since the last clear or core reset
+    line_address_t address_line;
+    bit address_valid;
+    bit address_held;
+    ecc_event_t ecc_events[$];
+
     function new();
       errors = 0;
       reported = 0;
@@ -311,6 +339,7 @@
       writes_done = 0;
       corrected_expected = 0;
       uncorrected_expected = 0;
+      ecc_clear();
     endfunction
 
     function void fail(input string message);
@@ -340,6 +369,81 @@
       end
     endfunction
 
+    // ECC_ADDRESS: each data cycle with an error writes its line until one with an
+    // uncorrectable word, whose line and [1] are then held
+    function void take_error(input ecc_event_t entry);
+      if (address_held || entry.corrected + entry.uncorrectable == 0) return;
+      address_line = entry.line;
+      address_valid = 1;
+      address_held = entry.uncorrectable != 0;
+    endfunction
+
+    function void data_error(input data_error_t error);
+      ecc_event_t entry;
+      entry.cycle = error.cycle;
+      entry.line = error.line;
+      entry.corrected = 0;
+      entry.uncorrectable = 0;
+      for (int w = 0; w < 4; w++) begin
+        logic [31:0] result;
+        int outcome;
+        outcome = decode_word('0, error.mask[39*w +: 39], result);
+        if (outcome == 1) entry.corrected++;
+        if (outcome == 2) entry.uncorrectable++;
+      end
+      ecc_events.push_back(entry);
+      take_error(entry);
+    endfunction
+
+    function logic [31:0] ecc_address();
+      return {2'b0, address_line, 4'b0, address_held, address_valid};
+    endfunction
+
+    function void ecc_clear();
+      corrected_expected = 0;
+      uncorrected_expected = 0;
+      address_line = '0;
+      address_valid = 0;
+      address_held = 0;
+      ecc_events.delete();
+    endfunction
+
+    // Registers after a clear that reached the core with the data cycle of boundary: that
+    // cycle's errors and all before it are gone, later ones count
+    function ecc_registers_t after_clear(input longint boundary);
+      ecc_registers_t result;
+      line_address_t line;
+      bit valid;
+      bit held;
+      result.corrected = 0;
+      result.uncorrected = 0;
+      line = '0;
+      valid = 0;
+      held = 0;
+      foreach (ecc_events[i]) begin
+        if (ecc_events[i].cycle <= boundary) continue;
+        result.corrected += ecc_events[i].corrected;
+        result.uncorrected += ecc_events[i].uncorrectable;
+        if (!held) begin
+          line = ecc_events[i].line;
+          valid = 1;
+          held = ecc_events[i].uncorrectable != 0;
+        end
+      end
+      if (result.corrected > 65535) result.corrected = 65535;
+      if (result.uncorrected > 65535) result.uncorrected = 65535;
+      result.address = {2'b0, line, 4'b0, held, valid};
+      return result;
+    endfunction
+
+    // An error cycle taken by the DFI input register at cycle, if any: 0 none, 1 corrected only, 2 uncorrectable
+    function int error_at(input longint cycle);
+      foreach (ecc_events[i]) begin
+        if (ecc_events[i].cycle == cycle) return ecc_events[i].uncorrectable != 0 ? 2 : 1;
+      end
+      return 0;
+    endfunction
+
     // AW handshake
     function void write_accepted(input int tag, input logic [7:0] id, input bit line_request, input bit stored, input line_address_t line, input line_data_t data, input int beats);
       write_expect_t entry;
@@ -507,8 +611,10 @@
       return writes.size();
     endfunction
 
-    // Core reset: outstanding transfers are lost, and so are posted writes not yet in the DRAM
+    // Core reset: outstanding transfers are lost, and so are posted writes not yet in the DRAM.
+    // The ECC registers live in the clk domain and clear.
     function void core_reset(input line_address_t lost[$]);
+      ecc_clear();
       for (int i = 0; i < 256; i++) begin
         reads[i].delete();
       end
--- a/tb/tb_sussex_dmc.sv
+++ b/tb/tb_sussex_dmc.sv
@@ -247,6 +247,7 @@
   function automatic void process_events();
     handshake_t handshake;
     line_event_t line_event;
+    data_error_t data_error;
     while (u_master.pop_aw_event(handshake)) begin
       if (handshake.line_request && handshake.stored) begin
         pending_writes[line_rank(handshake.line)][line_bank(handshake.line)]++;
@@ -340,6 +341,7 @@
         write_lines_done++;
       end
     end
+    while (u_ddr.pop_data_error(data_error)) u_master.model.data_error(data_error);
     while (u_ddr.pop_first_row(line_event)) begin
       if (cycle - core_reset_cycle > 64) u_master.first_row(line_event.line, line_event.cycle);
     end
@@ -677,6 +679,7 @@
       @(negedge clk);
       process_events();
       rst_n = 0;
+      u_ddr.data_errors.delete();
       foreach (pending_write_lines[line]) lost.push_back(line);
       u_master.core_reset(lost);
       clear_tracking();
@@ -727,23 +730,16 @@
                   32'hffff_ffff, {what, ": ECC_CORRECTED"});
       lite_expect(REG_ECC_UNCORRECTED, u_master.model.uncorrected_expected > 65535 ? 32'hffff : 32'(u_master.model.uncorrected_expected),
                   32'hffff_ffff, {what, ": ECC_UNCORRECTED"});
-      if (u_ddr.error_line_valid) begin
-        lite_expect(REG_ECC_ADDRESS, {2'b0, u_ddr.error_line, 5'b0, 1'b1}, 32'h3fff_ffc1, {what, ": ECC_ADDRESS"});
-      end
-      else begin
-        lite_expect(REG_ECC_ADDRESS, 32'h0, 32'h1, {what, ": ECC_ADDRESS valid"});
-      end
+      lite_expect(REG_ECC_ADDRESS, u_master.model.ecc_address(), 32'h3fff_ffc3, {what, ": ECC_ADDRESS"});
     endtask
 
     task automatic clear_ecc();
       lite_write(REG_ECC_CLEAR, 32'h1, RESP_OKAY_LITE);
       tick(16);
-      u_master.model.corrected_expected = 0;
-      u_master.model.uncorrected_expected = 0;
-      u_ddr.error_line_valid = 0;
+      u_master.model.ecc_clear();
       lite_expect(REG_ECC_CORRECTED, 32'h0, 32'hffff, "ECC_CORRECTED after ECC_CLEAR");
       lite_expect(REG_ECC_UNCORRECTED, 32'h0, 32'hffff, "ECC_UNCORRECTED after ECC_CLEAR");
-      lite_expect(REG_ECC_ADDRESS, 32'h0, 32'h1, "ECC_ADDRESS valid after ECC_CLEAR");
+      lite_expect(REG_ECC_ADDRESS, 32'h0, 32'h3fff_ffc3, "ECC_ADDRESS after ECC_CLEAR");
     endtask
 
     task automatic wait_writes_done(input int count, input int timeout, input string what);
@@ -2330,6 +2326,219 @@
       traffic_on = 1;
       tick(1500);
     endtask
+
+    // One line read on its own, then the ECC registers against the model
+    task automatic read_checked(input line_address_t line, input string what);
+      void'(read_line(8'h50, line, 4'd0));
+      drain(4000, what);
+      check_ecc_registers(what);
+    endtask
+
+    // ECC_CLEAR in the cycle of an error. Errors up to the cycle in which the clear reaches
+    // the core are gone and later ones count. That cycle is a fixed latency after the clear's
+    // AXI4-Lite handshake, which the bench does not know, so each latency in a window is tried
+    // and one of them must explain every trial in all three registers. A stream of lines with
+    // errors in its data cycles moves past the clear one cycle further in each trial. Both
+    // the handshake and the stream keep to a grid of two clk cycles, so the stream has an
+    // uncorrectable word in an odd and in an even data cycle.
+    task automatic clear_sweep();
+      localparam int TRIALS = 40;
+      localparam int EARLIEST = -16;
+      line_address_t stream[6];
+      bit counters_fit[64];
+      bit all_fit[64];
+      string mismatch[64];
+      int met[64];
+      int met_uncorrectable[64];
+      int survivors;
+      int first;
+      int last;
+      foreach (stream[i]) begin
+        line_mask_t mask;
+        int bit_index;
+        stream[i] = make_line(1, 14'h0aaa, 6'(8 + i), 3'(i));
+        mask = '0;
+        for (int w = 0; w < 16; w++) mask[39*w + random.below(39)] = 1'b1;
+        // Two bits in word 0 of beat 3 of the second line and of beat 2 of the fourth, whose
+        // beat 3 is clean, so that the next error cycle is of another line
+        if (i == 1 || i == 3) begin
+          bit_index = random.below(38);
+          mask[39*(i == 1 ? 12 : 8) +: 39] = '0;
+          mask[39*(i == 1 ? 12 : 8) + bit_index] = 1'b1;
+          mask[39*(i == 1 ? 12 : 8) + bit_index + 1] = 1'b1;
+        end
+        if (i == 3) mask[39*12 +: 4*39] = '0;
+        u_ddr.inject(stream[i], mask);
+        u_master.model.inject(stream[i], mask);
+      end
+      foreach (counters_fit[k]) begin
+        counters_fit[k] = 1;
+        all_fit[k] = 1;
+        mismatch[k] = "";
+        met[k] = 0;
+        met_uncorrectable[k] = 0;
+      end
+
+      for (int trial = 0; trial < TRIALS; trial++) begin
+        longint handshake;
+        logic [31:0] corrected;
+        logic [31:0] uncorrected;
+        logic [31:0] address;
+        clear_ecc();
+        foreach (stream[i]) void'(read_line(8'(i), stream[i], 4'd0));
+        tick(trial);
+        write_started(REG_ECC_CLEAR, 32'h1);
+        handshake = u_lite.last_request_cycle;
+        drain(4000, "clear sweep");
+        lite_read(REG_ECC_CORRECTED, corrected);
+        lite_read(REG_ECC_UNCORRECTED, uncorrected);
+        lite_read(REG_ECC_ADDRESS, address);
+        process_events();
+        foreach (counters_fit[k]) begin
+          ecc_registers_t want;
+          longint boundary;
+          if (!counters_fit[k]) continue;
+          boundary = handshake + EARLIEST + k;
+          want = u_master.model.after_clear(boundary);
+          if (corrected != 32'(want.corrected) || uncorrected != 32'(want.uncorrected)) begin
+            counters_fit[k] = 0;
+            all_fit[k] = 0;
+            continue;
+          end
+          if ((address & 32'h3fff_ffc3) != want.address && all_fit[k]) begin
+            all_fit[k] = 0;
+            mismatch[k] = $sformatf("clear sweep trial %0d: ECC_ADDRESS reads %08h, expected %08h with the clear taking effect %0d cycles after its handshake",
+                                    trial, address, want.address, EARLIEST + k);
+          end
+          case (u_master.model.error_at(boundary))
+            1: met[k]++;
+            2: begin
+              met[k]++;
+              met_uncorrectable[k]++;
+            end
+            default: begin
+            end
+          endcase
+        end
+      end
+
+      survivors = 0;
+      first = -1;
+      last = -1;
+      foreach (all_fit[k]) begin
+        if (!all_fit[k]) continue;
+        survivors++;
+        if (first < 0) first = k;
+        last = k;
+      end
+      if (survivors == 0) begin
+        string reason;
+        reason = "clear sweep: no latency of the clear explains ECC_CORRECTED and ECC_UNCORRECTED in every trial";
+        foreach (counters_fit[k]) begin
+          if (counters_fit[k]) begin
+            reason = mismatch[k];
+            break;
+          end
+        end
+        fail(reason);
+      end
+      else begin
+        $display("clear sweep: %0d trials, clear taking effect %0d to %0d cycles after its handshake, error cycles met %0d, uncorrectable %0d",
+                 TRIALS, EARLIEST + first, EARLIEST + last, met[first], met_uncorrectable[first]);
+        for (int k = first; k <= last; k++) begin
+          if (all_fit[k] && met_uncorrectable[k] == 0) begin
+            fail($sformatf("clear sweep: no trial put the uncorrectable data cycle in the clear's cycle (latency %0d)", EARLIEST + k));
+            break;
+          end
+        end
+      end
+      foreach (stream[i]) begin
+        u_ddr.clear_injection(stream[i]);
+        u_master.model.clear_injection(stream[i]);
+      end
+      clear_ecc();
+    endtask
+
+    // Error address of the metal revisions: held uncorrectable address, clears and resets
+    task automatic test_ecc_address();
+      line_address_t lines[5];
+      line_mask_t masks[5];
+      int beat;
+      bring_up(TIMING_RESET, 4'd8, 0);
+      traffic_defaults();
+
+      // Corrected words only, both kinds in one data cycle, and an uncorrectable word only
+      foreach (lines[i]) begin
+        lines[i] = make_line(0, 14'h1500 + 14'(i), 6'(random.below(64)), 3'(i));
+        masks[i] = '0;
+      end
+      masks[0][39*random.below(16) + random.below(39)] = 1'b1;
+      masks[1][39*random.below(4) + random.below(39)] = 1'b1;
+      masks[1][39*(12 + random.below(4)) + 32 + random.below(7)] = 1'b1;
+      beat = random.below(4);
+      masks[2][39*(4*beat) + random.below(39)] = 1'b1;
+      masks[2][39*(4*beat + 2) + 3] = 1'b1;
+      masks[2][39*(4*beat + 2) + 17] = 1'b1;
+      masks[3][39*random.below(16) +: 2] = 2'b11;
+      masks[4][39*random.below(16) + random.below(39)] = 1'b1;
+      foreach (lines[i]) begin
+        u_ddr.inject(lines[i], masks[i]);
+        u_master.model.inject(lines[i], masks[i]);
+      end
+
+      // Nothing held: each error writes its line
+      check_ecc_registers("no error yet");
+      read_checked(lines[0], "corrected error");
+      read_checked(lines[1], "later corrected errors");
+      read_checked(lines[2], "corrected and uncorrectable words in one data cycle");
+      if (u_master.model.ecc_address() !== {2'b0, lines[2], 6'b000011}) fail("ECC_ADDRESS of the model does not hold the uncorrectable line");
+
+      // Held: later errors of either kind count and leave the address
+      read_checked(lines[3], "uncorrectable error while held");
+      read_checked(lines[4], "corrected error while held");
+      read_checked(lines[1], "corrected errors while held");
+
+      // ECC_CLEAR while held, then the next errors are taken again
+      clear_ecc();
+      read_checked(lines[4], "corrected error after ECC_CLEAR");
+      read_checked(lines[3], "uncorrectable error after ECC_CLEAR");
+      read_checked(lines[0], "corrected error after the uncorrectable one");
+
+      // rst_ctl_n alone in mid-traffic, with errors on the way: the held address stays
+      traffic_on = 1;
+      tick(300 + random.below(200));
+      foreach (lines[i]) void'(read_line(8'h58 + 8'(i), lines[i], 4'd0));
+      control_reset(8 + random.below(12));
+      lite_expect(REG_ECC_ADDRESS, u_master.model.ecc_address(), 32'hffff_ffff, "first read after rst_ctl_n alone");
+      tick(300);
+      drain(20000, "errors over rst_ctl_n");
+      check_ecc_registers("after rst_ctl_n alone");
+      program_timing(timing, qos_threshold);
+
+      // rst_n alone in mid-traffic, with errors on the way: all three registers read 0
+      traffic_on = 1;
+      tick(300 + random.below(200));
+      foreach (lines[i]) void'(read_line(8'h58 + 8'(i), lines[i], 4'd0));
+      tick(random.below(24));
+      core_reset(8 + random.below(16));
+      lite_expect(REG_ECC_ADDRESS, 32'h0, 32'hffff_ffff, "first read after rst_n alone");
+      check_ecc_registers("after rst_n alone");
+      recover_from_core_reset(0);
+      read_checked(lines[1], "corrected errors after rst_n");
+      read_checked(lines[2], "uncorrectable error after rst_n");
+      read_checked(lines[4], "corrected error held after rst_n");
+      foreach (lines[i]) begin
+        u_ddr.clear_injection(lines[i]);
+        u_master.model.clear_injection(lines[i]);
+      end
+
+      clear_sweep();
+      traffic_defaults();
+      traffic_on = 1;
+      tick(500);
+      drain(20000, "traffic after the ECC tests");
+      check_ecc_registers("end of ecc_address");
+    endtask
   endclass
 
   bench_sequence bench;
@@ -2399,6 +2608,7 @@
       "ordering": bench.test_ordering();
       "random": bench.test_random();
       "queues": bench.test_queues();
+      "ecc_address": bench.test_ecc_address();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
