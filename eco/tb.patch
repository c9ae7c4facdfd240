diff --git a/tb/tnr_tb.sv b/tb/tnr_tb.sv
--- a/tb/tnr_tb.sv
+++ b/tb/tnr_tb.sv
@@ -194,12 +194,29 @@
       report($sformatf("%s: %s expected %0h actual %0h", where, field, expected, actual));
   endfunction
 
-  // trace files
-  function automatic string case_folder();
+  // cases of the run: +case=NAME, and +then=NAME for a second case that runs
+  // after the first from a new power-up of both clock domains; +traces=DIR
+  // is the folder of the case folders (default tests/cases)
+  string case_names[$];
+  int current_case = 0;
+  real case_start = 0.0;
+  real watchdog_end;
+
+  function automatic void read_cases();
     string name;
     if (!$value$plusargs("case=%s", name))
       stop_run("no +case=NAME given");
-    return {"tests/cases/", name};
+    case_names.push_back(name);
+    if ($value$plusargs("then=%s", name))
+      case_names.push_back(name);
+  endfunction
+
+  // trace files
+  function automatic string case_folder(int index);
+    string traces;
+    if (!$value$plusargs("traces=%s", traces))
+      traces = "tests/cases";
+    return {traces, "/", case_names[index]};
   endfunction
 
   function automatic int open_trace(string folder, string name);
@@ -515,7 +532,7 @@
     end
   endfunction
 
-  function automatic void finish_run(string folder, int out_file);
+  function automatic void finish_run(string name, string folder, int out_file, bit last);
     logic [67:0] expected;
     run_end = $realtime;
     if (read_line(out_file, "core_out.hex", 16, 64, expected))
@@ -528,7 +545,7 @@
 
     $display("case %s: %0d core cycles, %0d ring cycles, frames %0d on m_wb and %0d on m_dm, %0d pairs matched, %0d ring requests",
              folder, core_lines, ring_lines, frames_checked[0], frames_checked[1], pairs_matched, requests_answered);
-    if (folder == "tests/cases/workload") begin
+    if (name == "workload") begin
       if (lines_measured == 0)
         report("no complete line accepted on s_pix");
       else
@@ -537,7 +554,7 @@
 
     if (errors != 0)
       stop_run(errors == 1 ? "1 error" : $sformatf("%0d errors", errors));
-    else
+    else if (last)
       $display("BENCH PASS");
   endfunction
 
@@ -684,60 +701,73 @@
     logic [67:0] stimulus;
     logic [67:0] expected;
     ring_outputs_t seen;
+    real start;
 
-    clk_ring = 0;
-    ring_drive = '0;
-    ring_drive_last = '0;
-    ring_seen_last = '0;
-    ring_sampled = 0;
-    ring_sampled_before = 0;
-    ring_reset_last = 1;
-    ring_kept = '0;
-    ring_in_second = 0;
-    ring_out_second = 0;
-    ring_in_header = '0;
-    ring_out_header = '0;
-    ring_lines = 0;
-    ring_trace_ended = 0;
-    ring_trace_end = 0.0;
-    requests_answered = 0;
-
-    #(RING_FIRST_RISE);
-    folder = case_folder();
-    in_file = open_trace(folder, "ring_in.hex");
-    out_file = open_trace(folder, "ring_out.hex");
-
-    for (int cycle = 0; !failed; cycle++) begin
-      #(RING_FIRST_RISE + RING_PERIOD * cycle - $realtime);
-      clk_ring = 1;
-      ring_sampled_before = ring_sampled;
-      ring_sampled = rst_ring_n;
-
-      #(RING_PERIOD / 2.0);
+    for (int index = 0; !failed; index++) begin
+      // the core side moves current_case on once the case before has ended and
+      // sets case_start first; the ring side keeps its own copy, since the
+      // core side may change case_start while a ring cycle is in flight
+      wait (current_case == index);
+      start = case_start;
       clk_ring = 0;
