# ===========================================================================
# bench.patch   Soft-reset edges and SPI frames cut by rst_n
# ===========================================================================
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -120,6 +120,10 @@
 - ``STATUS`` reads 0 at the end of the run, and ``DROPPED`` reads 0 except
   in the drop run, where it keeps the count read after the slow pulse.
 - The first SPI transaction starts right after ``rst_n`` rises.
+- ``pulse_trig`` changes only at a rising edge of ``adc_clk``, and each link
+  pin at most 6.0 ns after the ``link_clk`` edge that opens its half, except
+  while ``rst_n`` is low. From 6.0 ns after ``rst_n`` falls until it rises
+  the link pins are idle.
 
 A soft reset is written so that its last data bit lands in the middle of a
 pulse. The pulses still on their way are then exempt from the word checks.
@@ -171,6 +175,52 @@
 consecutive edges near word 513. The adc-and-core rounds counted none on
 either RTL, so they have not been shown to catch anything.
 
+ECO 2 adds soft-reset edge rounds and SPI frames cut by ``rst_n`` to three
+runs of its own configuration (``orbit_das_eco2``). In each round a soft
+reset is written so that the register file sets the bit at a chosen
+``core_clk`` edge, and the next write releases it. The rounds step that edge
+over the ``adc_clk`` cycle, 1.25 ns apart for the adc reset and 1.0 ns
+apart for the link reset. The following table gives the additions.
+
+==========  ==================================================  ==========================================
+Run         Addition                                            Checks
+==========  ==================================================  ==========================================
+reset_adc   16 rounds with the adc reset set while              ``pulse_trig`` edges, start of the first
+            ``pulse_trig`` is high, then 16 inside the gate     pulse at adc 3, whole pulses after each
+            window, at ``PULSE_PERIOD`` 600, ``GATE_DELAY``     release
+            12, ``GATE_COUNT`` 400, ``GAUGE`` 4, ``ALPHA`` 3
+reset_link  20 rounds with the link reset set 200 to 2,200      link pin edges, every valid word whole,
+            cycles after the trigger of a ramp pulse, at        idle pins 6.0 ns after ``rst_n`` falls
+            ``PULSE_PERIOD`` 3,000, ``GATE_DELAY`` 4,
+            ``GATE_COUNT`` 2,900, ``GAUGE`` 5, ``ALPHA`` 2,
+            then ``rst_n`` 3 ns into a high half of a ramp
+            pulse
+spi         a 48-bit frame with ``rst_n`` low for 7 ns          the second write ignored, the first
+            between rising edges 23 and 24, the same with a     transaction after each pulse served, and
+            2 us pulse while ``spi_sclk`` pauses for 10 us,     the write begun in reset served
+            and a write whose ``spi_cs_n`` falls while
+            ``rst_n`` is low
+==========  ==================================================  ==========================================
+
+A ramp pulse carries in gate g a pure X sample at 800 g / 65,536 of a turn,
+the same in every pulse, and its first pulse is seeded in every gate. With
+``GAUGE`` 5 the gates below 5 give D = 0, and every later gate gives 250
+(0x00FA), or 250 less 4,096 where H changes sign between the two gates,
+within 3 LSB. A word sent with a low byte of 0 therefore reads 0x0000 or
+0xF000 and fails. In the SPI frame, bits 24 to 47 are a write of
+``GATE_DELAY`` = 0x0123, which must be ignored because ``rst_n`` was low
+after the frame's first rising edge, so ``GATE_DELAY`` keeps its reset
+value 16.
+
+On release 1.1 the pin checks failed in all 16 trigger rounds, in 8 of the
+20 link rounds and in the earlier soft resets of reset_core and reset_link,
+the word check in 10 link rounds, and both cut frames wrote 0x0123. A link
+round whose bit is set in the first 5 ns of a high half, or 5 to 6 ns into a
+low half, is not caught, because the word then vanishes whole or its low
+byte is sampled before it changes. The adc rounds inside the gate window
+also meet the write enable of the sample FIFO, which the bench does not
+observe, since it works at the pins only.
+
 In the reset_pin run ``rst_n`` is asserted twice in mid-traffic. Each time a
 write of ``GATE_COUNT`` is started while ``rst_n`` is low. The first write
 has its first ``spi_sclk`` rising edge 40 ns before the release and must be
