--- a/rtl/hau_coalescer.sv
+++ b/rtl/hau_coalescer.sv
@@ -289,6 +289,7 @@
   logic [1:0] increment [8];
   logic [7:0] full;
   logic [7:0] expired;
+  logic [7:0] written;
   logic [15:0] timer_start;
 
   assign timer_start = bin_timeout == '0 ? 16'd1 : bin_timeout;
@@ -300,7 +301,10 @@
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
 
@@ -362,6 +366,8 @@
     for (int bin = 0; bin < 8; bin++) begin
       if (allocate[bin]) begin
         bin_key[bin] <= allocate_first && first_bin == 3'(bin) ? head_shader[first_slice] : head_shader[second_slice];
+      end
+      if (allocate[bin] || written[bin]) begin
         bin_timer[bin] <= timer_start;
       end else if (bin_open[bin]) begin
         bin_timer[bin] <= bin_timer[bin] - 16'd1;
