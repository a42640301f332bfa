--- a/model/sbr_model_pkg.sv
+++ b/model/sbr_model_pkg.sv
@@ -315,9 +315,9 @@
     int out_q;
 
     code_set = ch_word[1:0];
-    result.out_tag = ch_word[29:22];
     result.flags = model_flags(rm_word, ch_word, beats.size());
     result.squash = |result.flags;
+    result.out_tag = result.squash ? 8'h00 : ch_word[29:22];     // tag 0 when flagged
     for (int beat = 0; beat < BEATS_PER_TTI; beat++) begin
       result.chip_i[beat] = '0;
       result.chip_q[beat] = '0;
--- a/tb/sbr_tb_pkg.sv
+++ b/tb/sbr_tb_pkg.sv
@@ -15,6 +15,11 @@
   localparam logic [15:0] ADDRESS_CONTEXT = 16'h8000;
   localparam logic [31:0] ID_VALUE = 32'h5342_5200;
 
+  // ID[7:4] is the revision, ID[3:0] the pipeline count.
+  function automatic logic [31:0] id_value(input int revision, input int pipes);
+    return {ID_VALUE[31:8], 4'(revision), 4'(pipes)};
+  endfunction
+
   localparam int RESPONSE_OKAY = 0;
   localparam int RESPONSE_ERROR = 1;
   localparam int RESPONSE_ABORTED = 2;            // hresetn asserted during the transfer
@@ -158,6 +163,7 @@
     logic [63:0] chip_i [BEATS_PER_TTI];
     logic [63:0] chip_q [BEATS_PER_TTI];
     logic [7:0] out_tag;
+    logic [2:0] flags;              // model's {bad context, short, long}
   endclass
 
   // QUEUES OF TTIs
--- a/tb/sbr_tb.sv
+++ b/tb/sbr_tb.sv
@@ -26,8 +26,9 @@
   localparam int CHECK_RESET = 8;
   localparam int CHECK_RATE = 9;
   localparam int CHECK_FIGURES = 10;
-  localparam int CHECK_BENCH = 11;
-  localparam int CHECK_CLASSES = 12;
+  localparam int CHECK_TAGS = 11;
+  localparam int CHECK_BENCH = 12;
+  localparam int CHECK_CLASSES = 13;
 
   // PORTS
   logic clk_core = 1'b0;
@@ -106,6 +107,7 @@
   real watchdog_ns = 1.0e6;
   bit bench_ready = 1'b0;
   bit trace = 1'b0;                              // +trace prints every TTI's start and end
+  int id_revision = 1;                           // +id_revision=N, expected in ID[7:4]
 
   random_source test_random;
   random_source ahb_random;
@@ -151,6 +153,7 @@
       CHECK_RESET: return "reset behaviour";
       CHECK_RATE: return "ingest rate";
       CHECK_FIGURES: return "throughput figures";
+      CHECK_TAGS: return "can_tag against the model";
       default: return "bench bookkeeping";
     endcase
   endfunction
@@ -164,9 +167,10 @@
     return !ok;
   endfunction
 
-  function automatic void complain(input string message);
+  // A message with shown set is printed even past the limit.
+  function automatic void complain(input string message, input bit shown = 1'b0);
     complaints++;
-    if (complaints <= 60)
+    if (complaints <= 60 || shown)
       $display("ERROR %0.3f ns: %s", $realtime, message);
     else if (complaints == 61)
       $display("ERROR further messages suppressed");
@@ -218,6 +222,7 @@
     expected.chip_i = result.chip_i;
     expected.chip_q = result.chip_q;
     expected.out_tag = result.out_tag;
+    expected.flags = result.flags;
     expect_queue[pipe].push(expected);
     item.flags = result.flags;
     item.started = 1'b1;
@@ -344,7 +349,10 @@
   bit in_tti [MAX_PIPES];
   bit unknown_tti [MAX_PIPES];
   int out_beat [MAX_PIPES];
+  int out_tti [MAX_PIPES];                       // TTI number on the pipeline, from 1
   int wrong_beats [MAX_PIPES];
+  int wrong_tags [MAX_PIPES];
+  bit tag_failed [MAX_PIPES];                    // a wrong can_tag already shown
   longint first_quarter [MAX_PIPES];
   longint quarter_cycle = 0;
   bit phase_locked = 1'b0;
@@ -366,12 +374,26 @@
     end
   endfunction
 
+  function automatic string flag_names(input logic [2:0] flags);
+    string names;
+    names = "";
+    if (flags[0])
+      names = "long";
+    if (flags[1])
+      names = {names, names == "" ? "" : " and ", "short"};
+    if (flags[2])
+      names = {names, names == "" ? "" : " and ", "bad context"};
+    return names == "" ? "no flag" : names;
+  endfunction
+
   function automatic void take_chips(input int pipe);
     tti_expect expected;
     logic [63:0] chip_i;
     logic [63:0] chip_q;
     logic [7:0] tag;
     int quarters;
+    string kind;
+    string place;
 
     chip_i = can_chip_i[64*pipe +: 64];
     chip_q = can_chip_q[64*pipe +: 64];
@@ -381,7 +403,9 @@
     if (!in_tti[pipe]) begin
       in_tti[pipe] = 1'b1;
       out_beat[pipe] = 0;
+      out_tti[pipe] = outputs_done[pipe] + 1;
       wrong_beats[pipe] = 0;
+      wrong_tags[pipe] = 0;
       first_quarter[pipe] = quarter_cycle;
       unknown_tti[pipe] = expect_queue[pipe].size() == 0;
       if (failed(CHECK_TTIS, !unknown_tti[pipe])) begin
@@ -398,13 +422,29 @@
     expected = receiving[pipe];
     if (expected != null) begin
       if (failed(CHECK_BEATS, chip_i === expected.chip_i[out_beat[pipe]] &&
-                              chip_q === expected.chip_q[out_beat[pipe]] && tag === expected.out_tag)) begin
+                              chip_q === expected.chip_q[out_beat[pipe]])) begin
         if (wrong_beats[pipe] == 0)
           complain($sformatf("pipe %0d %s beat %0d: chips I %h Q %h tag %h, model I %h Q %h tag %h", pipe,
                              expected.name, out_beat[pipe], chip_i, chip_q, tag, expected.chip_i[out_beat[pipe]],
                              expected.chip_q[out_beat[pipe]], expected.out_tag));
         wrong_beats[pipe]++;
       end
