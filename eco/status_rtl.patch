--- a/rtl/aod_sep.sv
+++ b/rtl/aod_sep.sv
@@ -50,6 +50,7 @@
   logic       pipe_in;
   logic       kill;
   logic       drop_now;
+  logic       recv_last;      // the state was RECV in the last cycle
   logic       v1;
   logic       v2;
   logic       v3;
@@ -176,14 +177,18 @@
       state <= WAIT;
       fft_ready <= 1'b0;
       drop <= 1'b0;
+      recv_last <= 1'b0;
     end else begin
       state <= state_next;
       fft_ready <= ready_next;
       drop <= drop_now;
+      recv_last <= (state == RECV);
     end
   end
 
-  assign receiving = (state != WAIT);
+  // A drop that ends a reception reaches the STATUS total one cycle after the state has left
+  // RECV, so the reception still shows in that cycle.
+  assign receiving = (state != WAIT) | (drop & recv_last);
 
   // PIPELINE
   // Four stages: bin register, read, add and write. A dropped NDP's bins are cancelled.
