--- a/rtl/top/pfb_register_file.sv
+++ b/rtl/top/pfb_register_file.sv
@@ -289,8 +289,10 @@
         inject_enable <= 1'b0;
       end
 
+      // A ROW_CTRL write in the cycle that completes the row write keeps GO
+      // only if it sets GO again
       if (write_strobe & (access_address == ADDRESS_ROW_CTRL)) begin
-        go_bit <= access_data[0] | go_bit;
+        go_bit <= access_data[0] | (go_bit & !go_done);
       end else if (go_done) begin
         go_bit <= 1'b0;
       end
--- a/rtl/top/pfb_scrubber.sv
+++ b/rtl/top/pfb_scrubber.sv
@@ -199,9 +199,11 @@
         fetch_state <= FETCH_ODD;
       end
 
+      // The flag falls with go_done, whose cycle keeps this clock running,
+      // so the next ROW_CTRL.GO is served whatever SCRUB_EN is
       if (begin_row & want_go) begin
         go_fetched <= 1'b1;
-      end else if (!go_request) begin
+      end else if (go_done) begin
         go_fetched <= 1'b0;
       end
     end