--- a/tb/orbit_das_tb.sv
+++ b/tb/orbit_das_tb.sv
@@ -408,6 +408,28 @@
     return {12'(xi), 12'(xq), 24'h000000};
   endfunction
 
+  // Pure X sample of gate g at 800 g / 65,536 of a turn, the same in every
+  // pulse. With a gauge of 5, D is 250 (0x00FA) from gate 5 on, or 250 less
+  // 4,096 where H changes sign between the two gates, and 0 below gate 5. A
+  // word that lost its low byte then reads 0x0000 or 0xF000.
+  localparam int RAMP_STEP  = 800;
+  localparam int RAMP_GAUGE = 5;
+  localparam int RAMP_D     = 250;
+  localparam int RAMP_SLACK = 3;
+
+  bit ramp_samples = 1'b0;
+
+  function automatic logic [47:0] ramp_sample(input int gate);
+    real angle;
+    int  xi;
+    int  xq;
+
+    angle = 2.0 * 3.141592653589793 * real'((RAMP_STEP * gate) % 65536) / 65536.0;
+    xi    = $rtoi($floor(1500.0 * $cos(angle) + 0.5));
+    xq    = $rtoi($floor(1500.0 * $sin(angle) + 0.5));
+    return {12'(xi), 12'(xq), 24'h000000};
+  endfunction
+
   // Rising-edge half: xi, xq of the sample, or random data outside the window
   always @(posedge adc_clk) begin
     logic [47:0] sample;
@@ -445,6 +467,8 @@
           sample = in_mem[case_base[plan_case[current_pulse]] + gate];
         else if (plan_tone[current_pulse])
           sample = tone_sample(current_pulse);
+        else if (ramp_samples)
+          sample = ramp_sample(gate);
       end
     end
     adc_data     = {sample[35:24], sample[47:36]};
@@ -561,6 +585,100 @@
     cs_n_previous = spi_cs_n;
   end
 
+  // Ramp pulses, every valid word a whole word of one gate
+  bit ramp_checking = 1'b0;
+  int ramp_gate     = 0;
+  int ramp_words    = 0;
+
+  task automatic check_ramp_word(input logic start, input logic [15:0] data);
+    int  value;
+    bit  whole;
+
+    if (start) ramp_gate = 0;
+    value = int'($signed(data));
+    if (ramp_gate < RAMP_GAUGE)
+      whole = data === 16'h0000;
+    else
+      whole = (value >= RAMP_D - RAMP_SLACK && value <= RAMP_D + RAMP_SLACK) ||
+              (value >= RAMP_D - 4096 - RAMP_SLACK && value <= RAMP_D - 4096 + RAMP_SLACK);
+    if (!whole)
+      fail($sformatf("valid link word %h at gate %0d of a ramp pulse, expected %h",
+                     data, ramp_gate, ramp_gate < RAMP_GAUGE ? 16'h0000 : 16'(RAMP_D)));
+    ramp_gate++;
+    ramp_words++;
+  endtask
+
+  always @(link_words) begin
+    if (ramp_checking && word_valid === 1'b1) check_ramp_word(word_start, word_data);
+  end
+
+  // ===========================================================================
+  // Pin edges
+  // ===========================================================================
+
+  // pulse_trig may change only at a rising edge of adc_clk, and a link pin
+  // only up to LINK_LATEST_NS after the link_clk edge that opens its half.
+  // A change is judged at the next clock edge, because a change at an edge
+  // can run before or after the edge's own process in that time step. rst_n
+  // is asserted without a clock, so pins may change while it is low.
+  localparam real LINK_LATEST_NS = 6.0;
+
+  realtime    adc_rise_time    = 0.0;
+  realtime    link_edge_time   = 0.0;
+  realtime    trig_change_time = -1.0;
+  realtime    link_change_time = -1.0;
+  logic [8:0] link_pins        = '0;
+  logic [8:0] link_pins_before = '0;
+  logic [8:0] link_pins_after  = '0;
+  logic       link_clk_level   = 1'b0;
+
+  function automatic bit pins_judged();
+    return link_checking && rst_n === 1'b1 && !scanning;
+  endfunction
+
+  always @(pulse_trig) begin
+    if (pins_judged() && $realtime > adc_rise_time && trig_change_time < 0.0)
+      trig_change_time = $realtime;
+  end
+
+  always @(posedge adc_clk) begin
+    if (trig_change_time >= 0.0 && trig_change_time < $realtime)
+      fail($sformatf("pulse_trig changed to %b at %0.3f ns, %0.3f ns after the rising edge of adc_clk",
+                     pulse_trig, trig_change_time, trig_change_time - adc_rise_time));
+    trig_change_time = -1.0;
+    adc_rise_time    = $realtime;
+  end
+
+  // rst_n is asserted without a clock, so the link pins must be idle from
+  // LINK_LATEST_NS after its fall until it rises.
+  always @(negedge rst_n) begin
+    #(LINK_LATEST_NS);
+    if (link_checking && !scanning && rst_n === 1'b0 && {link_frame, link_data} !== 9'h000)
+      fail($sformatf("link pins not idle %0.1f ns after rst_n fell: link_data %h, link_frame %b",
+                     LINK_LATEST_NS, link_data, link_frame));
+  end
+
+  always @(link_data or link_frame) begin
+    if (link_checking && !scanning && rst_n === 1'b0 && {link_frame, link_data} !== 9'h000)
+      fail($sformatf("link pins changed to link_data %h, link_frame %b while rst_n is low", link_data, link_frame));
+    if (pins_judged() && $realtime - link_edge_time > LINK_LATEST_NS && link_change_time < 0.0) begin
+      link_change_time = $realtime;
+      link_pins_before = link_pins;
+      link_pins_after  = {link_frame, link_data};
+      link_clk_level   = link_clk;
+    end
+    link_pins = {link_frame, link_data};
+  end
+
+  always @(link_clk) begin
+    if (link_change_time >= 0.0 && link_change_time < $realtime)
+      fail($sformatf("link pins changed at %0.3f ns, %0.3f ns into a %0s half: link_data %h to %h, link_frame %b to %b",
+                     link_change_time, link_change_time - link_edge_time, link_clk_level ? "high" : "low",
+                     link_pins_before[7:0], link_pins_after[7:0], link_pins_before[8], link_pins_after[8]));
+    link_change_time = -1.0;
+    link_edge_time   = $realtime;
+  end
+
   // ===========================================================================
   // SPI access
   // ===========================================================================
@@ -1480,6 +1598,281 @@
     stop_tone_traffic();
   endtask
 
+  // -------------------------------------------------------------------------
+  // Soft-reset edges
+  // -------------------------------------------------------------------------
+
+  // Link rounds: ramp pulses, with the reset set 200 to 2,200 cycles after
+  // the trigger while a pulse is on the link
+  localparam int  LINK_ROUNDS       = 20;
+  localparam int  LINK_EDGE_PERIOD  = 3000;
+  localparam int  LINK_EDGE_DELAY   = 4;
+  localparam int  LINK_EDGE_GATES   = 2900;
+  localparam int  LINK_EDGE_ALPHA   = 2;
+  localparam int  LINK_FIRST_CYCLE  = 200;
+  localparam int  LINK_LAST_CYCLE   = 2200;
+
+  // ADC rounds: the reset set while pulse_trig is high, then inside the
+  // gate window while samples enter the sample FIFO
+  localparam int  ADC_ROUNDS        = 16;
+  localparam int  ADC_EDGE_PERIOD   = 600;
+  localparam int  ADC_EDGE_DELAY    = 12;
+  localparam int  ADC_EDGE_GATES    = 400;
+  localparam int  ADC_EDGE_GAUGE    = 4;
+  localparam int  ADC_EDGE_ALPHA    = 3;
+  localparam int  ADC_WINDOW_CYCLE  = 150;
+
+  // The bench sees the trigger 2.5 ns after edge 0, so the bit is set no
+  // earlier than 5 ns after it.
+  localparam real TRIGGER_FROM_NS   = 5.0;
+
+  // 23 core cycles span 10 adc_clk cycles less 15 ps, so the core edges of
+  // any 200 ns meet every phase of adc_clk within 0.9 ns.
+  localparam real PHASE_SPAN_NS     = 200.0;
+
+  bit edge_running = 1'b0;
+
+  // The core_clk edge from t_from to t_to whose place in the adc_clk cycle
+  // is nearest to phase_ns after the rising edge
+  function automatic realtime core_edge_at_phase(input realtime t_from, input realtime t_to, input real phase_ns);
+    realtime t_core;
+    realtime best;
+    real     offset;
+    real     error;
+    real     best_error;
+
+    t_core = core_edge_near(t_from);
+    if (t_core < t_from) t_core += core_edge_period;
+    best       = t_core;
+    best_error = 1.0e9;
+    while (t_core <= t_to) begin
+      offset = (t_core - ADC_FIRST_NS) - $floor((t_core - ADC_FIRST_NS) / ADC_NS) * ADC_NS;
+      error  = offset > phase_ns ? offset - phase_ns : phase_ns - offset;
+      if (ADC_NS - error < error) error = ADC_NS - error;
+      if (error < best_error) begin
+        best       = t_core;
+        best_error = error;
+      end
+      t_core += core_edge_period;
+    end
+    return best;
+  endfunction
+
+  task automatic start_edge_traffic(input int period, input int delay, input int count,
+                                    input int gauge, input int alpha);
+    int first;
+
+    shadow_control = 16'h0000;
+    spi_write(REG_CONTROL, shadow_control);
+    run_stopped = 1'b1;
+    drain();
+    set_register(REG_PULSE_PERIOD, period, 1'b0);
+    set_register(REG_GATE_DELAY, delay, 1'b0);
+    set_register(REG_GATE_COUNT, count, 1'b0);
+    set_register(REG_GAUGE, gauge, 1'b0);
+    set_register(REG_ALPHA, alpha, 1'b0);
+
+    // every pulse outside a reset window must arrive whole
+    edge_running = 1'b1;
+    set_pending(-1, MODE_SHAPE, 1'b0);
+    fork
+      while (edge_running) begin
+        while (pending_valid && edge_running) @(posedge adc_clk);
+        if (edge_running) set_pending(-1, MODE_SHAPE, 1'b0);
+      end
+    join_none
+
+    // The first pulse is seeded in every gate, so the lanes hold nothing of
+    // the earlier traffic.
+    first = trig_count;
+    shadow_control = CONTROL_RUN;
+    spi_write(REG_CONTROL, CONTROL_RUN | CONTROL_CLEAR);
+    while (trig_count <= first) @(posedge adc_clk);
+  endtask
+
+  task automatic stop_edge_traffic();
+    edge_running   = 1'b0;
+    shadow_control = 16'h0000;
+    spi_write(REG_CONTROL, shadow_control);
+    run_stopped = 1'b1;
+    repeat (16) @(posedge adc_clk);
+    pending_valid = 1'b0;
+    drain();
+  endtask
+
+  // One soft reset that the register file sets at the core_clk edge nearest
+  // to phase_ns after an adc_clk edge, from from_ns to from_ns + span_ns
+  // after edge 0 of the first pulse that leaves time for the write, and
+  // released at once
+  task automatic edge_round(input logic [15:0] reset_bit, input real from_ns, input real span_ns,
+                            input real phase_ns, input string what);
+    int      n;
+    int      restart;
+    realtime t_from;
+    realtime t_edge;
+    realtime t_bit;
+
+    n = trig_count - 1;
+    forever begin
+      t_from = pulse_start(n) + from_ns;
+      t_edge = core_edge_at_phase(t_from, t_from + span_ns, phase_ns);
+      t_bit  = t_edge - 2.5 * core_edge_period;
+      if (t_bit - WRITE_LAST_BIT_NS > $realtime + 20.0) break;
+      n++;
+    end
+    $display("%s: set at %0.3f ns, %0.3f ns after edge %0d of pulse %0d", what, t_edge,
+             t_edge - ADC_FIRST_NS - $floor((t_edge - ADC_FIRST_NS) / ADC_NS) * ADC_NS,
+             $rtoi($floor((t_edge - pulse_start(n)) / ADC_NS)), n);
+
+    // The last data bit can precede the trigger of the pulse that the reset
+    // cuts. That pulse is then opened inside the window, so it is marked
+    // free again, and for an adc reset the trigger width is not judged.
+    if (reset_bit == CONTROL_ADC_RESET)
+      fork
+        begin
+          wait_until(pulse_start(n) + ADC_LAUNCH_NS + 1.0);
+          adc_disturbed = 1'b1;
+        end
+      join_none
+    control_at(t_bit, CONTROL_RUN | reset_bit, 1'b1);
+    open_window();
+    restart = trig_count;
+    release_at($realtime + WRITE_LAST_BIT_NS, CONTROL_RUN, reset_bit);
+
+    // An adc reset restarts the pulse timer, so the next round counts from
+    // the pulse that follows the release.
+    while (trig_count <= restart) @(posedge adc_clk);
+  endtask
+
+  // Link soft reset with a pulse on the link, the write swept over the
+  // link_clk cycle
+  task automatic link_edge_rounds();
+    int  cycle;
+    real phase;
+
+    ramp_samples  = 1'b1;
+    ramp_checking = 1'b1;
+    start_edge_traffic(LINK_EDGE_PERIOD, LINK_EDGE_DELAY, LINK_EDGE_GATES, RAMP_GAUGE, LINK_EDGE_ALPHA);
+    for (int round = 0; round < LINK_ROUNDS; round++) begin
+      cycle = LINK_FIRST_CYCLE + round * (LINK_LAST_CYCLE - LINK_FIRST_CYCLE) / LINK_ROUNDS;
+      phase = (real'(round) + 0.5) * ADC_NS / real'(LINK_ROUNDS);
+      edge_round(CONTROL_LINK_RESET, real'(cycle) * ADC_NS, PHASE_SPAN_NS, phase,
+                 $sformatf("link edge round %0d", round));
+    end
+    link_pin_reset();
+    stop_edge_traffic();
+    ramp_checking = 1'b0;
+    ramp_samples  = 1'b0;
+    $display("link edge rounds: %0d, ramp words checked %0d", LINK_ROUNDS, ramp_words);
+  endtask
+
+  // rst_n in the middle of a ramp pulse, 3 ns into a high half, so that a
+  // valid word is on the pins when it falls. The chip then holds its reset
+  // values, and run is cleared.
+  task automatic link_pin_reset();
+    int n;
+
+    n = trig_count - 1;
+    wait_until(trig_time[n] + real'(LINK_EDGE_DELAY + LINK_EDGE_GATES / 2) * ADC_NS);
+    wait_until(adc_edge_after($realtime) + 3.0);
+    open_window();
+    adc_disturbed = 1'b1;
+    edge_running  = 1'b0;
+    pending_valid = 1'b0;
+    rst_n = 1'b0;
+    rst_fall_time = $realtime;
+    #(200.0);
+    rst_n = 1'b1;
+    reset_shadows();
+    close_window();
+    whole_from = 0.0;
+    $display("rst_n with pulse %0d on the link, gate %0d", n, ramp_gate);
+  endtask
+
+  // Adc soft reset swept over the adc_clk cycle, first while pulse_trig is
+  // high, then inside the gate window. The bit is set within 4 cycles of
+  // edge 0, so the trigger is cut short also where the reset takes hold two
+  // edges late. The rounds in the window meet the write enable of the
+  // sample FIFO, which the pins do not show.
+  task automatic adc_edge_rounds();
+    real phase;
+
+    start_edge_traffic(ADC_EDGE_PERIOD, ADC_EDGE_DELAY, ADC_EDGE_GATES, ADC_EDGE_GAUGE, ADC_EDGE_ALPHA);
+    for (int round = 0; round < ADC_ROUNDS; round++) begin
+      phase = (real'(round) + 0.5) * ADC_NS / real'(ADC_ROUNDS);
+      edge_round(CONTROL_ADC_RESET, TRIGGER_FROM_NS, 4.0 * ADC_NS, phase,
+                 $sformatf("adc trigger round %0d", round));
+    end
+    for (int round = 0; round < ADC_ROUNDS; round++) begin
+      phase = (real'(round) + 0.5) * ADC_NS / real'(ADC_ROUNDS);
+      edge_round(CONTROL_ADC_RESET, real'(ADC_WINDOW_CYCLE + 8 * round) * ADC_NS, PHASE_SPAN_NS, phase,
+                 $sformatf("adc window round %0d", round));
+    end
+    stop_edge_traffic();
+    $display("adc edge rounds: %0d", 2 * ADC_ROUNDS);
+  endtask
+
+  // -------------------------------------------------------------------------
+  // SPI frames across rst_n pulses
+  // -------------------------------------------------------------------------
+
+  // A 48-bit frame, a write of PULSE_PERIOD and from edge 24 a write of
+  // GATE_DELAY. rst_n goes low start_ns after rising edge 23 for low_ns, and
+  // spi_sclk stays low for pause_ns after that edge. No edge finds rst_n low,
+  // and the second write must still be ignored.
+  localparam logic [15:0] FRAME_DELAY = 16'h0123;
+
+  task automatic reset_inside_frame(input real pause_ns, input real start_ns, input real low_ns, input string what);
+    logic [63:0] send;
+
+    send = {16'h0000, 1'b0, REG_PULSE_PERIOD, 16'h0321, 1'b0, REG_GATE_DELAY, FRAME_DELAY};
+    while (spi_busy) #(SCLK_NS);
+    spi_busy = 1'b1;
+    fork
+      u_spi.frame(48, send, 23, pause_ns);
+      begin
+        repeat (24) @(posedge spi_sclk);
+        #(start_ns);
+        rst_n = 1'b0;
+        rst_fall_time = $realtime;
+        #(low_ns);
+        rst_n = 1'b1;
+      end
+    join
+    spi_busy = 1'b0;
+    reset_shadows();
+
+    // the first transaction after the release is served in full
+    spi_write(REG_GATE_COUNT, 16'd341);
+    expect_register(REG_GATE_COUNT, 16'd341, {"first write after ", what});
+    expect_register(REG_GATE_DELAY, 16'd16, what);
+    expect_register(REG_PULSE_PERIOD, 16'd4166, what);
+    expect_register(REG_CONTROL, 16'h0000, what);
+  endtask
+
+  task automatic test_spi_reset_frames();
+    logic [39:0] received;
+
+    reset_inside_frame(0.0, 30.0, 7.0, "rst_n low for 7 ns between edges 23 and 24");
+    reset_inside_frame(10000.0, 4000.0, 2000.0, "rst_n low for 2 us in a pause after edge 23");
+
+    // A write whose spi_cs_n falls while rst_n is low, with every rising
+    // edge after the release, is served.
+    rst_n = 1'b0;
+    rst_fall_time = $realtime;
+    reset_shadows();
+    #(200.0);
+    fork
+      spi_transfer(24, {16'h0000, 1'b0, REG_GATE_DELAY, 16'h0077}, received);
+      begin
+        #(SCLK_NS / 2.0 - SPI_FIRST_NS);
+        rst_n = 1'b1;
+      end
+    join
+    expect_register(REG_GATE_DELAY, 16'h0077, "write begun while rst_n was low");
+    shadow_delay = 16'h0077;
+  endtask
+
   // GAUGE is lowered from 32 to 1 at a sweep of times after gate 0 of a
   // pulse and raised again later in the pulse. Every gate carries the same
   // pure X sample and all were seeded together, so they share one phase and
@@ -1764,9 +2157,9 @@
       "midcfg":       begin case_name = "midcfg";   limit_us = 250.0;  end
       "seed":         begin case_name = "seed";     limit_us = 350.0;  end
       "spi":          begin case_name = "short";    limit_us = 300.0;  end
+      "reset_adc":    begin case_name = "short";    limit_us = 1200.0; end
       "reset_core":   begin case_name = "short";    limit_us = 1000.0; end
-      "reset_link":   begin case_name = "short";    limit_us = 2800.0; end
-      "reset_adc",
+      "reset_link":   begin case_name = "short";    limit_us = 4000.0; end
       "reset_parity",
       "reset_pin",
       "drop":         begin case_name = "short";    limit_us = 250.0;  end
@@ -1820,8 +2213,14 @@
         end
         "midcfg":       test_sequence(1'b1);
         "seed":         test_sequence(1'b0);
-        "spi":          test_spi();
-        "reset_adc":    test_soft_reset(CONTROL_ADC_RESET);
+        "spi":          begin
+          test_spi();
+          test_spi_reset_frames();
+        end
+        "reset_adc":    begin
+          test_soft_reset(CONTROL_ADC_RESET);
+          adc_edge_rounds();
+        end
         "reset_core":   begin
           test_soft_reset(CONTROL_CORE_RESET);
           core_drop_rounds();
@@ -1829,6 +2228,7 @@
         "reset_link":   begin
           test_soft_reset(CONTROL_LINK_RESET);
           link_drop_rounds();
+          link_edge_rounds();
         end
         "reset_parity": test_reset_parity();
         "reset_pin":    test_reset_pin();
--- a/tb/spi_host.sv
+++ b/tb/spi_host.sv
@@ -40,4 +40,22 @@
     #(GAP_NS);
   endtask
 
+  // A frame of up to 64 bits, with spi_sclk held low for pause_ns after
+  // rising edge pause_edge, counted from 0
+  task automatic frame(input int bits, input logic [63:0] send, input int pause_edge, input real pause_ns);
+    spi_cs_n = 1'b0;
+    for (int i = bits - 1; i >= 0; i--) begin
+      spi_mosi = send[i];
+      #(SCLK_NS / 2.0);
+      spi_sclk = 1'b1;
+      #(SCLK_NS / 2.0);
+      spi_sclk = 1'b0;
+      if (bits - 1 - i == pause_edge) #(pause_ns);
+    end
+    #(SCLK_NS / 2.0);
+    spi_cs_n = 1'b1;
+    spi_mosi = 1'b0;
+    #(GAP_NS);
+  endtask
+
 endmodule
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -200,6 +200,10 @@
             2 us pulse while ``spi_sclk`` pauses for 10 us,     the write begun in reset served
             and a write whose ``spi_cs_n`` falls while
             ``rst_n`` is low
+reset_adc   ``fifo_enable_probe`` bound into ``sample_fifo``    ``wr_push`` (enable of the entry
+            by ``make eco2-fifo-enable``, outside the signed    registers and the write pointer) changes
+            bench, also in reset_core                           only at a rising edge of ``wr_clk``,
+                                                                except while ``wr_count_rst_n`` is low
 ==========  ==================================================  ==========================================
 
 A ramp pulse carries in gate g a pure X sample at 800 g / 65,536 of a turn,
--- /dev/null
+++ b/tb/fifo_enable_probe.sv
@@ -0,0 +1,90 @@
+// ===========================================================================
+// fifo_enable_probe.sv   Sample FIFO write enable, judged at wr_clk edges
+// ===========================================================================
+
+`timescale 1ns / 1ps
+
+module fifo_enable_probe #(
+  parameter string WATCHED = "enable"
+) (
+  input wire clock,
+  input wire enable,
+  input wire chip_rst_n
+);
+
+  string   scope;
+  realtime rise_time    = -1.0;
+  realtime pending_time = -1.0;
+  logic    pending_value;
+  bit      pending      = 1'b0;
+  int      changes      = 0;
+  int      at_edges     = 0;
+  int      in_reset     = 0;
+  int      between      = 0;
+
+  // Name of the watched signal in the bound instance
+  initial begin
+    scope = $sformatf("%m");
+    for (int i = scope.len() - 1; i > 0; i--) begin
+      if (scope[i] == ".") begin
+        scope = scope.substr(0, i - 1);
+        break;
+      end
+    end
+  end
+
+  task automatic report_pending();
+    if (pending) begin
+      between++;
+      $display("ERROR fifo_enable %0.3f ns: %s.%s changed to %b, %0.3f ns after the rising edge of the write clock",
+               pending_time, scope, WATCHED, pending_value, pending_time - rise_time);
+      pending = 1'b0;
+    end
+  endtask
+
+  // Write clock
+  always @(posedge clock) begin
+    report_pending();
+    rise_time = $realtime;
+  end
+
+  // A change between edges is held until the next event and dropped if the
+  // chip reset falls in the same time step, because that reset can settle
+  // after the enable that it clears.
+  always @(negedge chip_rst_n) begin
+    if (pending && pending_time == $realtime) begin
+      pending = 1'b0;
+      in_reset++;
+    end
+  end
+
+  // Watched enable
+  always @(enable) begin
+    changes++;
+    if ($realtime == rise_time) begin
+      at_edges++;
+    end else if (chip_rst_n !== 1'b1) begin
+      in_reset++;
+    end else if (!(pending && pending_time == $realtime)) begin
+      report_pending();
+      pending       = 1'b1;
+      pending_time  = $realtime;
+      pending_value = enable;
+    end
+  end
+
+  // Summary
+  final begin
+    report_pending();
+    $display("FIFO ENABLE %s.%s: %0d changes, %0d at rising edges, %0d in chip reset, %0d between edges",
+             scope, WATCHED, changes, at_edges, in_reset, between);
+  end
+
+endmodule
+
+// Entry registers and write pointer of every sample_fifo
+bind sample_fifo fifo_enable_probe #(.WATCHED("wr_push")) u_enable_probe (
+  .clock      (wr_clk),
+  .enable     (wr_push),
+  .chip_rst_n (wr_count_rst_n)
+);
