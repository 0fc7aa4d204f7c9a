--- a/rtl/hau_coalescer.sv
+++ b/rtl/hau_coalescer.sv
@@ -2,7 +2,8 @@
 // pairs where a bin's entry p lies in pair p mod 2 at row p/2. Each cycle takes up to two
 // any-hits from the slice buffers in round-robin order, the second only when it writes the other
 // pair and stays inside its bin. A bin closes when full, when its timeout runs out, or as the
-// oldest open bin when a new shader finds no free bin, and the launcher then drains it.
+// oldest open bin when a new shader finds no free bin or every bin is open and busy, and the
+// launcher then drains it.
 module hau_coalescer
   import hau_pkg::*;
 (
@@ -218,6 +219,7 @@
   logic [4:0] second_position;
   logic       close_oldest;
   logic       same_shader;
+  logic [7:0] busy;
 
   assign same_shader = head_shader[first_slice] == head_shader[second_slice];
 
@@ -241,6 +243,9 @@
         close_oldest = !launch_pending;
       end
     end
+    if (!any_free && !launch_pending && (busy | ~bin_open) == 8'hFF) begin
+      close_oldest = 1'b1;
+    end
 
     take_second = 1'b0;
     allocate_second = 1'b0;
@@ -289,6 +294,7 @@
   logic [1:0] increment [8];
   logic [7:0] full;
   logic [7:0] expired;
+  logic [7:0] written;
   logic [15:0] timer_start;
 
   assign timer_start = bin_timeout == '0 ? 16'd1 : bin_timeout;
@@ -300,7 +306,10 @@
                     || (take_second && allocate_second && second_bin == 3'(bin));
       full[bin] = (bin_count[bin] == 6'd31 && increment[bin] == 2'd1)
                 || (bin_count[bin] == 6'd30 && increment[bin] == 2'd2);
-      expired[bin] = bin_timer[bin] == 16'd1;
+      // Idle timeout: a write into a bin reloads its timer, and the timer closes an open bin only
+      // in a cycle with no write into it
+      written[bin] = (take_first && first_bin == 3'(bin)) || (take_second && second_bin == 3'(bin));
+      expired[bin] = bin_timer[bin] == 16'd1 && !written[bin];
     end
   end
 
@@ -358,10 +367,26 @@
     end
   end
 
+  // Busy bins. A bin is busy from an entry in a later cycle than its first until it is
+  // allocated again. With every bin open and busy, the oldest closes without waiting for a new
+  // shader, so that under steady traffic of eight shaders bins close before they fill and a new
+  // shader finds a bin free more often.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      busy <= '0;
+    end else begin
+      for (int bin = 0; bin < 8; bin++) begin
+        busy[bin] <= !allocate[bin] && (busy[bin] || written[bin]);
+      end
+    end
+  end
+
   always_ff @(posedge clk) begin
     for (int bin = 0; bin < 8; bin++) begin
       if (allocate[bin]) begin
         bin_key[bin] <= allocate_first && first_bin == 3'(bin) ? head_shader[first_slice] : head_shader[second_slice];
+      end
+      if (allocate[bin] || written[bin]) begin
         bin_timer[bin] <= timer_start;
       end else if (bin_open[bin]) begin
         bin_timer[bin] <= bin_timer[bin] - 16'd1;
