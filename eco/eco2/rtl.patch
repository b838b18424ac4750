# ===========================================================================
# rtl.patch   Soft resets taken at their domain's edge, SPI disarm
# ===========================================================================
--- a/rtl/lib/reset_sync.sv
+++ b/rtl/lib/reset_sync.sv
@@ -5,6 +5,7 @@
 module reset_sync (
   input  wire  clk,
   input  wire  async_rst_n,
+  input  wire  sync_request,
   input  wire  test_mode,
   output logic rst_n
 );
@@ -14,13 +15,15 @@
 
   // In test mode the raw reset is blocked and the output held released, so
   // the chain shifts like any other register and never resets its domain.
+  // A request from another domain passes both stages, so the output falls
+  // and rises only at an edge of clk.
   assign clear_n = async_rst_n | test_mode;
 
   always_ff @(posedge clk or negedge clear_n) begin
     if (!clear_n) begin
       stage <= 2'b00;
     end else begin
-      stage <= {stage[0], 1'b1};
+      stage <= {stage[0], ~sync_request};
     end
   end
 
--- a/rtl/top/clock_reset.sv
+++ b/rtl/top/clock_reset.sv
@@ -25,6 +25,7 @@
   output wire adc_chip_rst_n,
   output wire adc_rst_n,
   output wire link_rst_n,
+  output wire link_chip_rst_n,
   output wire spi_rst_n,
   output wire spi_frame_rst_n
 );
