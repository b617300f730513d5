diff --git a/tb/btx_tb_pkg.sv b/tb/btx_tb_pkg.sv
index fa7e900..b885372 100644
--- a/tb/btx_tb_pkg.sv
+++ b/tb/btx_tb_pkg.sv
@@ -64,6 +64,11 @@ package btx_tb_pkg;
     return int'(w[207:192]);
   endfunction
 
+  function automatic bit desc_invert(int d);
+    logic [255:0] w = desc_words(d);
+    return w[208];
+  endfunction
+
   function automatic int expect_offset(int e);
     return int'(expect_mem[e][63:32]);
   endfunction
diff --git a/tb/btx_tb_tests.sv b/tb/btx_tb_tests.sv
index 18d32c9..97c766c 100644
--- a/tb/btx_tb_tests.sv
+++ b/tb/btx_tb_tests.sv
@@ -2141,6 +2141,313 @@ package btx_tb_tests_pkg;
       final_checks("discard limit");
     endtask
 
+    // SPECTRAL INVERSION (RELEASE 3.1)
+    // Descriptor word 3 bit 16 (STAGE6 bit 16) exchanges dac_i and dac_q in every sample of its
+    // burst. The case data carries the exchange, so the DAC check compares as before. Each of
+    // these tests follows one of release 3.0's in the same run (see MAIN) and starts from both
+    // resets, as the first one does.
+    task automatic start_again();
+      note($sformatf("%s from both resets", test_name));
+      delay_clear_of_edges(1.0);
+      assert_reset(RESET_BOTH);
+      start_up();
+    endtask
+
+    function automatic void check_flag_mix(input int first, input int last, input string what);
+      int set = 0;
+      int clear = 0;
+      for (int d = first; d <= last; d++)
+        if (desc_valid(d) && desc_invert(d))
+          set++;
+        else if (desc_valid(d))
+          clear++;
+      if (set == 0 || clear == 0)
+        fail($sformatf("%s: the case sends %0d bursts with the flag set and %0d with it clear", what, set, clear));
+    endfunction
+
+    // BACK TO BACK WITH THE FLAG CHANGED, RAMPS, RESERVED BITS
+    // Every descriptor follows the one before with no gap: first at Fs/4, then at Fs/64, then the
+    // two limits in turn, with every change of the flag; then ramps of 1 and 255 samples and
+    // between, with each flag; then bits 63:17 of word 3 all set, clear, at each end and at random.
+    localparam int IP_RAMPS = 22;
+    localparam int IP_RESERVED = 30;
+
+    task automatic test_invert_params();
+      int count = case_count();
+      longint start;
+      logic [255:0] words;
+
+      start_again();
+      check_flag_mix(0, IP_RAMPS - 1, "back to back");
+      check_flag_mix(IP_RAMPS, IP_RESERVED - 1, "ramps");
+      check_flag_mix(IP_RESERVED, count - 1, "reserved bits");
+      load_time(TIME_BASE);
+      command(CTRL_ENABLE, "enable");
+      forget_events(0);
+      mapper_stall_percent = 30;
+      start = now() + 60 * count + 800;
+      for (int d = 0; d < count; d++) begin
+        push_okay(d, start, SEND);
+        start = after(d, start, 0);
+      end
+
+      // the staging keeps the reserved bits as written
+      words = desc_words(count - 1);
+      read_expect(REG_STAGE0 + 12'd24, words[223:192], '1, "STAGE6 with reserved bits");
+      read_expect(REG_STAGE0 + 12'd28, words[255:224], '1, "STAGE7 with reserved bits");
+
+      wait_bursts(int'(start - now()) + 200, "invert_params");
+      fabric_cycles(12);
+      check_events("invert_params");
+      read_expect(REG_LAST_TAG, desc_tag(count - 1), 32'hFFFF, "invert_params LAST_TAG");
+      final_checks("invert_params");
+    endtask
+
+    // THE FLAG ON LATE, INVALID AND FLUSHED DESCRIPTORS
+    // Each descriptor that leaves without a burst has the other flag from the bursts around it,
+    // and leaves while one of them runs or is armed, so its flag must reach neither. The next
+    // burst starts once the dropped symbols are discarded, or its strobes would find none.
+    localparam int ID_OVERLAP = 0;     // 0..5: long burst, a start halfway through it, next burst; twice
+    localparam int ID_INVALID = 6;     // 6..15: burst, three invalid descriptors, next burst; twice
+    localparam int ID_FLUSH = 16;      // 16..25: long burst, three flushed during it, next burst; twice
+    localparam int ID_IDLE = 26;       // 26, 27: flushed while idle; 28: next burst
+    localparam int ID_LATE = 29;       // 29..34: late and next burst, three ways
+    localparam int ID_LAST = 35;       // 35, 36: back to back, each flag
+    localparam int ID_UNDERRUN = 37;   // inverted, with an underrun; 38: next burst
+    localparam int ID_DISABLE = 39;    // 39..43: disabled with two taken and three queued
+
+    task automatic test_invert_discards();
+      longint start;
+      int first;
+
+      start_again();
+      check_flag_mix(0, ID_DISABLE + 4, "invert_discards");
+      load_time(TIME_BASE);
+      command(CTRL_ENABLE, "enable");
+      forget_events(0);
+
+      // START HALFWAY THROUGH A BURST
+      for (int k = 0; k < 2; k++) begin
+        int base = ID_OVERLAP + 3 * k;
+        note("late descriptor with the other flag");
+        start = now() + 1000;
+        push_okay(base, start, SEND);
+        push_okay(base + 1, start + desc_duration(base) / 2, DROP);
+        push_okay(base + 2, after(base, start, 40), SEND);
+        late_expected++;
+        wait_bursts(int'(after(base + 2, after(base, start, 40), 0) - now()) + 300, "late descriptor with the other flag");
+      end
+
+      // INVALID DURING A BURST
+      for (int k = 0; k < 2; k++) begin
+        int base = ID_INVALID + 5 * k;
+        int dropped = 0;
+        note("invalid descriptors with the other flag");
+        start = now() + 1000;
+        push_okay(base, start, SEND);
+        for (int i = 1; i <= 3; i++) begin
+          if (desc_valid(base + i))
+            fail($sformatf("descriptor %0d of the case is valid", base + i));
+          push_okay(base + i, start, DROP);
+          invalid_expected++;
+          dropped += desc_length(base + i);
+        end
+        push_okay(base + 4, after(base, start, dropped + 40), SEND);
+        wait_bursts(int'(after(base + 4, after(base, start, dropped + 40), 0) - now()) + 300, "invalid descriptors with the other flag");
+      end
+
+      // FLUSH DURING A BURST
+      // The armed descriptor, the shadow and one in the queue are flushed.
+      for (int k = 0; k < 2; k++) begin
+        int base = ID_FLUSH + 5 * k;
+        int flushed = 0;
+        note("flushed descriptors with the other flag");
+        start = now() + 1000;
+        first = bursts_started;
+        push_okay(base, start, SEND);
+        for (int i = 1; i <= 3; i++) begin
+          push_okay(base + i, after(base, start, 100 * i), DROP);
+          flushed += desc_length(base + i);
+        end
+        wait_started_sample(first, desc_duration(base) / 3, int'(start - now()) + 2000, "flush burst");
+        command(CTRL_FLUSH, "flush");
+        push_okay(base + 4, after(base, start, flushed + 600), SEND);
+        wait_bursts(desc_duration(base) + desc_duration(base + 4) + 3000, "flushed descriptors with the other flag");
+      end
+
+      // FLUSH WHILE IDLE
+      note("flush while idle");
+      start = now() + 4000;
+      push_okay(ID_IDLE, start, DROP);
+      push_okay(ID_IDLE + 1, after(ID_IDLE, start, 100), DROP);
+      sample_cycles(300);
+      command(CTRL_FLUSH, "flush");
+      push_okay(ID_IDLE + 2, now() + desc_length(ID_IDLE) + desc_length(ID_IDLE + 1) + 800, SEND);
+      wait_bursts(8000, "flush while idle");
+      fabric_cycles(12);
+      check_events("after the flushes");
+      read_status();
+      if (status_level() != 0)
+        fail("LEVEL not 0 after the flushes");
+
+      // LATE: START ALREADY PASSED, ONE SAMPLE TOO CLOSE, PAST A TIME LOAD
+      note("late descriptors");
+      start = now() + desc_length(ID_LATE) + 1000;
+      push_okay(ID_LATE, 0, DROP);
+      push_okay(ID_LATE + 1, start, SEND);
+      push_okay(ID_LATE + 2, after(ID_LATE + 1, start, -1), DROP);
+      push_okay(ID_LATE + 3, after(ID_LATE + 1, start, 30), SEND);
+      late_expected += 2;
+      wait_bursts(int'(after(ID_LATE + 3, after(ID_LATE + 1, start, 30), 0) - now()) + 300, "late descriptors");
+      begin
+        longint start_late = now() + 1500;
+        push_okay(ID_LATE + 4, start_late, DROP);
+        sample_cycles(300);
+        load_time(start_late + 100);
+        late_expected++;
+        push_okay(ID_LATE + 5, now() + desc_length(ID_LATE + 4) + 1000, SEND);
+        wait_bursts(6000, "late past a time load");
+      end
+
+      // BOTH FLAGS AFTERWARDS
+      note("both flags after the discards");
+      start = now() + 1000;
+      push_okay(ID_LAST, start, SEND);
+      push_okay(ID_LAST + 1, after(ID_LAST, start, 0), SEND);
+      wait_bursts(int'(after(ID_LAST + 1, after(ID_LAST, start, 0), 0) - now()) + 300, "both flags afterwards");
+
+      // UNDERRUN IN AN INVERTED BURST
+      // The mapper holds back the symbols from the cut on until the burst has ended, so its
+      // zeros are exchanged with the rest.
+      note("underrun in an inverted burst");
+      first = bursts_finished;
+      start = now() + 1500;
+      push_okay(ID_UNDERRUN, start, SILENT);
+      mapper_append(desc_symbol_offset(ID_UNDERRUN), desc_variant_cut(ID_UNDERRUN));
+      expect_burst(desc_variant(ID_UNDERRUN), ID_UNDERRUN, start);
+      underrun_expected++;
+      wait_finished(first + 1, int'(start - now()) + desc_duration(ID_UNDERRUN) + 500, "underrun burst");
+      mapper_append(desc_symbol_offset(ID_UNDERRUN) + desc_variant_cut(ID_UNDERRUN),
+                    desc_length(ID_UNDERRUN) - desc_variant_cut(ID_UNDERRUN));
+      push_okay(ID_UNDERRUN + 1, now() + desc_length(ID_UNDERRUN) + 800, SEND);
+      wait_bursts(8000, "after the underrun");
+
+      // DISABLE
+      // The armed and shadow descriptors go on with their own flags, and the queued ones are
+      // sent with theirs after ENABLE.
+      note("disable with both flags queued");
+      begin
+        int base = bursts_finished;
+        start = now() + 1500;
+        for (int d = ID_DISABLE; d < ID_DISABLE + 5; d++) begin
+          push_okay(d, start, SEND);
+          start = after(d, start, 0) + (d == ID_DISABLE + 1 ? 4000 : 0);
+        end
+        wait_level(3, "two descriptors taken while enabled");
+        command(CTRL_DISABLE, "disable");
+        wait_finished(base + 2, 6000, "armed and shadow bursts after disable");
+        sample_cycles(200);
+        read_status();
+        if (status_level() != 3)
+          fail($sformatf("LEVEL %0d after the armed and shadow bursts while disabled, expected 3", status_level()));
+        command(CTRL_ENABLE, "enable");
+        wait_bursts(int'(start - now()) + 200, "bursts after enable");
+      end
+      fabric_cycles(12);
+      check_events("invert_discards");
+      final_checks("invert_discards");
+    endtask
+
+    // SAMPLE RESET DURING AN INVERTED BURST AND AT ITS RESTART
+    // A sample reset clears the armed slot and the burst, so the cut burst's flag must not reach
+    // the bursts after it, whichever flag they have.
+    localparam int IR_CUT = 0;       // 0..7: burst cut in mid-burst, one queued, two after the reset; set, then clear
+    localparam int IR_RESTART = 8;   // set, cut around its restart
+    localparam int IR_NEXT = 9;      // 9 clear, 10 set: after each reset around the restart
+    localparam int IR_FABRIC = 11;   // 11..14: inverted burst through a fabric reset, both flags queued
+
+    task automatic test_invert_reset();
+      longint start;
+      int first;
+
+      start_again();
+      check_flag_mix(0, IR_FABRIC + 3, "invert_reset");
+      if (!desc_invert(IR_CUT) || !desc_invert(IR_RESTART))
+        fail("the case's cut bursts do not have the flag set");
+      load_time(TIME_BASE);
+      command(CTRL_ENABLE, "enable");
+      mapper_stall_percent = 10;
+
+      // MID-BURST, WITH ONE MORE QUEUED
+      for (int k = 0; k < 2; k++) begin
+        int base = IR_CUT + 4 * k;
+        string what = $sformatf("sample reset in mid-burst, flag %0d", desc_invert(base));
+        note(what);
+        start = now() + 1000;
+        first = bursts_started;
+        push_okay(base, start, SEND);
+        push_okay(base + 1, after(base, start, 20), SEND);
+        wait_started_sample(first, desc_duration(base) / 2, 8000, what);
+        delay_clear_of_edges(real'($urandom_range(900)) / 100.0 + 0.1);
+        pulse_reset(RESET_SAMPLE);
+        mapper_append(desc_symbol_offset(base + 2), desc_length(base + 2));
+        wait_resync(what);
+        command(CTRL_ENABLE, what);
+        forget_events(0);
+        start = now() + 1000;
+        push_first(base + 2, start, what);
+        push_okay(base + 3, after(base + 2, start, 0), SEND);
+        wait_bursts(int'(after(base + 3, after(base + 2, start, 0), 0) - now()) + 300, what);
+        fabric_cycles(12);
+        check_events(what);
+      end
+
+      // RESET AROUND THE RESTART
+      // The pin falls a quarter, half and three quarters into cycles M - 1, M and M + 1, and at
+      // one of them in each cycle up to M + 19, when the burst has reached the DAC port.
+      note("sample reset around the restart of an inverted burst");
+      for (int j = -1; j <= 19; j++)
+        for (int quarter = 1; quarter <= 3; quarter++)
+          if (j <= 1 || quarter == 1 + (j + 1) % 3) begin
+            real fraction = 0.25 * real'(quarter);
+            string what = $sformatf("sample reset %0.2f cycles into cycle M%s%0d of an inverted burst", fraction, j < 0 ? "" : "+", j);
+            longint match;
+            start = now() + 400;
+            push_okay(IR_RESTART, start, SEND);
+            match = match_cycle(start, sample_cycle + 1000);
+            if (match < 0 || sample_cycle >= match - 1)
+              fail($sformatf("%s: the match cycle is not ahead", what));
+            while (sample_cycle < match - 1)
+              @(negedge bus.clk_sample);
+            delay_clear_of_edges(sample_period * (0.5 + real'(j) + fraction));
+            pulse_reset(RESET_SAMPLE);
+            mapper_append(desc_symbol_offset(IR_NEXT), desc_length(IR_NEXT));
+            wait_resync(what);
+            command(CTRL_ENABLE, what);
+            start = now() + 600;
+            push_first(IR_NEXT, start, what);
+            push_okay(IR_NEXT + 1, after(IR_NEXT, start, 0), SEND);
+            wait_bursts(int'(after(IR_NEXT + 1, after(IR_NEXT, start, 0), 0) - now()) + 300, what);
+          end
+
+      // FABRIC RESET DURING AN INVERTED BURST
+      // The bursts go on, each with its own flag, and the staging is cleared, INVERT included.
+      note("fabric reset during an inverted burst");
+      start = now() + 1000;
+      first = bursts_started;
+      for (int d = IR_FABRIC; d < IR_FABRIC + 4; d++) begin
+        push_okay(d, start, SEND);
+        start = after(d, start, d == IR_FABRIC ? 0 : 60);
+      end
+      wait_started_sample(first, desc_duration(IR_FABRIC) / 3, 6000, "fabric reset burst");
+      fabric_reset_aligned("fabric reset during an inverted burst");
+      read_expect(REG_CTRL, 32'h3, 32'h7, "the engine stays enabled and busy through a fabric reset");
+      wait_bursts(int'(start - now()) + 300, "bursts through the fabric reset");
+      fabric_cycles(12);
+      check_events("after the fabric reset during an inverted burst");
+      final_checks("invert_reset");
+    endtask
+
     // MAIN
     function automatic bit load_cases(string name);
       string folder = "tests/cases";
@@ -2163,47 +2470,71 @@ package btx_tb_tests_pkg;
       return 1;
     endfunction
 
+    // Release 3.1's tests follow three of release 3.0's in the same run, each with its own case,
+    // because sign-off takes at most twelve runs and release 3.0 has twelve.
+    function automatic string follow_on(string test);
+      case (test)
+        "params": return "invert_params";
+        "overlap": return "invert_discards";
+        "sample_reset": return "invert_reset";
+        default: return "";
+      endcase
+    endfunction
+
+    task automatic run_test(string test);
+      test_name = test;
+      if (!load_cases(test))
+        return;
+      case (test)
+        "workload": test_workload();
+        "bus": test_bus();
+        "rates": test_rates();
+        "params": test_params();
+        "overlap": test_overlap();
+        "sample_reset": test_sample_reset();
+        "fabric_reset": test_fabric_reset();
+        "queue_full": test_queue_full();
+        "reset_push": test_reset_push();
+        "reset_random": test_reset_random();
+        "discard_wrap": test_discard_wrap();
+        "invert_params": test_invert_params();
+        "invert_discards": test_invert_discards();
+        "invert_reset": test_invert_reset();
+        default: fail($sformatf("unknown test %s", test));
+      endcase
+    endtask
+
     task automatic main();
       int seed = 1;
       int limit_us = 4000;
       string test = "";
+      string tests;
       if (!$value$plusargs("test=%s", test))
         test = "workload";
-      test_name = test;
       if ($value$plusargs("seed=%d", seed))
         void'($urandom(seed));
       void'($value$plusargs("timeout_us=%d", limit_us));
       fork
         begin
           #(1000.0 * limit_us);
-          fail($sformatf("watchdog: %s still running after %0d us", test, limit_us));
+          fail($sformatf("watchdog: %s still running after %0d us", test_name, limit_us));
           $display("BENCH FAIL");
           $finish;
         end
       join_none
 
-      if (load_cases(test)) begin
-        case (test)
-          "workload": test_workload();
-          "bus": test_bus();
-          "rates": test_rates();
-          "params": test_params();
-          "overlap": test_overlap();
-          "sample_reset": test_sample_reset();
-          "fabric_reset": test_fabric_reset();
-          "queue_full": test_queue_full();
-          "reset_push": test_reset_push();
-          "reset_random": test_reset_random();
-          "discard_wrap": test_discard_wrap();
-          default: fail($sformatf("unknown test %s", test));
-        endcase
+      run_test(test);
+      tests = test;
+      if (follow_on(test) != "") begin
+        run_test(follow_on(test));
+        tests = {test, " and ", follow_on(test)};
       end
 
       phase_walk_report();
       if (bursts_started > 0)
         $display("FIGURE burst_latency_cycles %0d", latency_max);
       $display("%s: %0d bursts checked, %0d of %0d samples matched, %0d sample cycles, %0d errors",
-               test, bursts_finished, samples_matched, samples_scheduled, sample_cycle, errors);
+               tests, bursts_finished, samples_matched, samples_scheduled, sample_cycle, errors);
       if (errors == 0)
         $display("BENCH PASS");
       else