+
+      // The first wrong tag of each pipeline is shown whatever came before.
+      if (failed(CHECK_TAGS, tag === expected.out_tag)) begin
+        if (wrong_tags[pipe] == 0) begin
+          kind = expected.flags != 3'b000 ? "flagged" : "good";
+          if (out_beat[pipe] == 0)
+            place = $sformatf("first beat of the %s TTI on pipe %0d", kind, pipe);
+          else
+            place = $sformatf("beat %0d of the %s TTI on pipe %0d", out_beat[pipe], kind, pipe);
+          complain($sformatf("pipe %0d TTI %0d beat %0d: can_tag 0x%02h, model 0x%02h, %s (%s)", pipe,
+                             out_tti[pipe], out_beat[pipe], tag, expected.out_tag, place, flag_names(expected.flags)),
+                   !tag_failed[pipe]);
+        end
+        tag_failed[pipe] = 1'b1;
+        wrong_tags[pipe]++;
+      end
     end
 
     // last beat
@@ -415,6 +455,9 @@
         if (wrong_beats[pipe] > 0)
           complain($sformatf("pipe %0d %s: %0d of 960 beats differ from the model", pipe, expected.name,
                              wrong_beats[pipe]));
+        if (wrong_tags[pipe] > 0)
+          complain($sformatf("pipe %0d TTI %0d: can_tag differs from the model on %0d of 960 beats", pipe,
+                             out_tti[pipe], wrong_tags[pipe]));
         void'(failed(CHECK_TTIS, 1'b1));
         if (ready_percent[pipe] == 100) begin
           tti_out_measured++;
@@ -732,7 +775,7 @@
   endtask
 
   task automatic check_registers();
-    ahb_read_check(ADDRESS_ID, ID_VALUE + pipes);
+    ahb_read_check(ADDRESS_ID, id_value(id_revision, pipes));
     ahb_read_check(ADDRESS_STATUS, 32'h1, 32'h1);
     for (int pipe = 0; pipe < pipes; pipe++)
       check_pipe_registers(pipe);
@@ -919,6 +962,7 @@
       in_tti[pipe] = 1'b0;
       ready_percent[pipe] = 100;
       outputs_done[pipe] = 0;
+      tag_failed[pipe] = 1'b0;
     end
     for (int kind = 0; kind < CHECK_CLASSES; kind++) begin
       check_passes[kind] = 0;
@@ -947,12 +991,14 @@
 
     // pipelines in the design
     ahb_read(ADDRESS_ID, id);
-    if (failed(CHECK_REGISTERS, id[31:8] === ID_VALUE[31:8] && id[7:0] >= 2 && id[7:0] <= MAX_PIPES)) begin
+    if (failed(CHECK_REGISTERS, id[31:8] === ID_VALUE[31:8] && id[3:0] >= 2 && id[3:0] <= MAX_PIPES)) begin
       complain($sformatf("ID reads 0x%08h", id));
       finish_run();
     end
