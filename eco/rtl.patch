# ===========================================================================
# rtl.patch   Read pointers kept through a read-side soft reset
# ===========================================================================
--- a/rtl/top/elastic_buffer.sv
+++ b/rtl/top/elastic_buffer.sv
@@ -16,6 +16,7 @@
   // Link side
   input  wire         rd_clk,
   input  wire         rd_rst_n,
+  input  wire         rd_count_rst_n,
   output wire         read_open,
   output wire         word_available,
   output wire  [9:0]  word_count,
@@ -40,6 +41,7 @@
   logic       rd_request;
   logic       rd_acknowledge;
   logic       rd_open;
+  logic       rd_hold;
   logic [9:0] rd_ptr;
   logic [9:0] rd_gray;
 
@@ -62,7 +64,7 @@
     .request          (rd_request),
     .acknowledge      (rd_acknowledge),
     .open             (rd_open),
-    .hold_pointers    ()
+    .hold_pointers    (rd_hold)
   );
 
   // ---------------------------------------------------------------------------
@@ -306,18 +308,15 @@
   always_ff @(posedge rd_clk or negedge rd_rst_n) begin
     if (!rd_rst_n) begin
       rd_ptr      <= '0;
-      rd_gray     <= '0;
       done_pulses <= '0;
       done_gray   <= '0;
     end else if (!rd_open) begin
       rd_ptr      <= '0;
-      rd_gray     <= '0;
       done_pulses <= '0;
       done_gray   <= '0;
     end else begin
       if (read) begin
-        rd_ptr  <= rd_ptr_next;
-        rd_gray <= rd_ptr_next ^ (rd_ptr_next >> 1);
+        rd_ptr <= rd_ptr_next;
       end
       if (last_word_done) begin
         done_pulses <= done_next;
@@ -326,4 +325,18 @@
     end
   end
 
+  // The soft reset leaves the published pointer alone, so that the core
+  // side never counts a drop against a pointer that the reset has cleared.
+  always_ff @(posedge rd_clk or negedge rd_count_rst_n) begin
+    if (!rd_count_rst_n) begin
+      rd_gray <= '0;
+    end else if (!rd_open) begin
+      if (!rd_hold) begin
+        rd_gray <= '0;
+      end
+    end else if (read) begin
+      rd_gray <= rd_ptr_next ^ (rd_ptr_next >> 1);
+    end
+  end
+
 endmodule
--- a/rtl/top/orbit_das.sv
+++ b/rtl/top/orbit_das.sv
@@ -538,6 +538,7 @@
     .dropped        (phase_drops),
     .rd_clk         (adc_link_clock),
     .rd_rst_n       (link_rst_n),
+    .rd_count_rst_n (adc_chip_rst_n),
     .read_open      (buffer_open),
     .word_available (word_available),
     .word_count     (word_count),
--- a/rtl/top/sample_fifo.sv
+++ b/rtl/top/sample_fifo.sv
@@ -47,6 +47,7 @@
   logic             rd_request;
   logic             rd_acknowledge;
   logic             rd_open;
+  logic             rd_hold;
   logic [4:0]       rd_ptr;
   logic [4:0]       rd_gray;
   logic [4:0]       wr_gray_sync;
@@ -186,7 +187,7 @@
     .request          (rd_request),
     .acknowledge      (rd_acknowledge),
     .open             (rd_open),
-    .hold_pointers    ()
+    .hold_pointers    (rd_hold)
   );
 
   sync_2ff #(.WIDTH(5)) u_wr_gray_sync (
@@ -203,16 +204,13 @@
   always_ff @(posedge rd_clk or negedge rd_rst_n) begin
     if (!rd_rst_n) begin
       rd_ptr     <= '0;
-      rd_gray    <= '0;
       head_valid <= 1'b0;
     end else if (!rd_open) begin
       rd_ptr     <= '0;
-      rd_gray    <= '0;
       head_valid <= 1'b0;
     end else begin
       if (rd_load) begin
-        rd_ptr  <= rd_ptr_next;
-        rd_gray <= rd_ptr_next ^ (rd_ptr_next >> 1);
+        rd_ptr <= rd_ptr_next;
       end
       if (rd_load) begin
         head_valid <= 1'b1;
@@ -222,6 +220,20 @@
     end
   end
 
+  // The soft reset leaves the published pointer alone, so that the adc
+  // side never counts a drop against a pointer that the reset has cleared.
+  always_ff @(posedge rd_clk or negedge rd_count_rst_n) begin
+    if (!rd_count_rst_n) begin
+      rd_gray <= '0;
+    end else if (!rd_open) begin
+      if (!rd_hold) begin
+        rd_gray <= '0;
+      end
+    end else if (rd_load) begin
+      rd_gray <= rd_ptr_next ^ (rd_ptr_next >> 1);
+    end
+  end
+
   // The head register is the only core register fed by the entry flops. An
   // entry is taken only after the synchronized write pointer has passed it.
   always_ff @(posedge rd_clk) begin
