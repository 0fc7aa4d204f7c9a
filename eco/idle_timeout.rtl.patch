--- a/rtl/hau_coalescer.sv
+++ b/rtl/hau_coalescer.sv
@@ -2,7 +2,8 @@
 // pairs where a bin's entry p lies in pair p mod 2 at row p/2. Each cycle takes up to two
 // any-hits from the slice buffers in round-robin order, the second only when it writes the other
 // pair and stays inside its bin. A bin closes when full, when its timeout runs out, or as the
-// oldest open bin when a new shader finds no free bin, and the launcher then drains it.
+// oldest open bin when a new shader finds no free bin or at least six bins are open and busy,
+// and the launcher then drains it.
 module hau_coalescer
   import hau_pkg::*;
 (
@@ -218,6 +219,15 @@
   logic [4:0] second_position;
   logic       close_oldest;
   logic       same_shader;
+  logic [7:0] busy;
+  logic [3:0] busy_open_count;
+
+  always_comb begin
+    busy_open_count = '0;
+    for (int bin = 0; bin < 8; bin++) begin
+      busy_open_count = busy_open_count + 4'(busy[bin] && bin_open[bin]);
+    end
+  end
 
   assign same_shader = head_shader[first_slice] == head_shader[second_slice];
 
@@ -241,6 +251,9 @@
         close_oldest = !launch_pending;
       end
     end
+    if (!launch_pending && busy_open_count >= 4'd6) begin
+      close_oldest = 1'b1;
+    end
 
     take_second = 1'b0;
     allocate_second = 1'b0;
@@ -289,6 +302,7 @@
   logic [1:0] increment [8];
   logic [7:0] full;
   logic [7:0] expired;
+  logic [7:0] written;
   logic [15:0] timer_start;
 
   assign timer_start = bin_timeout == '0 ? 16'd1 : bin_timeout;
@@ -300,7 +314,10 @@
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
 
@@ -358,10 +375,27 @@
     end
   end
 
+  // Busy bins. A bin is busy from an entry in a later cycle than its first until it is
+  // allocated again. With at least six bins open and busy and none closed or launching, the oldest
+  // open bin closes without waiting for a new shader. Under steady traffic of eight shaders about
+  // two bins are then free or draining, so a shader whose bin closes mostly finds a free bin for
+  // its next any-hit instead of waiting for its old bin's drain.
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
