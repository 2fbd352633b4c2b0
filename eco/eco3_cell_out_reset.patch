--- a/rtl/crq_cell_out.sv
+++ b/rtl/crq_cell_out.sv
@@ -65,6 +65,10 @@
       end else if (take_cell) begin
         next_beat <= advance ? 2'd1 : 2'd0;
         sending_valid <= 1'b1;
+      end else if (reset_early && next_beat == 2'd0) begin
+        // A buffered cell that has not offered its first beat goes with the core's state, also while
+        // the cell before it holds the port through the reset, so restart never comes.
+        sending_valid <= 1'b0;
       end
     end
   end