-      if (ring_trace_ended)
-        continue;
+      ring_drive = '0;
+      ring_drive_last = '0;
+      ring_seen_last = '0;
+      ring_sampled = 0;
+      ring_sampled_before = 0;
+      ring_reset_last = 1;
+      ring_kept = '0;
+      ring_in_second = 0;
+      ring_out_second = 0;
+      ring_in_header = '0;
+      ring_out_header = '0;
+      ring_packets.delete();
+      ring_lines = 0;
+      ring_trace_ended = 0;
+      ring_trace_end = 0.0;
+      requests_answered = 0;
+
+      #(start + RING_FIRST_RISE - $realtime);
+      folder = case_folder(index);
+      in_file = open_trace(folder, "ring_in.hex");
+      out_file = open_trace(folder, "ring_out.hex");
+
+      for (int cycle = 0; !failed; cycle++) begin
+        #(start + RING_FIRST_RISE + RING_PERIOD * cycle - $realtime);
+        if (current_case != index)
+          break;
+        clk_ring = 1;
+        ring_sampled_before = ring_sampled;
+        ring_sampled = rst_ring_n;
+
+        #(RING_PERIOD / 2.0);
+        clk_ring = 0;
+        if (ring_trace_ended)
+          continue;
+
+        if (!read_line(in_file, "ring_in.hex", 9, 34, stimulus)) begin
+          if (read_line(out_file, "ring_out.hex", 9, 34, expected))
+            report("ring_out.hex has more lines than ring_in.hex");
+          ring_trace_ended = 1;
+          ring_trace_end = $realtime;
+          ring_drive = '0;
+          continue;
+        end
+        if (!read_line(out_file, "ring_out.hex", 9, 34, expected)) begin
+          stop_run($sformatf("ring_out.hex ends at line %0d, before ring_in.hex", cycle));
+          break;
+        end
 
