--- a/tb/ric_tb_player.svh
+++ b/tb/ric_tb_player.svh
@@ -77,16 +77,29 @@
     $fclose(fd);
   endtask
 
-  task automatic load_ops();
+  // ECO revision: a case whose outputs or reads differ between the revisions
+  // has its own expect_eco.hex or ops_eco.hex, which then replaces the base's
+  function automatic string revision_file(string name);
+    string eco_name;
+    int    fd;
+    eco_name = {name.substr(0, name.len() - 5), "_eco.hex"};
+    fd = $fopen({case_path, "/", eco_name}, "r");
+    if (fd == 0)
+      return name;
+    $fclose(fd);
+    return eco_name;
+  endfunction
+
+  task automatic load_ops(string name);
     int          fd;
     int          line_number;
     string       line;
     case_op_t    entry;
     logic [31:0] cycle;
     logic [7:0]  op;
-    fd = $fopen({case_path, "/ops.hex"}, "r");
+    fd = $fopen({case_path, "/", name}, "r");
     if (fd == 0) begin
-      fail($sformatf("cannot open %s/ops.hex", case_path));
+      fail($sformatf("cannot open %s/%s", case_path, name));
       return;
     end
     line_number = 0;
@@ -95,7 +108,7 @@
       if (comment_line(line))
         continue;
       if ($sscanf(line, "%h %h %h %h %h", cycle, op, entry.address, entry.data, entry.mask) != 5) begin
-        fail($sformatf("ops.hex line %0d unreadable: %s", line_number, line));
+        fail($sformatf("%s line %0d unreadable: %s", name, line_number, line));
         break;
       end
       entry.cycle = longint'(cycle);
@@ -267,8 +280,8 @@
     case_path = {case_root, "/", name};
     trace_ops = $test$plusargs("trace_ops");
     load_samples("stream.hex", stream_data);
-    load_samples("expect.hex", expect_data);
-    load_ops();
+    load_samples(revision_file("expect.hex"), expect_data);
+    load_ops(revision_file("ops.hex"));
     load_window();
     if (failures > 0 || case_ops.size() == 0)
       return;
@@ -277,7 +290,9 @@
     check(stream_data.size() > player_end_cycle && expect_data.size() > player_end_cycle,
           $sformatf("stream.hex (%0d lines) or expect.hex (%0d lines) ends before cycle %0d",
                     stream_data.size(), expect_data.size(), player_end_cycle));
-    $display("case %s: %0d cycles, %0d ops", name, player_end_cycle + 1, case_ops.size());
+    $display("case %s: %0d cycles, %0d ops, ECO revision from %s and %s", name,
+             player_end_cycle + 1, case_ops.size(), revision_file("expect.hex"),
+             revision_file("ops.hex"));
     watchdog_ns = $realtime + (real'(player_end_cycle) + 20000.0) * period_ns * 1.5;
     player_mode = 1'b1;
 
