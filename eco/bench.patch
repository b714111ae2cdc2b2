--- a/tb/nse_model_pkg.sv
+++ b/tb/nse_model_pkg.sv
@@ -17,13 +17,15 @@
   localparam logic [11:0] ADDRESS_STATUS = 12'h008;
   localparam logic [11:0] ADDRESS_GROUP_DROPS = 12'h00C;
   localparam logic [11:0] ADDRESS_SWAP_DROPS = 12'h010;
+  localparam logic [11:0] ADDRESS_SWAP_ENABLE = 12'h014;
   localparam logic [11:0] ADDRESS_THRESHOLD = 12'h040;
   localparam logic [11:0] ADDRESS_MEM_SELECT = 12'h080;
   localparam logic [11:0] ADDRESS_MEM_ADDRESS = 12'h084;
   localparam logic [11:0] ADDRESS_MEM_DATA_LOW = 12'h088;
   localparam logic [11:0] ADDRESS_MEM_DATA_HIGH = 12'h08C;
   localparam logic [11:0] ADDRESS_MEM_COMMAND = 12'h090;
-  localparam logic [23:0] ID_BLOCK = 24'h4E5301;
+  localparam logic [23:0] ID_BLOCK = 24'h4E5302;
+  localparam logic [7:0]  SWAP_ENABLE_RESET = 8'hFF;
 
   // memory commands
   localparam int COMMAND_READ = 1;
@@ -245,6 +247,34 @@
     endfunction
   endclass
 