-      if (!read_line(in_file, "ring_in.hex", 9, 34, stimulus)) begin
-        if (read_line(out_file, "ring_out.hex", 9, 34, expected))
-          report("ring_out.hex has more lines than ring_in.hex");
-        ring_trace_ended = 1;
-        ring_trace_end = $realtime;
-        ring_drive = '0;
-        continue;
+        seen = ring_seen;
+        check_ring(cycle, ring_outputs_t'(expected[35:0]), seen);
+        ring_drive_last = ring_drive;
+        ring_drive = ring_inputs_t'(stimulus[35:0]);
+        ring_monitor(cycle, seen);
+        ring_seen_last = seen;
+        ring_lines++;
       end
-      if (!read_line(out_file, "ring_out.hex", 9, 34, expected)) begin
-        stop_run($sformatf("ring_out.hex ends at line %0d, before ring_in.hex", cycle));
-        break;
-      end
-
-      seen = ring_seen;
-      check_ring(cycle, ring_outputs_t'(expected[35:0]), seen);
-      ring_drive_last = ring_drive;
-      ring_drive = ring_inputs_t'(stimulus[35:0]);
-      ring_monitor(cycle, seen);
-      ring_seen_last = seen;
-      ring_lines++;
+      $fclose(in_file);
+      $fclose(out_file);
     end
   end
 
@@ -753,75 +783,98 @@
     errors = 0;
     failed = 0;
     clk_core = 0;
-    core_drive = '0;
-    core_drive_last = '0;
-    core_seen_last = '0;
-    core_held = 1;
-    core_release = -INIT_CYCLES - 2;
-    wb_kept = '0;
-    dm_kept = '0;
-    line_open = 0;
-    line_first = 0;
-    line_beats = 0;
-    lines_measured = 0;
-    lowest_hundredths = 0;
-    pairs_matched = 0;
-    frame_sizes = {RESET_FRAME_SIZE};
-    for (int stream = 0; stream < 2; stream++) begin
-      frame_open[stream] = 0;
-      frame_skipped[stream] = 0;
-      row_beats[stream] = 0;
-      row_length[stream] = 0;
-      frame_rows[stream] = 0;
-      frames_checked[stream] = 0;
-    end
-
     if (!$value$plusargs("period_ns=%f", core_period))
       core_period = 9.52;
-    folder = case_folder();
-
-    // run length and watchdog
-    in_file = open_trace(folder, "core_in.hex");
-    core_lines = 0;
-    while (read_line(in_file, "core_in.hex", 17, 66, stimulus))
-      core_lines++;
-    $fclose(in_file);
-    if (core_lines == 0)
-      stop_run($sformatf("%s/core_in.hex is empty", folder));
-    in_file = open_trace(folder, "core_in.hex");
-    out_file = open_trace(folder, "core_out.hex");
-
-    if (!$value$plusargs("watchdog_ns=%f", watchdog_ns))
-      watchdog_ns = core_period * (core_lines + 64);
+    read_cases();
+    watchdog_end = 0.0;
     fork
-      begin
-        #(watchdog_ns);
-        stop_run($sformatf("watchdog, run not finished after %0.2f ns", watchdog_ns));
+      forever begin
+        if ($realtime >= watchdog_end && watchdog_end > 0.0)
+          stop_run($sformatf("watchdog, run not finished after %0.2f ns", watchdog_ns));
+        #(watchdog_end > $realtime ? watchdog_end - $realtime : 1.0);
       end
     join_none
 
-    for (int cycle = 0; cycle < core_lines; cycle++) begin
-      #(core_period * (cycle + 0.5) - $realtime);
-      clk_core = 1;
-
-      #(core_period * (cycle + 1) - $realtime);
-      clk_core = 0;
-      void'(read_line(in_file, "core_in.hex", 17, 66, stimulus));
-      if (!read_line(out_file, "core_out.hex", 16, 64, expected)) begin
-        stop_run($sformatf("core_out.hex ends at line %0d, before core_in.hex", cycle));
-        break;
+    for (int index = 0; index < case_names.size() && !failed; index++) begin
+      // a later case starts two ring periods on, once the ring side has stopped,
+      // from a new power-up: both resets rise for 1 ns and then follow its traces
+      if (index > 0) begin
+        case_start = $realtime + 2.0 * RING_PERIOD;
+        watchdog_end = case_start + RING_PERIOD;
+        current_case = index;
+        #(case_start - $realtime);
+        reset_rise = 1'b1;
+        fork
+          #1 reset_rise = 1'b0;
+        join_none
+      end
+      core_drive = '0;
+      core_drive_last = '0;
+      core_seen_last = '0;
+      core_held = 1;
+      core_release = -INIT_CYCLES - 2;
+      wb_kept = '0;
+      dm_kept = '0;
+      line_open = 0;
+      line_first = 0;
+      line_beats = 0;
+      lines_measured = 0;
+      lowest_hundredths = 0;
+      pairs_matched = 0;
+      frame_sizes = {RESET_FRAME_SIZE};
+      wb_pairs.delete();
+      dm_pairs.delete();
+      for (int stream = 0; stream < 2; stream++) begin
+        frame_open[stream] = 0;
+        frame_skipped[stream] = 0;
+        row_beats[stream] = 0;
+        row_length[stream] = 0;
+        frame_rows[stream] = 0;
+        frames_checked[stream] = 0;
       end
 
-      seen = core_seen;
-      check_core(cycle, core_outputs_t'(expected[63:0]), seen);
-      core_drive_last = core_drive;
-      core_drive = core_inputs_t'(stimulus);
-      core_monitor(cycle, seen);
-      core_seen_last = seen;
-    end
+      folder = case_folder(index);
 
-    if (!failed)
-      finish_run(folder, out_file);
+      // run length and watchdog
+      in_file = open_trace(folder, "core_in.hex");
+      core_lines = 0;
+      while (read_line(in_file, "core_in.hex", 17, 66, stimulus))
+        core_lines++;
+      $fclose(in_file);
+      if (core_lines == 0)
+        stop_run($sformatf("%s/core_in.hex is empty", folder));
+      in_file = open_trace(folder, "core_in.hex");
+      out_file = open_trace(folder, "core_out.hex");
+
+      if (!$value$plusargs("watchdog_ns=%f", watchdog_ns))
+        watchdog_ns = core_period * (core_lines + 64);
+      watchdog_end = case_start + watchdog_ns;
+
+      for (int cycle = 0; cycle < core_lines; cycle++) begin
+        #(case_start + core_period * (cycle + 0.5) - $realtime);
+        clk_core = 1;
+
+        #(case_start + core_period * (cycle + 1) - $realtime);
+        clk_core = 0;
+        void'(read_line(in_file, "core_in.hex", 17, 66, stimulus));
+        if (!read_line(out_file, "core_out.hex", 16, 64, expected)) begin
+          stop_run($sformatf("core_out.hex ends at line %0d, before core_in.hex", cycle));
+          break;
+        end
+
+        seen = core_seen;
+        check_core(cycle, core_outputs_t'(expected[63:0]), seen);
+        core_drive_last = core_drive;
+        core_drive = core_inputs_t'(stimulus);
+        core_monitor(cycle, seen);
+        core_seen_last = seen;
+      end
+
+      if (!failed)
+        finish_run(case_names[index], folder, out_file, index == case_names.size() - 1);
+      $fclose(in_file);
+      $fclose(out_file);
+    end
     $finish;
   end
 