@@ -73,39 +74,57 @@
 
   // Pin reset alone
   reset_sync u_core_chip_reset (
-    .clk         (core_clock),
-    .async_rst_n (rst_n),
-    .test_mode   (scan_mode),
-    .rst_n       (core_chip_rst_n)
+    .clk          (core_clock),
+    .async_rst_n  (rst_n),
+    .sync_request (1'b0),
+    .test_mode    (scan_mode),
+    .rst_n        (core_chip_rst_n)
   );
 
   reset_sync u_adc_chip_reset (
-    .clk         (adc_capture_clock),
-    .async_rst_n (rst_n),
-    .test_mode   (scan_mode),
-    .rst_n       (adc_chip_rst_n)
+    .clk          (adc_capture_clock),
+    .async_rst_n  (rst_n),
+    .sync_request (1'b0),
+    .test_mode    (scan_mode),
+    .rst_n        (adc_chip_rst_n)
   );
 
-  // Pin reset or soft reset
+  // Pin reset or soft reset. The core soft reset is a core_clk register, so
+  // it takes hold at a core_clk edge. The adc and link soft resets come from
+  // the core domain and pass the two stages of their domain's synchronizer,
+  // so that each domain's reset falls and rises at its own clock edge.
   reset_sync u_core_reset (
-    .clk         (core_clock),
-    .async_rst_n (rst_n & ~core_soft_reset),
-    .test_mode   (scan_mode),
-    .rst_n       (core_rst_n)
+    .clk          (core_clock),
+    .async_rst_n  (rst_n & ~core_soft_reset),
+    .sync_request (1'b0),
+    .test_mode    (scan_mode),
+    .rst_n        (core_rst_n)
   );
 
   reset_sync u_adc_reset (
-    .clk         (adc_capture_clock),
-    .async_rst_n (rst_n & ~adc_soft_reset),
-    .test_mode   (scan_mode),
-    .rst_n       (adc_rst_n)
+    .clk          (adc_capture_clock),
+    .async_rst_n  (rst_n),
+    .sync_request (adc_soft_reset),
+    .test_mode    (scan_mode),
+    .rst_n        (adc_rst_n)
   );
 
   reset_sync u_link_reset (
-    .clk         (adc_link_clock),
-    .async_rst_n (rst_n & ~link_soft_reset),
-    .test_mode   (scan_mode),
-    .rst_n       (link_rst_n)
+    .clk          (adc_link_clock),
+    .async_rst_n  (rst_n),
+    .sync_request (link_soft_reset),
+    .test_mode    (scan_mode),
+    .rst_n        (link_rst_n)
+  );
+
+  // Pin reset alone for the link's DDR output cells, which a soft reset
+  // leaves alone so that the word on the pins is finished
+  reset_sync u_link_chip_reset (
+    .clk          (adc_link_clock),
+    .async_rst_n  (rst_n),
+    .sync_request (1'b0),
+    .test_mode    (scan_mode),
+    .rst_n        (link_chip_rst_n)
   );
 
   // ---------------------------------------------------------------------------
@@ -116,16 +135,32 @@
   // without a synchronizer. Release is safe because spi_sclk idles low until
   // well after spi_cs_n falls.
   logic spi_disarmed;
+  logic spi_started;
+  logic spi_reset_free;
   wire  spi_select_rst_n = ~spi_cs_n | scan_mode;
 
-  // Any SPI clock edge that finds rst_n low disarms the target until
-  // spi_cs_n rises, so a transaction in progress when rst_n rises is ignored
-  // instead of being decoded from its middle.
+  // A frame has started once it has had a rising edge of spi_sclk
+  // (spi_started). spi_reset_free is cleared whenever rst_n is low and set
+  // again by the next edge, so it records a low rst_n between two edges
+  // that no edge saw. Either an edge that finds rst_n low or a low rst_n
+  // after the first edge of the frame disarms the target until spi_cs_n
+  // rises, so the rest of a transaction that rst_n cut is never decoded as
+  // a new one.
   always_ff @(posedge spi_clock or negedge spi_select_rst_n) begin
     if (!spi_select_rst_n) begin
       spi_disarmed <= 1'b0;
+      spi_started  <= 1'b0;
+    end else begin
+      spi_disarmed <= spi_disarmed | ~rst_n | (spi_started & ~spi_reset_free);
+      spi_started  <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge spi_clock or negedge spi_rst_n) begin
+    if (!spi_rst_n) begin
+      spi_reset_free <= 1'b0;
     end else begin
-      spi_disarmed <= spi_disarmed | ~rst_n;
+      spi_reset_free <= 1'b1;
     end
   end
 
--- a/rtl/top/link_framer.sv
+++ b/rtl/top/link_framer.sv
@@ -7,6 +7,7 @@
 ) (
   input  wire         clk,
   input  wire         rst_n,
+  input  wire         pin_rst_n,
 
   // Elastic buffer read side
   input  wire         read_open,
@@ -148,7 +149,7 @@
   for (genvar i = 0; i < 9; i++) begin : g_pin
     ddr_output u_ddr (
       .clk       (select),
-      .rst_n     (rst_n),
+      .rst_n     (pin_rst_n),
       .data_high (pin_high[i]),
       .data_low  (pin_low[i]),
       .q         (pin_ddr[i])
--- a/rtl/top/orbit_das.sv
+++ b/rtl/top/orbit_das.sv
@@ -170,6 +170,7 @@
   wire adc_chip_rst_n;
   wire adc_rst_n;
   wire link_rst_n;
+  wire link_chip_rst_n;
   wire spi_rst_n;
   wire spi_frame_rst_n;
   wire adc_soft_reset;
@@ -196,6 +197,7 @@
     .adc_chip_rst_n    (adc_chip_rst_n),
     .adc_rst_n         (adc_rst_n),
     .link_rst_n        (link_rst_n),
+    .link_chip_rst_n   (link_chip_rst_n),
     .spi_rst_n         (spi_rst_n),
     .spi_frame_rst_n   (spi_frame_rst_n)
   );
@@ -274,6 +276,7 @@
   pulse_timer u_pulse_timer (
     .clk        (adc_capture_clock),
     .rst_n      (adc_rst_n),
+    .chip_rst_n (adc_chip_rst_n),
     .cfg_run    (cfg_run),
     .cfg_period (cfg_pulse_period),
     .cfg_delay  (cfg_gate_delay),
@@ -551,6 +554,7 @@
   link_framer u_link_framer (
     .clk            (adc_link_clock),
     .rst_n          (link_rst_n),
+    .pin_rst_n      (link_chip_rst_n),
     .read_open      (buffer_open),
     .word_available (word_available),
     .word_count     (word_count),
--- a/rtl/top/pulse_timer.sv
+++ b/rtl/top/pulse_timer.sv
@@ -5,6 +5,7 @@
 module pulse_timer (
   input  wire         clk,
   input  wire         rst_n,
+  input  wire         chip_rst_n,
 
   // Held configuration from the core domain
   input  wire         cfg_run,
@@ -111,8 +112,12 @@
   // Laser trigger
   // ---------------------------------------------------------------------------
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
+  // Only rst_n clears the pin at once. A soft reset ends the trigger at the
+  // edge after it takes hold, so the laser never sees a part cycle.
+  always_ff @(posedge clk or negedge chip_rst_n) begin
+    if (!chip_rst_n) begin
+      pulse_trig <= 1'b0;
+    end else if (!rst_n) begin
       pulse_trig <= 1'b0;
     end else if (start) begin
       pulse_trig <= 1'b1;