+  // judge edge of lines 2m and 2m + 1 after acceptance, A + R + m + 4, where R is the
+  // read edge of power memory 0: the earliest edge by which every pair's powers,
+  // registered at 5 + floor((29 + 2m) / LANES), are in place at R + m + 1
+  function automatic int judge_offset(int lanes, int pair);
+    int read_edge;
+
+    read_edge = 0;
+    for (int m = 0; m < LINES / 2; m++)
+      if (5 + (29 + 2 * m) / lanes - m - 1 > read_edge) read_edge = 5 + (29 + 2 * m) / lanes - m - 1;
+    return read_edge + pair + 4;
+  endfunction
+
+  // enable of a line at its judge edge
+  localparam int ENABLE_OFF = 0;
+  localparam int ENABLE_ON = 1;
+  localparam int ENABLE_EITHER = 2;
+
+  // A SWAP_ENABLE write as the judge sees it: the old value up to the edge before
+  // the setup phase, either value from there to the end of the transfer, the new
+  // one after it. An open window (finish < 0) has not ended yet, or was cut by an
+  // APB reset and is settled by the next read.
+  typedef struct {
+    longint     start;
+    longint     finish;
+    logic [7:0] old_value;
+    logic [7:0] new_value;
+  } swap_window_t;
+
   // an export word as expected, with the second outcome that a collision allows
   typedef struct {
     logic [63:0] data;
@@ -270,6 +300,8 @@
     logic [8:0]  mem_address;
     logic [31:0] mem_data_low;
     logic [31:0] mem_data_high;
+    logic [7:0]  swap_enable;
+    swap_window_t swap_windows[$];
 
     // memories
     logic [63:0] memory[MEMORIES][WORDS];
@@ -291,9 +323,12 @@
     int          error_im[LINES];
     int          line_bits[LINES];
 
-    // expected outputs
+    // expected outputs; each proposal keeps its line and judge edge, and whether it
+    // leaves is decided against SWAP_ENABLE when the port is checked
     export_word_t exports[$];
     logic [31:0]  proposals[$];
+    int           proposal_line[$];
+    longint       proposal_judge[$];
 
     // counts
     longint      vectors;
@@ -323,6 +358,8 @@
       mem_address = 0;
       mem_data_low = 0;
       mem_data_high = 0;
+      swap_enable = SWAP_ENABLE_RESET;
+      swap_windows.delete();
       for (int m = 0; m < MEMORIES; m++)
         for (int a = 0; a < WORDS; a++)
           memory[m][a] = 0;
@@ -332,7 +369,78 @@
       previous_tone = 0;
       seen_vector = 0;
       exports.delete();
+      forget_proposals();
+    endfunction
+
+    function void forget_proposals();
       proposals.delete();
+      proposal_line.delete();
+      proposal_judge.delete();
+    endfunction
+
+    function void drop_proposal_front();
+      void'(proposals.pop_front());
+      void'(proposal_line.pop_front());
+      void'(proposal_judge.pop_front());
+    endfunction
+
+    // SWAP_ENABLE windows, opened at the setup phase and closed at the end
+    function void swap_write_begin(logic [31:0] data, longint start);
+      swap_window_t window;
+
+      window.start = start;
+      window.finish = -1;
+      window.old_value = (swap_windows.size() > 0) ? swap_windows[$].new_value : swap_enable;
+      window.new_value = data[7:0];
+      swap_windows.push_back(window);
+    endfunction
+
+    function void swap_write_end(longint finish);
+      if (!swap_enable_unsure()) return;
+      swap_windows[$].finish = finish;
+      swap_enable = swap_windows[$].new_value;
+    endfunction
+
+    // a transfer that ended with an error wrote nothing
+    function void swap_write_cancel();
+      if (swap_windows.size() > 0 && swap_windows[$].finish < 0) void'(swap_windows.pop_back());
+    endfunction
+
+    // whether a window is left open by a transfer that an APB reset cut
+    function bit swap_enable_unsure();
+      return swap_windows.size() > 0 && swap_windows[$].finish < 0;
+    endfunction
+
+    // The core finishes a cut write before it takes the next transfer, so a read
+    // settles it for every judge edge after the read's end.
+    function void swap_enable_settle(logic [7:0] value, longint finish);
+      if (!swap_enable_unsure()) return;
+      swap_windows[$].new_value = value;
+      swap_windows[$].finish = finish;
+      swap_enable = value;
+    endfunction
+
+    // The newest window that ended before the oldest pending judge edge is kept,
+    // since later judges may still be compared with it.
+    function void swap_windows_trim();
+      while (swap_windows.size() > 1 && swap_windows[1].finish >= 0 &&
+             (proposals.size() == 0 || swap_windows[1].finish < proposal_judge[0]))
+        void'(swap_windows.pop_front());
+    endfunction
+
+    function int line_enable(int line, longint judge);
+      for (int i = swap_windows.size() - 1; i >= 0; i--) begin
+        if (swap_windows[i].finish >= 0 && judge > swap_windows[i].finish) return swap_windows[i].new_value[line];
+        if (judge >= swap_windows[i].start) begin
+          if (swap_windows[i].old_value[line] == swap_windows[i].new_value[line]) return swap_windows[i].new_value[line];
+          return ENABLE_EITHER;
+        end
+      end
+      return (swap_windows.size() > 0) ? swap_windows[0].old_value[line] : swap_enable[line];
+    endfunction
+
+    function int proposal_enable(int index);
+      return line_enable(proposal_line[index], proposal_judge[index]);
     endfunction
 
     // tone table
@@ -404,6 +512,13 @@
       groups_exported++;
     endfunction
 
+    function void add_proposal(logic [31:0] word, int line, longint accept_cycle);
+      proposals.push_back(word);
+      proposal_line.push_back(line);
+      proposal_judge.push_back(accept_cycle + judge_offset(lanes, line / 2));
+      proposals_made++;
+    endfunction
+
     // one accepted vector; group_done tells that it completed a group
     function void accept(input logic [9:0] tone_bits_in, input logic [223:0] data, input logic [2:0] flags,
                          input longint cycle, output bit group_done);
@@ -490,11 +605,9 @@
           power_updates++;
           if (!eval) continue;
           if (code > remove_threshold[line_bits[l]]) begin
-            proposals.push_back(proposal_word(tone, l, line_bits[l], 1'b0, code));
-            proposals_made++;
+            add_proposal(proposal_word(tone, l, line_bits[l], 1'b0, code), l, cycle);
           end else if (line_bits[l] < 15 && code < add_threshold[line_bits[l]]) begin
-            proposals.push_back(proposal_word(tone, l, line_bits[l], 1'b1, code));
-            proposals_made++;
+            add_proposal(proposal_word(tone, l, line_bits[l], 1'b1, code), l, cycle);
           end
         end
       end
@@ -505,7 +618,7 @@
       logic [11:0] word;
 
       word = {address[11:2], 2'b00};
-      if (word <= ADDRESS_SWAP_DROPS) return 1;
+      if (word <= ADDRESS_SWAP_ENABLE) return 1;
       if (word > ADDRESS_THRESHOLD && word < ADDRESS_MEM_SELECT) return 1;
       if (word >= ADDRESS_MEM_SELECT && word <= ADDRESS_MEM_COMMAND) return 1;
       return 0;
@@ -537,6 +650,7 @@
         ADDRESS_STATUS: data = {30'd0, clearing, order_error};
         ADDRESS_GROUP_DROPS: data = {16'd0, 16'(group_drops)};
         ADDRESS_SWAP_DROPS: data = {16'd0, 16'(swap_drops)};
+        ADDRESS_SWAP_ENABLE: data = {24'd0, swap_enable};
         ADDRESS_MEM_SELECT: data = {28'd0, mem_select};
         ADDRESS_MEM_ADDRESS: data = {23'd0, mem_address};
         ADDRESS_MEM_DATA_LOW: data = mem_data_low;
@@ -583,6 +697,7 @@
         ADDRESS_STATUS: if (data[0]) order_error = 0;
         ADDRESS_GROUP_DROPS: group_drops = 0;
         ADDRESS_SWAP_DROPS: swap_drops = 0;
+        ADDRESS_SWAP_ENABLE: swap_enable = data[7:0];
         ADDRESS_MEM_SELECT: mem_select = data[3:0];
         ADDRESS_MEM_ADDRESS: mem_address = data[8:0];
         ADDRESS_MEM_DATA_LOW: mem_data_low = data;
--- a/tb/nse_tb.sv
+++ b/tb/nse_tb.sv
@@ -111,6 +111,10 @@
   int        lanes = 4;
   int        slot = 9;
 
+  // Proposals that were left out while their line's bit changed may have been dropped
+  // or held back; SWAP_DROPS may exceed the model by that many until it is read.
+  int        swap_drops_slack = 0;
+
   // progress notes with +verbose
   bit verbose = 0;
 
@@ -173,6 +177,7 @@
   always @(negedge rst_n) begin
     core_resets++;
     if (model != null) model.reset();
+    swap_drops_slack = 0;
     last_accept_valid = 0;
     ready_seen = 0;
   end
@@ -227,6 +232,10 @@
       apb_end_data = apb_prdata;
       apb_end_error = apb_pslverr;
       apb_end_cycle = cycle;
+      if (apb_pwrite && {apb_paddr[11:2], 2'b00} == ADDRESS_SWAP_ENABLE) begin
+        if (apb_pslverr) model.swap_write_cancel();
+        else model.swap_write_end(cycle);
+      end
     end
   end
 
@@ -360,29 +369,95 @@
     if (clocks_running && rst_n && swap_valid && swap_ready) check_proposal(swap_data);
   end
 
+  // enables met by the model's proposals: sent, or left out, by the value at their judge edge
+  longint enable_sent[3] = '{0, 0, 0};
+  longint enable_left[3] = '{0, 0, 0};
+  longint judged_after_write = 0;
+  longint judged_before_write = 0;
+
+  // A pair counts for the judge-edge rule when its line's bit changed in a write that
+  // ended between the vector's acceptance and the judge, or began up to 8 edges after it.
+  function automatic void note_enable(int index, int state, bit sent);
+    swap_window_t window;
+    longint judge;
+    int line;
+
+    if (sent) enable_sent[state]++;
+    else enable_left[state]++;
+    if (state == ENABLE_EITHER) return;
+    line = model.proposal_line[index];
+    judge = model.proposal_judge[index];
+    foreach (model.swap_windows[i]) begin
+      window = model.swap_windows[i];
+      if (window.old_value[line] == window.new_value[line]) continue;
+      if (window.finish >= 0 && window.finish < judge && window.finish >= judge - judge_offset(lanes, line / 2))
+        judged_after_write++;
+      if (window.start > judge && window.start <= judge + 8) judged_before_write++;
+    end
+  endfunction
+
+  // Proposals before the one at the port were dropped, unless their line was off.
   function automatic void check_proposal(logic [31:0] word);
     int index;
+    int held_back;
+    int state;
+    int dropped;
 
     index = -1;
+    held_back = -1;
     for (int i = 0; i < model.proposals.size(); i++) begin
-      if (model.proposals[i] == word) begin
+      if (model.proposals[i] != word) continue;
+      if (model.proposal_enable(i) != ENABLE_OFF) begin
         index = i;
         break;
       end
+      if (held_back < 0) held_back = i;
     end
     if (index < 0) begin
-      fail($sformatf("proposal %h (tone %0d line %0d bits %0d add %0d power %h) is not in the model's list%s",
-                     word, word[9:0], word[12:10], word[16:13], word[17], word[31:18],
-                     model.proposals.size() > 0 ? $sformatf(", next expected %h", model.proposals[0]) : ""));
+      if (held_back >= 0)
+        fail($sformatf("proposal %h (tone %0d line %0d) sent, but the line was off at its judge edge, cycle %0d",
+                       word, word[9:0], word[12:10], model.proposal_judge[held_back]));
+      else
+        fail($sformatf("proposal %h (tone %0d line %0d bits %0d add %0d power %h) is not in the model's list%s",
+                       word, word[9:0], word[12:10], word[16:13], word[17], word[31:18],
+                       model.proposals.size() > 0 ? $sformatf(", next expected %h", model.proposals[0]) : ""));
       return;
     end
-    if (index > 0 && expect_no_swap_drops)
-      fail($sformatf("%0d proposals missing before %h with swap_ready high", index, word));
-    for (int i = 0; i <= index; i++) void'(model.proposals.pop_front());
-    model.count_swap_drops(index);
+    dropped = 0;
+    for (int i = 0; i < index; i++) begin
+      state = model.proposal_enable(0);
+      note_enable(0, state, 0);
+      if (state == ENABLE_ON) dropped++;
+      if (state == ENABLE_EITHER) swap_drops_slack++;
+      model.drop_proposal_front();
+    end
+    note_enable(0, model.proposal_enable(0), 1);
+    model.drop_proposal_front();
+    if (dropped > 0 && expect_no_swap_drops)
+      fail($sformatf("%0d proposals missing before %h with swap_ready high", dropped, word));
+    model.count_swap_drops(dropped);
+    model.swap_windows_trim();
     proposals_seen++;
   endfunction
 
+  // what the model still holds when the port has drained
+  function automatic int drop_remaining_proposals();
+    int state;
+    int dropped;
+
+    dropped = 0;
+    while (model.proposals.size() > 0) begin
+      state = model.proposal_enable(0);
+      note_enable(0, state, 0);
+      if (state == ENABLE_ON) dropped++;
+      if (state == ENABLE_EITHER) swap_drops_slack++;
+      model.drop_proposal_front();
+    end
+    model.count_swap_drops(dropped);
+    model.swap_windows_trim();
+    return dropped;
+  endfunction
+
   // handshake patterns of the engine and the loading controller
   int cov_ready_mode = READY_HIGH;
   int swap_ready_mode = READY_HIGH;
@@ -606,6 +681,10 @@
       resets_before = apb_resets;
       ends_before = apb_ends;
       apb_start_cycle = cycle;
+      if (apb_request_write && {apb_request_address[11:2], 2'b00} == ADDRESS_SWAP_ENABLE) begin
+        if (model.swap_enable_unsure()) fail("SWAP_ENABLE written before a read settled the write that an APB reset cut");
+        model.swap_write_begin(apb_request_data, cycle);
+      end
       apb_psel = 1;
       apb_penable = 0;
       apb_pwrite = apb_request_write;
@@ -821,9 +900,23 @@
       if (error) return;
       if (write) begin
         void'(model.write_register(address, data));
+        if ({address[11:2], 2'b00} == ADDRESS_SWAP_DROPS) swap_drops_slack = 0;
         return;
       end
       void'(model.read_register(address, expect_data));
+      if ({address[11:2], 2'b00} == ADDRESS_SWAP_ENABLE && model.swap_enable_unsure()) begin
+        if (read_data[7:0] == model.swap_windows[$].old_value || read_data[7:0] == model.swap_windows[$].new_value) begin
+          model.swap_enable_settle(read_data[7:0], apb_end_cycle);
+          expect_data[7:0] = read_data[7:0];
+        end
+      end
+      if ({address[11:2], 2'b00} == ADDRESS_SWAP_DROPS && compare) begin
+        if (read_data >= expect_data && read_data <= expect_data + 32'(swap_drops_slack)) begin
+          expect_data = read_data;
+          model.swap_drops = int'(read_data);
+        end
+        swap_drops_slack = 0;
+      end
       if ({address[11:2], 2'b00} == ADDRESS_STATUS) begin
         clear_bit = clear_expectation(start_cycle, ready_at_start);
         expect_data[1] = (clear_bit == 2) ? read_data[1] : clear_bit[0];
@@ -961,6 +1054,7 @@
     task automatic quiesce();
       int quiet;
       int waited;
+      int dropped;
 
       cov_ready_mode = READY_HIGH;
       swap_ready_mode = READY_HIGH;
@@ -979,10 +1073,9 @@
           break;
         end
       end
-      if (model.proposals.size() > 0 && expect_no_swap_drops)
-        fail($sformatf("%0d proposals never left the port with swap_ready high", model.proposals.size()));
-      model.count_swap_drops(model.proposals.size());
-      model.proposals.delete();
+      dropped = drop_remaining_proposals();
+      if (dropped > 0 && expect_no_swap_drops)
+        fail($sformatf("%0d proposals never left the port with swap_ready high", dropped));
     endtask
 
     // resets
@@ -1030,6 +1123,23 @@
       reg_check(ADDRESS_STATUS);
     endtask
 
+    // A second test in the same run starts from a core reset, with the stimulus
+    // settings at their defaults and the random numbers of its own seed.
+    task automatic restart_run(int next_seed);
+      quiesce();
+      cov_ready_mode = READY_HIGH;
+      swap_ready_mode = READY_HIGH;
+      gap_percent = 0;
+      gap_max = 3;
+      valid_drop_percent = 0;
+      far_percent = 1;
+      expect_no_swap_drops = 0;
+      for (int l = 0; l < LINES; l++) noise_level[l] = 16;
+      rng = new(next_seed);
+      core_reset(rng.range(2, 20));
+      reg_check(ADDRESS_STATUS);
+    endtask
+
     // reads back a sample of power and covariance words
     task automatic check_memories(int count);
       for (int i = 0; i < count; i++) begin
@@ -2123,10 +2233,350 @@
         check_counters();
       end
     endtask
+
+    // SWAP_ENABLE from here on
+
+    // a vector on which every line has an error, so each line proposes at thresholds of zero
+    function automatic logic [223:0] proposing_vector(int step);
+      logic [223:0] data;
+
+      data = 0;
+      for (int l = 0; l < LINES; l++) data = put_sample(data, l, 32 + 5 + l + step % 3, 32 - 3);
+      return data;
+    endfunction
+
+    task automatic propose_all_lines();
+      set_control(0, 0);
+      set_thresholds(0, 0);
+      mem_fill(SELECT_TONE, {16{4'd2}});
+    endtask
+
+    task automatic swap_enable_check(logic [31:0] expected, string when);
+      logic [31:0] data;
+
+      reg_read(ADDRESS_SWAP_ENABLE, data);
+      if (data != expected) fail($sformatf("SWAP_ENABLE reads %h %s, expected %h", data, when, expected));
+    endtask
+
+    // reset value, read-back through each byte address, ID, no error on 0x014
+    task automatic test_swapregisters();
+      logic [31:0] values[$];
+      logic [31:0] data;
+      logic [31:0] expected;
+      logic [11:0] address;
+      longint seen_before;
+      bit error;
+      bit ended;
+
+      reg_read(ADDRESS_ID, data);
+      if (data[31:8] != 24'h4E5302) fail($sformatf("ID reads %h, the version field must be 02", data));
+      swap_enable_check(32'h0000_00FF, "after the reset");
+
+      values = '{32'hFFFF_FFFF, 32'hFFFF_FF00, 32'h0000_0000, 32'hAAAA_AA55, 32'h5555_55AA, 32'h0000_0100,
+                 32'h8000_0080};
+      for (int l = 0; l < LINES; l++) begin
+        values.push_back(32'(1) << l);
+        values.push_back(~(32'(1) << l));
+      end
+      for (int i = 0; i < 6; i++) values.push_back(rng.next());
+      foreach (values[i]) begin
+        address = ADDRESS_SWAP_ENABLE + 12'(i % 4);
+        apb_access(1, address, values[i], data, error, ended);
+        if (!ended || error) fail($sformatf("write of %h to %h ended with apb_pslverr %0d", values[i], address, error));
+        address = ADDRESS_SWAP_ENABLE + 12'(3 - i % 4);
+        apb_access(0, address, 0, data, error, ended);
+        expected = {24'd0, values[i][7:0]};
+        if (!ended || error) fail($sformatf("read of %h ended with apb_pslverr %0d", address, error));
+        else if (data != expected)
+          fail($sformatf("SWAP_ENABLE reads %h after writing %h, expected %h", data, values[i], expected));
+      end
+
+      // neighbours: SWAP_DROPS keeps its count across a SWAP_ENABLE write, and the reverse
+      propose_all_lines();
+      reg_write(ADDRESS_SWAP_ENABLE, 32'hFF);
+      swap_ready_mode = READY_LOW;
+      wait_cycles(2);
+      for (int v = 0; v < 3; v++) push_vector(300 + v, flag_bits(v == 0, 0, 1), proposing_vector(v));
+      wait_feq_idle();
+      wait_cycles(40);
+      swap_ready_mode = READY_HIGH;
+      quiesce();
+      check_counters();
+      if (slot >= LINES && model.swap_drops != 8)
+        fail($sformatf("SWAP_DROPS is %0d after 24 proposals met a FIFO of 16", model.swap_drops));
+      reg_write(ADDRESS_SWAP_ENABLE, 32'h3C);
+      reg_check(ADDRESS_SWAP_DROPS);
+      reg_write(ADDRESS_SWAP_DROPS, 32'h0);
+      reg_write(ADDRESS_CONTROL, 32'h12);
+      swap_enable_check(32'h3C, "after writes of SWAP_DROPS and CONTROL");
+      check_registers();
+      check_counters();
+      for (int i = 0; i < 4; i++) begin
+        apb_access(1, 12'h018 + 12'(4 * (i % 2)), 32'h0, data, error, ended);
+        apb_access(0, 12'h018 + 12'(4 * (i / 2)), 0, data, error, ended);
+      end
+      swap_enable_check(32'h3C, "after writes to 0x018 and 0x01C");
+
+      // each bit alone lets exactly its own line propose
+      expect_no_swap_drops = lanes < 6;
+      for (int l = 0; l < LINES; l++) begin
+        reg_write(ADDRESS_SWAP_ENABLE, 32'(1) << l);
+        seen_before = proposals_seen;
+        push_vector(310 + l, flag_bits(l == 0, 0, 1), proposing_vector(l));
+        quiesce();
+        if (proposals_seen - seen_before != 1)
+          fail($sformatf("%0d proposals with only line %0d enabled", proposals_seen - seen_before, l));
+      end
+      reg_write(ADDRESS_SWAP_ENABLE, 32'hFF);
+      seen_before = proposals_seen;
+      push_vector(320, flag_bits(1, 0, 1), proposing_vector(0));
+      quiesce();
+      if (proposals_seen - seen_before != LINES)
+        fail($sformatf("%0d proposals with every line enabled", proposals_seen - seen_before));
+      expect_no_swap_drops = 0;
+      check_counters();
+    endtask
+
+    // SWAP_ENABLE written under a steady stream, each pair held to the value at its judge edge
+    task automatic test_swapenable();
+      logic [31:0] value;
+      longint accepted_before;
+      int writes;
+      int reads;
+
+      enable_sent = '{0, 0, 0};
+      enable_left = '{0, 0, 0};
+      judged_after_write = 0;
+      judged_before_write = 0;
+      accepted_before = accepted;
+
+      set_control(0, 0);
+      for (int b = 1; b < 16; b++) set_threshold(b, code_of(300), code_of(300) + 16'd1);
+      mem_fill(SELECT_TONE, tone_word(0));
+      set_noise(4, 30);
+      far_percent = 0;
+      expect_no_swap_drops = lanes < 6;
+      push_tones(0, 299, 1, 0, 1);
+      wait_accepted(accepted + 4);
+
+      // Writes follow each other at random spacings, so their transfers fall at every
+      // point of the slot. Every write changes at least one bit.
+      writes = 0;
+      reads = 0;
+      while (feq_queue.size() > 8) begin
+        case (rng.range(0, 5))
+          0: value = model.swap_enable ^ (32'(1) << rng.range(0, LINES - 1));
+          1: value = ~model.swap_enable;
+          2: value = (model.swap_enable == 8'h00) ? 32'hFF : 32'h00;
+          default: value = rng.next();
+        endcase
+        if (value[7:0] == model.swap_enable) value[0] = ~value[0];
+        reg_write(ADDRESS_SWAP_ENABLE, value);
+        writes++;
+        if (rng.chance(15)) begin
+          reg_check(ADDRESS_SWAP_ENABLE);
+          reads++;
+        end
+        repeat (rng.range(0, 4)) pclk_drive_point();
+      end
+      wait_feq_idle();
+      quiesce();
+      check_counters();
+      check_memories(2);
+
+      $display("swapenable: %0d writes and %0d reads of SWAP_ENABLE over %0d vectors", writes, reads,
+               accepted - accepted_before);
+      $display("swapenable: proposals sent %0d on, %0d either; left out %0d off, %0d either, %0d on",
+               enable_sent[ENABLE_ON], enable_sent[ENABLE_EITHER], enable_left[ENABLE_OFF],
+               enable_left[ENABLE_EITHER], enable_left[ENABLE_ON]);
+      $display("swapenable: %0d pairs judged after a write that ended after their acceptance, %0d judged within 8 edges before a write",
+               judged_after_write, judged_before_write);
+      if (writes < 40) fail($sformatf("only %0d SWAP_ENABLE writes under the stream", writes));
+      if (judged_after_write < 20 || judged_before_write < 20 || enable_left[ENABLE_OFF] < 100)
+        fail("too few pairs met a write for the judge-edge rule");
+    endtask
+
+    // Lines switched off while the proposal FIFO is full. The counts below hold where
+    // a slot is long enough for a vector's eight proposals, so none is left over.
+    task automatic test_swapfifo();
+      logic [31:0] data;
+      longint seen_before;
+      bit exact;
+
+      exact = slot >= LINES;
+      propose_all_lines();
+      swap_ready_mode = READY_LOW;
+      wait_cycles(2);
+
+      // three vectors of eight fill the FIFO and drop 8; with lines 4 to 7 cleared, the
+      // next three drop 12, not 24, and the FIFO still sends all 16 it holds
+      for (int v = 0; v < 3; v++) push_vector(200 + v, flag_bits(v == 0, 0, 1), proposing_vector(v));
+      wait_feq_idle();
+      wait_cycles(40);
+      reg_write(ADDRESS_SWAP_ENABLE, 32'h0F);
+      for (int v = 3; v < 6; v++) push_vector(200 + v, flag_bits(0, 0, 1), proposing_vector(v));
+      wait_feq_idle();
+      wait_cycles(40);
+      reg_read(ADDRESS_SWAP_DROPS, data, 0);
+      if (exact && data != 20)
+        fail($sformatf("SWAP_DROPS reads %0d with lines 4 to 7 off, expected 20 (32 with all on)", data));
+      seen_before = proposals_seen;
+      swap_ready_mode = READY_HIGH;
+      quiesce();
+      if (exact && proposals_seen - seen_before != 16)
+        fail($sformatf("%0d proposals left a full FIFO after lines 4 to 7 were cleared, not 16", proposals_seen - seen_before));
+      check_counters();
+
+      // lines 0 to 3 alone: five vectors fill the FIFO and drop 4, then clearing every
+      // line while it is full drops nothing more
+      reg_write(ADDRESS_SWAP_DROPS, 32'h0);
+      swap_ready_mode = READY_LOW;
+      wait_cycles(2);
+      for (int v = 0; v < 5; v++) push_vector(210 + v, flag_bits(v == 0, 0, 1), proposing_vector(v));
+      wait_feq_idle();
+      wait_cycles(40);
+      reg_write(ADDRESS_SWAP_ENABLE, 32'h00);
+      for (int v = 5; v < 8; v++) push_vector(210 + v, flag_bits(0, 0, 1), proposing_vector(v));
+      wait_feq_idle();
+      wait_cycles(40);
+      reg_read(ADDRESS_SWAP_DROPS, data, 0);
+      if (exact && data != 4)
+        fail($sformatf("SWAP_DROPS reads %0d with lines 0 to 3 on, then none, expected 4 (48 with all on)", data));
+      seen_before = proposals_seen;
+      swap_ready_mode = READY_HIGH;
+      quiesce();
+      if (exact && proposals_seen - seen_before != 16)
+        fail($sformatf("%0d proposals left the FIFO, not 16", proposals_seen - seen_before));
+      check_counters();
+
+      // no line enabled: nothing leaves and nothing is counted
+      seen_before = proposals_seen;
+      for (int v = 0; v < 12; v++) push_vector(220 + v, flag_bits(v == 0, 0, 1), proposing_vector(v));
+      quiesce();
+      if (proposals_seen != seen_before) fail("a proposal left the port with every line off");
+      check_counters();
+
+      // random masks written under traffic while the loading controller stalls
+      set_control(1, 1);
+      set_thresholds(300, 40);
+      set_noise(2, 30);
+      load_tone_table(4, 5);
+      for (int round = 0; round < 2; round++) begin
+        swap_ready_mode = (round == 0) ? READY_LONG_DROPS : READY_RANDOM;
+        push_tones(0, 119, 1, 0, 1);
+        while (feq_queue.size() > 4) begin
+          reg_write(ADDRESS_SWAP_ENABLE, rng.next());
+          repeat (rng.range(0, 12)) pclk_drive_point();
+        end
+        wait_feq_idle();
+        quiesce();
+        check_counters();
+      end
+      swap_enable_check({24'd0, model.swap_enable}, "after the random masks");
+    endtask
+
+    // SWAP_ENABLE across each reset alone, with an access in the first cycle after it
+    task automatic test_swapresets();
+      logic [31:0] data;
+      logic [31:0] value;
+      bit error;
+      bit ended;
+      int tries;
+      int landings[2];
+
+      set_control(0, 0);
+      set_noise(4, 30);
+      load_tone_table(2, 0);
+      set_thresholds(300, 40);
+
+      // APB reset alone in mid-traffic keeps the register, read and then written in
+      // the first pclk cycle after the release
+      reg_write(ADDRESS_SWAP_ENABLE, 32'h5A);
+      push_tones(0, 199, 1, 0, 1);
+      wait_accepted(accepted + 30);
+      apb_reset_assert();
+      apb_access(0, ADDRESS_SWAP_ENABLE, 0, data, error, ended, 1, rng.range(1, 3));
+      if (!ended || error || data != 32'h5A)
+        fail($sformatf("SWAP_ENABLE read in the first cycle after an APB reset: %h, apb_pslverr %0d, expected 0000005a",
+                       data, error));
+      apb_reset_assert();
+      apb_access(1, ADDRESS_SWAP_ENABLE, 32'hC3, data, error, ended, 1, rng.range(1, 3));
+      if (!ended || error) fail("a SWAP_ENABLE write in the first cycle after an APB reset did not end normally");
+      swap_enable_check(32'hC3, "after a write in the first cycle after an APB reset");
+      wait_feq_idle();
+      quiesce();
+      check_counters();
+
+      // APB reset while a SWAP_ENABLE write crosses to the core; it lands whole or not at all
+      landings = '{0, 0};
+      push_tones(200, 399, 0, 0, 1);
+      for (int trial = 0; trial < 8; trial++) begin
+        value = {24'd0, ~model.swap_enable};
+        fork
+          apb_access(1, ADDRESS_SWAP_ENABLE, value, data, error, ended);
+          begin
+            while (!apb_active) #(1.0);
+            apb_reset_assert((1000 + trial * 19000 + rng.range(0, 3000)) / 1000.0);
+          end
+        join
+        apb_access(0, ADDRESS_SWAP_ENABLE, 0, data, error, ended, 1, rng.range(1, 3));
+        if (!ended || error) fail("a read in the first cycle after an APB reset did not end normally");
+        landings[data == value]++;
+      end
+      $display("swapresets: %0d SWAP_ENABLE writes cut by an APB reset landed, %0d did not", landings[1], landings[0]);
+      wait_feq_idle();
+      quiesce();
+      check_counters();
+
+      // core reset alone in mid-traffic returns 0xFF; read, then write, at the first
+      // access that the bridge takes after the release
+      for (int round = 0; round < 2; round++) begin
+        reg_write(ADDRESS_SWAP_ENABLE, (round == 0) ? 32'h00 : 32'h96);
+        push_tones(0, 1023, 1, 0, 1);
+        wait_accepted(accepted + rng.range(30, 60));
+        core_reset_assert();
+        feq_abort = 1;
+        wait_cycles(rng.range(2, 10));
+        tries = 0;
+        fork
+          core_reset_release(rng.chance(50));
+          begin
+            @(posedge rst_n);
+            do begin
+              apb_access(round, ADDRESS_SWAP_ENABLE, 32'h81, data, error, ended);
+              tries++;
+            end while (error && tries < 20);
+            if (error) fail("SWAP_ENABLE still refused 20 transfers after the core reset");
+            if (round == 0 && data != 32'hFF)
+              fail($sformatf("SWAP_ENABLE reads %h at the first access after a core reset, expected 000000ff", data));
+          end
+        join
+        $display("swapresets: round %0d, the access after the core reset took %0d transfers", round, tries);
+        if (round == 1) swap_enable_check(32'h81, "after a write at the first access after a core reset");
+        wait_clear();
+        push_tones(0, 63, 1, 0, 1);
+        quiesce();
+        check_counters();
+      end
+
+      // a core reset pulse shorter than a cycle returns it too
+      reg_write(ADDRESS_SWAP_ENABLE, 32'h24);
+      core_reset_delay_ns = 2.0;
+      core_pulse_ns = 3.0;
+      core_reset_command = 3;
+      while (core_reset_command != 0 || !rst_n) clk_drive_point();
+      wait_clear();
+      swap_enable_check(32'hFF, "after a short core reset");
+      push_tones(64, 95, 1, 0, 1);
+      quiesce();
+      check_counters();
+    endtask
   endclass
 
   // run selection
-  bench runner;
+  bench  runner;
+  string next_name;
+  int    next_seed;
 
   initial begin
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
@@ -2146,7 +2596,21 @@
     clocks_running = 1;
 
     runner.start_run();
-    case (test_name)
+    run_test(test_name);
+
+    // +next=NAME runs a second test after the first, from +next_seed
+    if ($value$plusargs("next=%s", next_name)) begin
+      if (!$value$plusargs("next_seed=%d", next_seed)) next_seed = seed + 1000;
+      $display("run %s, seed %0d, after %s", next_name, next_seed, test_name);
+      runner.restart_run(next_seed);
+      run_test(next_name);
+      test_name = {test_name, "+", next_name};
+    end
+    runner.finish_run();
+  end
+
+  task automatic run_test(string name);
+    case (name)
       "workload": runner.test_workload();
       "backpressure": runner.test_backpressure();
       "tonetable": runner.test_tonetable();
@@ -2158,9 +2622,12 @@
       "resets": runner.test_resets();
       "registers": runner.test_registers();
       "random": runner.test_random();
-      default: fail($sformatf("unknown test %s", test_name));
+      "swapregisters": runner.test_swapregisters();
+      "swapenable": runner.test_swapenable();
+      "swapfifo": runner.test_swapfifo();
+      "swapresets": runner.test_swapresets();
+      default: fail($sformatf("unknown test %s", name));
     endcase
-    runner.finish_run();
-  end
+  endtask
 
 endmodule