-    pipes = int'(id[7:0]);
-    $display("RUN %0d pipelines", pipes);
+    pipes = int'(id[3:0]);
+    if (failed(CHECK_REGISTERS, id[7:4] === 4'(id_revision)))
+      complain($sformatf("ID reads 0x%08h, revision %0d, expected revision %0d", id, id[7:4], id_revision));
+    $display("RUN %0d pipelines, revision %0d", pipes, id[7:4]);
   endtask
 
   // RESULT
@@ -995,6 +1041,7 @@
   // TEST PLAN TASKS
   tti_context planned_context [$];
   int planned_pipe [$];
+  int planned_beats [$];
   bit traffic_on = 1'b0;
   int traffic_tags [$];
   int pending_response;
@@ -1227,6 +1274,43 @@
     end_checks();
   endtask
 
+  // Good, flagged and good TTIs back to back on every pipeline, tags 0x21, 0x35 and 0x47. The flagged
+  // TTI is long on pipeline 0, short on 1 and has a bad context on 2. The good TTIs take S = N_data / 6
+  // on 1xSF4, 160 beats, the shortest that the specification allows.
+  task automatic test_flag_sequence();
+    logic [7:0] out_tags [3] = '{8'h21, 8'h35, 8'h47};
+    tti_context context_entry;
+    int kind;
+    int beats;
+
+    for (int pipe = 0; pipe < pipes; pipe++)
+      for (int position = 0; position < 3; position++) begin
+        kind = position == 1 ? pipe % 3 : -1;
+        context_entry = new_context(CODE_1XSF4, kind == 2 ? 2 : 320, pipe % 4);
+        context_entry.out_tag = out_tags[position];
+        context_entry.pack(test_random);
+        planned_context.push_back(context_entry);
+        planned_pipe.push_back(pipe);
+        case (kind)
+          0: beats = 161;
+          1: beats = 1;
+          default: beats = -1;
+        endcase
+        planned_beats.push_back(beats);
+        $display("PLAN pipe %0d %s, %s", pipe, context_entry.describe(),
+                 kind == 0 ? "long (161 beats)" : kind == 1 ? "short (1 beat)" : kind == 2 ? "bad context" : "good");
+      end
+    foreach (planned_context[index])
+      write_context(planned_context[index]);
+    foreach (planned_context[index])
+      send(new_tti(planned_pipe[index], planned_context[index], planned_beats[index]));
+    planned_context.delete();
+    planned_pipe.delete();
+    planned_beats.delete();
+    wait_idle(30000);
+    end_checks();
+  endtask
+
   // Random dec_valid gaps and can_ready on every pipeline, random code sets and lengths.
   task automatic test_backpressure();
     tti_context context_entry;
@@ -1320,7 +1404,7 @@
           else
             ahb_read(context_address(memory, tag, upper), data);
         end
-        default: ahb_read_check(ADDRESS_ID, ID_VALUE + pipes);
+        default: ahb_read_check(ADDRESS_ID, id_value(id_revision, pipes));
       endcase
     end
   endtask
@@ -1342,7 +1426,7 @@
 
     // read-only registers ignore writes
     ahb_write(ADDRESS_ID, 32'h0);
-    ahb_read_check(ADDRESS_ID, ID_VALUE + pipes);
+    ahb_read_check(ADDRESS_ID, id_value(id_revision, pipes));
     ahb_write(ADDRESS_STATUS, 32'h0);
     ahb_read_check(ADDRESS_STATUS, 32'h1, 32'h1);
     ahb_write(tti_count_address(0), 32'hffff_ffff);
@@ -1514,7 +1598,7 @@
     ahb_read(context_address(MEMORY_RM, context_entry.tag, 0), data, RESPONSE_ERROR);
     ahb_write(context_address(MEMORY_CH, context_entry.tag, 1), ~context_entry.ch_word[63:32], RESPONSE_ERROR);
     ahb_read(tti_count_address(1), data, RESPONSE_ERROR);
-    ahb_read_check(ADDRESS_ID, ID_VALUE + pipes);
+    ahb_read_check(ADDRESS_ID, id_value(id_revision, pipes));
     ahb_read_check(ADDRESS_STATUS, 32'h0, 32'h1);
     core_access_at_ahb_release(context_entry.tag);
     wait_cycles(10);
@@ -1666,7 +1750,7 @@
     if (failed(CHECK_RESET, data === old_value || data === new_value))
       complain($sformatf("write cut by hresetn left 0x%08h, neither old nor new", data));
     write_context_half(MEMORY_LC, tag, 1, ahb_random.word());
-    ahb_read_check(ADDRESS_ID, ID_VALUE + pipes);
+    ahb_read_check(ADDRESS_ID, id_value(id_revision, pipes));
     check_context_half(MEMORY_LC, tag, 0);
     check_context_half(MEMORY_RM, tag, 0);
     check_context_half(MEMORY_LC, tag, 1);
@@ -1716,10 +1800,11 @@
   initial begin
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("id_revision=%d", id_revision));
     trace = $test$plusargs("trace");
     test_random = new(64'(seed));
     ahb_random = new(64'(seed) * 8 + 7);
-    $display("RUN test=%s seed=%0d period_ns=%0.4f", test_name, seed, period_ns);
+    $display("RUN test=%s seed=%0d period_ns=%0.4f id_revision=%0d", test_name, seed, period_ns, id_revision);
     start_bench();
     case (test_name)
       "workload": test_workload();
@@ -1732,6 +1817,7 @@
       "core_reset": test_core_reset();
       "ahb_reset": test_ahb_reset();
       "mixed": test_mixed();
+      "flag_sequence": test_flag_sequence();
       default: begin
         void'(failed(CHECK_BENCH, 1'b0));
         complain($sformatf("unknown test %s", test_name));
