--- a/tb/aod_tb.sv
+++ b/tb/aod_tb.sv
@@ -1567,6 +1567,60 @@
     expect_status("at the end", 8'd0, 3'b000);
   endtask
 
+  // STATUS ACROSS A DROP THAT ENDS A RECEPTION
+  // A STATUS read is launched while an NDP waits for its third bin, and an unexpected bin is
+  // taken at one of the first eight clk edges after the ring edge that launches the read. Its
+  // drop ends the reception, so each read must show either the reception with the old total or
+  // no reception with the total one higher, and the sweep must see both.
+  task automatic status_across_drop();
+    logic [2:0]  code;
+    logic [15:0] value;
+    int unsigned launch_cycle;
+    int          reads_before = 0;
+    int          reads_after = 0;
+
+    load_case("ants1");
+    configure(1'b0);
+    write_ctrl(16'h0003);
+    u_fft.marks = 1'b0;
+    for (int point = 1; point <= 8; point++) begin
+      u_fft.send(0, 2);
+      expect_status("while receiving", 8'(point - 1), 3'b001);
+      u_ring.clear();
+      u_ring.put_access(OP_READ, REG_STATUS, '0);
+      u_ring.answer(u_ring.words - 1, ACCEPTED);
+      fork
+        u_ring.burst();
+        begin
+          repeat (u_ring.words + 1) @(negedge rng_clk);
+          @(posedge rng_clk);
+          launch_cycle = cycle;
+          repeat (point - 1) @(posedge clk);
+          if (clk)
+            @(negedge clk);
+          u_fft.offer(u_fft.stream[5]);
+        end
+      join
+      if (u_fft.last_accept != launch_cycle + point)
+        fail($sformatf("unexpected bin taken %0d clk edges after the launch, not %0d",
+                       u_fft.last_accept - launch_cycle, point));
+      u_ring.finish(OP_READ, code, value);
+      if (code !== OUT_DONE)
+        fail($sformatf("STATUS read across a drop ended %s", u_ring.code_name(code)));
+      $display("unexpected bin at clk edge %0d after the launch of a STATUS read: %h", point, value);
+      if (value === {8'(point - 1), 8'h01})
+        reads_before++;
+      else if (value === {8'(point), 8'h00})
+        reads_after++;
+      else
+        fail($sformatf("STATUS %h across a drop that ends a reception, expected %h or %h", value,
+                       {8'(point - 1), 8'h01}, {8'(point), 8'h00}));
+      expect_status("after a drop that ends a reception", 8'(point), 3'b000);
+    end
+    if (reads_before == 0 || reads_after == 0)
+      fail($sformatf("the sweep put %0d reads before the drop and %0d after it", reads_before, reads_after));
+  endtask
+
   task automatic test_reset_core();
     int          offsets [10] = '{-2, -1, 0, 1, 2, 3, 4, 5, 6, 8};
     logic [2:0]  codes [10];
@@ -1936,6 +1990,7 @@
       "clear": begin
         budget = 100000;
         test_clear();
+        status_across_drop();
       end
       "reset_core": begin
         budget = 90000;
