# ===========================================================================
# bench.patch   Drop count checked across soft resets
# ===========================================================================
diff --git a/tb/orbit_das_tb.sv b/tb/orbit_das_tb.sv
--- a/tb/orbit_das_tb.sv
+++ b/tb/orbit_das_tb.sv
@@ -1238,6 +1238,248 @@ module orbit_das_tb;
     drain();
   endtask
 
+  // -------------------------------------------------------------------------
+  // Drop count across soft resets
+  // -------------------------------------------------------------------------
+
+  // Sample FIFO rounds. A pulse of 96 gates passes the 5-bit write pointer
+  // three times, so at gate g of any pulse after a flush the write phase is
+  // g mod 32.
+  localparam int  PHASE_GATES      = 96;
+  localparam int  PHASE_PERIOD     = 320;
+  localparam int  PHASE_FULL       = 16;
+
+  // Elastic buffer rounds. A pulse of 1,560 gates fills 520 whole words.
+  localparam int  WORD_GATES       = 1560;
+  localparam int  WORD_PERIOD_MIN  = 1700;
+  localparam int  WORD_PULSE       = WORD_GATES / 3;
+  localparam int  WORD_FULL        = 512;
+  localparam int  WORD_SPAN        = 17;
+
+  // Word w enters the buffer about 440 ns after gate 3w + 2 leaves the ADC
+  // (capture, then 44 to 51 core cycles to the buffer). A link reset is taken
+  // to reach the write side about 50 ns after the register file applies it.
+  localparam real WORD_LEAD_NS     = 390.0;
+
+  localparam real READ_AHEAD_NS    = 2000.0;
+  localparam real RESTART_NS       = 1000.0;
+
+  realtime core_edge_time   = 0.0;
+  real     core_edge_period = 8.695;
+
+  always @(posedge core_clk) begin
+    core_edge_period = $realtime - core_edge_time;
+    core_edge_time   = $realtime;
+  end
+
+  function automatic realtime core_edge_near(input realtime t);
+    return core_edge_time + $floor((t - core_edge_time) / core_edge_period + 0.5) * core_edge_period;
+  endfunction
+
+  function automatic realtime pulse_start(input int n);
+    if (n < trig_count) return trig_time[n];
+    return trig_time[trig_count - 1] + real'((n - trig_count + 1) * shadow_period) * ADC_NS;
+  endfunction
+
+  // Middle of the cycle in which gate g is on the ADC pins
+  function automatic real gate_offset(input int gate);
+    return real'(shadow_delay + gate) * ADC_NS + ADC_NS / 2.0;
+  endfunction
+
+  function automatic real word_offset(input int word);
+    return real'(shadow_delay + 3 * word + 2) * ADC_NS + WORD_LEAD_NS;
+  endfunction
+
+  // Pulse period, at least shortest, that is closest to a whole number of
+  // lane slot periods (8 core cycles). Every round then meets the same
+  // adc_clk, core_clk and slot phases, and only the reset edge moves
+  // (2,174 cycles at 8.696 ns).
+  function automatic int locked_period(input int shortest);
+    int  best;
+    real best_error;
+    real slots;
+    real error;
+
+    best       = shortest;
+    best_error = 1.0e9;
+    for (int period = shortest; period < shortest + 1200; period++) begin
+      slots = real'(period) * ADC_NS / (8.0 * core_edge_period);
+      error = slots - $floor(slots + 0.5);
+      if (error < 0.0) error = -error;
+      if (error < best_error - 1.0e-9) begin
+        best       = period;
+        best_error = error;
+      end
+    end
+    return best;
+  endfunction
+
+  bit tone_running = 1'b0;
+  int flush_base   = 0;
+  int drop_rounds  = 0;
+  int drop_changed = 0;
+
+  task automatic start_tone_traffic(input int count, input int period);
+    int first;
+
+    shadow_control = 16'h0000;
+    spi_write(REG_CONTROL, shadow_control);
+    run_stopped = 1'b1;
+    drain();
+
+    // Write the settings with the core held in reset, which empties both
+    // FIFOs and seeds every gate of the first pulse.
+    shadow_control = CONTROL_CORE_RESET;
+    spi_write(REG_CONTROL, shadow_control);
+    set_register(REG_GATE_DELAY, 16, 1'b0);
+    set_register(REG_GATE_COUNT, count, 1'b0);
+    set_register(REG_PULSE_PERIOD, period, 1'b0);
+    set_register(REG_GAUGE, 32, 1'b0);
+
+    // tone pulses, D = 0 in every gate
+    tone_samples = 1'b1;
+    tone_running = 1'b1;
+    set_pending(-1, MODE_CHECK, 1'b1);
+    fork
+      while (tone_running) begin
+        while (pending_valid && tone_running) @(posedge adc_clk);
+        if (tone_running) set_pending(-1, MODE_CHECK, 1'b1);
+      end
+    join_none
+
+    first = trig_count;
+    release_at($realtime + WRITE_LAST_BIT_NS + 1.0, CONTROL_RUN, CONTROL_CORE_RESET);
+    while (trig_count <= first) @(posedge adc_clk);
+    flush_base = first;
+  endtask
+
+  task automatic stop_tone_traffic();
+    tone_running   = 1'b0;
+    shadow_control = 16'h0000;
+    spi_write(REG_CONTROL, shadow_control);
+    run_stopped = 1'b1;
+    repeat (16) @(posedge adc_clk);
+    pending_valid = 1'b0;
+    tone_samples  = 1'b0;
+    drain();
+    $display("soft reset rounds: %0d, DROPPED changed in %0d", drop_rounds, drop_changed);
+  endtask
+
+  // One soft reset whose register edge lands offset_ns after edge 0 of pulse
+  // flush_base + skip, released at once. If the DROPPED read no longer fits
+  // ahead of that pulse, the round moves on by slip pulses, or fails when
+  // slip is 0 because a later pulse would be at another write phase.
+  task automatic drop_round(input logic [15:0] reset_bits, input logic [15:0] release_bit,
+                            input int skip, input int slip, input real offset_ns,
+                            input bit whole, input string what);
+    int          n;
+    int          restart;
+    realtime     t_edge;
+    realtime     t_bit;
+    logic [15:0] dropped_before;
+    logic [15:0] dropped_after;
+
+    // The register file applies the write at the third core_clk edge after
+    // its last data bit, so the bit goes in midway between edges.
+    n = flush_base + skip;
+    forever begin
+      t_edge = core_edge_near(pulse_start(n) + offset_ns);
+      t_bit  = t_edge - 2.5 * core_edge_period;
+      if (t_bit - WRITE_LAST_BIT_NS - READ_AHEAD_NS > $realtime) break;
+      if (slip == 0) begin
+        fail($sformatf("bench: no time left for the DROPPED read ahead of %s", what));
+        return;
+      end
+      n += slip;
+    end
+
+    // reset and release
+    wait_until(t_bit - WRITE_LAST_BIT_NS - READ_AHEAD_NS);
+    spi_read(REG_DROPPED, dropped_before);
+    control_at(t_bit, CONTROL_RUN | reset_bits, 1'b1);
+    restart = trig_count;
+    release_at($realtime + WRITE_LAST_BIT_NS, CONTROL_RUN, release_bit);
+
+    // traffic restarts at the next pulse start
+    while (trig_count <= restart || !gate0_launched[restart]) @(posedge adc_clk);
+    flush_base = restart;
+    wait_until(gate0_time[restart] + RESTART_NS);
+    spi_read(REG_DROPPED, dropped_after);
+    $display("%s: DROPPED %0d before, %0d after", what, dropped_before, dropped_after);
+    drop_rounds++;
+    if (dropped_after !== dropped_before) begin
+      drop_changed++;
+      fail($sformatf("DROPPED %s from %0d to %0d across %s",
+                     dropped_after > dropped_before ? "rose" : "fell", dropped_before, dropped_after, what));
+    end
+
+    if (whole) begin
+      while (!link_done[restart] && !overtaken(restart)) @(posedge adc_clk);
+      if (!link_done[restart])
+        fail($sformatf("pulse %0d after %s: %0d of %0d gates arrived",
+                       restart, what, link_received[restart], plan_count[restart]));
+    end
+  endtask
+
+  // Sample FIFO read side, at every write phase. Gates 16 to 47 leave at
+  // least 16 samples on either side of the reset.
+  task automatic core_drop_rounds();
+    int gate;
+
+    start_tone_traffic(PHASE_GATES, PHASE_PERIOD);
+    for (int phase = 0; phase < 32; phase++) begin
+      gate = phase < 16 ? phase + 32 : phase;
+      drop_round(CONTROL_CORE_RESET, CONTROL_CORE_RESET, 0, 1, gate_offset(gate), 1'b1,
+                 $sformatf("a core soft reset at sample FIFO write phase %0d", phase));
+    end
+
+    // A read pointer cleared by a reset reads as full against write phase
+    // 16, so the joint resets are swept around that phase. The core and link
+    // reset lands at gates 78 to 82, once the pulse is under way on the link.
+    // A link reset that meets the first word of a pulse can cut it between
+    // its halves, and the receiver would see a valid word without its gate-0
+    // bit after the previous pulse.
+    for (int phase = PHASE_FULL - 2; phase <= PHASE_FULL + 2; phase++)
+      drop_round(CONTROL_CORE_RESET | CONTROL_LINK_RESET, CONTROL_CORE_RESET, 0, 1,
+                 gate_offset(phase + 64), 1'b1,
+                 $sformatf("a core and link soft reset at sample FIFO write phase %0d", phase));
+    for (int phase = PHASE_FULL - 2; phase <= PHASE_FULL + 2; phase++)
+      drop_round(CONTROL_ADC_RESET | CONTROL_CORE_RESET, CONTROL_ADC_RESET, 0, 1,
+                 gate_offset(phase + 32), 1'b1,
+                 $sformatf("an adc and core soft reset at sample FIFO write phase %0d", phase));
+    stop_tone_traffic();
+  endtask
+
+  // Elastic buffer read side. A word is written about every seventh core
+  // cycle and the false-full window is about one core cycle wide, so the
+  // reset steps over 35 consecutive core_clk edges around word 512, where a
+  // cleared read pointer reads as full, and covers words 510 to 514 with
+  // room for the latency estimate. Each round needs a fresh pulse of about
+  // 43 us, so all 1,024 phases (45 ms) are not run, only four more below.
+  task automatic link_drop_rounds();
+    int word;
+
+    start_tone_traffic(WORD_GATES, locked_period(WORD_PERIOD_MIN));
+    $display("elastic buffer rounds: PULSE_PERIOD %0d", shadow_period);
+    for (int step = -WORD_SPAN; step <= WORD_SPAN; step++) begin
+      word = WORD_FULL + $rtoi($floor(real'(step) * core_edge_period / (3.0 * ADC_NS) + 0.5));
+      drop_round(CONTROL_LINK_RESET, CONTROL_LINK_RESET, 0, 0,
+                 word_offset(WORD_FULL) + real'(step) * core_edge_period, 1'b0,
+                 $sformatf("a link soft reset near elastic buffer word %0d (core edge %0d)", word, step));
+    end
+
+    // words 256, 768, 1023 and 1 (as 1025)
+    drop_round(CONTROL_LINK_RESET, CONTROL_LINK_RESET, 0, 0, word_offset(256), 1'b0,
+               "a link soft reset near elastic buffer word 256");
+    drop_round(CONTROL_LINK_RESET, CONTROL_LINK_RESET, 1, 0, word_offset(768 - WORD_PULSE), 1'b0,
+               "a link soft reset near elastic buffer word 768");
+    drop_round(CONTROL_LINK_RESET, CONTROL_LINK_RESET, 1, 0, word_offset(1023 - WORD_PULSE), 1'b0,
+               "a link soft reset near elastic buffer word 1023");
+    drop_round(CONTROL_LINK_RESET, CONTROL_LINK_RESET, 1, 0, word_offset(1025 - WORD_PULSE), 1'b0,
+               "a link soft reset near elastic buffer word 1");
+    stop_tone_traffic();
+  endtask
+
   // GAUGE is lowered from 32 to 1 at a sweep of times after gate 0 of a
   // pulse and raised again later in the pulse. Every gate carries the same
   // pure X sample and all were seeded together, so they share one phase and
@@ -1522,9 +1764,9 @@ module orbit_das_tb;
       "midcfg":       begin case_name = "midcfg";   limit_us = 250.0;  end
       "seed":         begin case_name = "seed";     limit_us = 350.0;  end
       "spi":          begin case_name = "short";    limit_us = 300.0;  end
+      "reset_core":   begin case_name = "short";    limit_us = 1000.0; end
+      "reset_link":   begin case_name = "short";    limit_us = 2800.0; end
       "reset_adc",
-      "reset_core",
-      "reset_link",
       "reset_parity",
       "reset_pin",
       "drop":         begin case_name = "short";    limit_us = 250.0;  end
@@ -1580,8 +1822,14 @@ module orbit_das_tb;
         "seed":         test_sequence(1'b0);
         "spi":          test_spi();
         "reset_adc":    test_soft_reset(CONTROL_ADC_RESET);
-        "reset_core":   test_soft_reset(CONTROL_CORE_RESET);
-        "reset_link":   test_soft_reset(CONTROL_LINK_RESET);
+        "reset_core":   begin
+          test_soft_reset(CONTROL_CORE_RESET);
+          core_drop_rounds();
+        end
+        "reset_link":   begin
+          test_soft_reset(CONTROL_LINK_RESET);
+          link_drop_rounds();
+        end
         "reset_parity": test_reset_parity();
         "reset_pin":    test_reset_pin();
         "drop":         test_drop();
