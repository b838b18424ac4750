// ===========================================================================
// orbit_das_tb.sv   Chip testbench, driven and checked at the pins
// ===========================================================================

`timescale 1ns / 1ps

module orbit_das_tb;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam int  MAX_CASE_PULSES = 64;
  localparam int  MAX_PULSES      = 256;
  localparam int  MAX_SAMPLES     = 16384;
  localparam int  REPORT_LIMIT    = 16;
  localparam int  SCAN_LONGEST    = 4096;
  localparam int  SCAN_CONFIRM    = 64;

  localparam real ADC_NS           = 20.0;
  localparam real SCAN_NS          = 40.0;
  localparam real SCLK_NS          = 50.0;
  localparam real ADC_LAUNCH_NS    = 2.5;
  localparam real ADC_FIRST_NS     = 13.7;
  localparam real CORE_START_NS    = 1000.0;
  localparam real RELEASE_AHEAD_NS = 800.0;
  localparam real CORE_SLOW_NS     = 40.0;
  localparam real SETTLE_NS        = 20000.0;

  // Release edges of the specification, section 5.2. Edge 1 is the first
  // rising edge of adc_clk after the SPI edge that samples the last data
  // bit of the write that clears the soft-reset bit.
  localparam int  CORE_WHOLE_EDGE  = 7;
  localparam int  LINK_WHOLE_EDGE  = -12;
  localparam int  ADC_WHOLE_DELAY  = 4;
  localparam int  ADC_START_EDGE   = 3;
  localparam real SPI_FIRST_NS     = 10.0;

  // Zero pulses: GAUGE 32 and at most 32 gates give D = 0 in every gate
  localparam int  ZERO_GATES       = 24;
  localparam int  ZERO_PERIOD      = 120;

  // Time from the fall of spi_cs_n to the rising edge that samples the last
  // data bit of a write.
  localparam real WRITE_LAST_BIT_NS = 23.5 * SCLK_NS;

  localparam logic [6:0] REG_ID           = 7'h00;
  localparam logic [6:0] REG_CONTROL      = 7'h01;
  localparam logic [6:0] REG_PULSE_PERIOD = 7'h02;
  localparam logic [6:0] REG_GATE_DELAY   = 7'h03;
  localparam logic [6:0] REG_GATE_COUNT   = 7'h04;
  localparam logic [6:0] REG_GAUGE        = 7'h05;
  localparam logic [6:0] REG_ALPHA        = 7'h06;
  localparam logic [6:0] REG_STATUS       = 7'h08;
  localparam logic [6:0] REG_DROPPED      = 7'h09;

  localparam logic [15:0] CONTROL_RUN        = 16'h0001;
  localparam logic [15:0] CONTROL_CLEAR      = 16'h0002;
  localparam logic [15:0] CONTROL_ADC_RESET  = 16'h0010;
  localparam logic [15:0] CONTROL_CORE_RESET = 16'h0020;
  localparam logic [15:0] CONTROL_LINK_RESET = 16'h0040;

  localparam logic [15:0] ID_VALUE = 16'hDA50;

  // pulse checking modes
  localparam int MODE_FREE  = 0;
  localparam int MODE_SHAPE = 1;
  localparam int MODE_CHECK = 2;

  // ===========================================================================
  // Clocks and pins
  // ===========================================================================

  real core_ns         = 8.695;
  real core_nominal_ns = 8.695;

  logic core_clk = 1'b0;
  logic adc_clk  = 1'b0;
  logic scan_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_ns));
    core_nominal_ns = core_ns;
    #1.3;
    forever #(core_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(ADC_FIRST_NS - ADC_NS / 2.0);
    forever #(ADC_NS / 2.0) adc_clk = ~adc_clk;
  end

  initial begin
    #5.1;
    forever #(SCAN_NS / 2.0) scan_clk = ~scan_clk;
  end

  logic        rst_n     = 1'b1;
  logic [23:0] adc_data  = '0;
  logic        scan_en   = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in   = '0;
  bit          scanning  = 1'b0;

  logic        pulse_trig;
  logic        link_clk;
  logic [7:0]  link_data;
  logic        link_frame;
  logic        spi_sclk;
  logic        spi_cs_n;
  logic        spi_mosi;
  logic        spi_miso;
  logic [7:0]  scan_out;

  orbit_das dut (
    .core_clk   (core_clk),
    .adc_clk    (adc_clk),
    .adc_data   (adc_data),
    .pulse_trig (pulse_trig),
    .link_clk   (link_clk),
    .link_data  (link_data),
    .link_frame (link_frame),
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .rst_n      (rst_n),
    .scan_clk   (scan_clk),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  spi_host #(
    .SCLK_NS (SCLK_NS)
  ) u_spi (
    .spi_sclk (spi_sclk),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso)
  );

  int unsigned link_words;
  logic [15:0] word_data;
  logic        word_valid;
  logic        word_start;

  link_receiver u_link (
    .link_clk   (link_clk),
    .link_data  (link_data),
    .link_frame (link_frame),
    .words      (link_words),
    .word_data  (word_data),
    .word_valid (word_valid),
    .word_start (word_start)
  );

  // ===========================================================================
  // Error reporting
  // ===========================================================================

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 60) $display("ERROR %0.1f ns: %s", $realtime, message);
  endtask

  int unsigned random_state = 32'h2545F491;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic wait_until(input realtime t);
    if (t > $realtime) #(t - $realtime);
  endtask

  // ===========================================================================
  // Test case
  // ===========================================================================

  string test_name = "workload";
  string case_name = "short";

  logic [63:0] cfg_mem [0:MAX_CASE_PULSES];
  logic [47:0] in_mem  [0:MAX_SAMPLES];
  logic [15:0] out_mem [0:MAX_SAMPLES];

  int case_pulses = 0;
  int case_base   [MAX_CASE_PULSES];
  int case_period [MAX_CASE_PULSES];
  int case_delay  [MAX_CASE_PULSES];
  int case_count  [MAX_CASE_PULSES];
  int case_gauge  [MAX_CASE_PULSES];
  int case_alpha  [MAX_CASE_PULSES];
  bit case_clear  [MAX_CASE_PULSES];

  task automatic load_case(input string name);
    string prefix;
    int    total;

    prefix = {"tests/cases/chip_", name};
    cfg_mem[0] = '1;
    in_mem[0]  = '1;
    out_mem[0] = '1;
    $readmemh({prefix, ".cfg.hex"}, cfg_mem);
    $readmemh({prefix, ".in.hex"}, in_mem);
    $readmemh({prefix, ".out.hex"}, out_mem);

    if (cfg_mem[0] == '1 || in_mem[0] == '1 || out_mem[0] == '1) begin
      fail({"case files ", prefix, ".* missing or unreadable"});
      return;
    end

    case_pulses = int'(cfg_mem[0]);
    if (case_pulses < 1 || case_pulses >= MAX_CASE_PULSES) begin
      fail($sformatf("case %s holds %0d pulses", name, case_pulses));
      case_pulses = 0;
      return;
    end

    total = 0;
    for (int p = 0; p < case_pulses; p++) begin
      case_period[p] = int'(cfg_mem[p + 1][63:48]);
      case_delay[p]  = int'(cfg_mem[p + 1][47:32]);
      case_count[p]  = int'(cfg_mem[p + 1][28:16]);
      case_gauge[p]  = int'(cfg_mem[p + 1][13:8]);
      case_alpha[p]  = int'(cfg_mem[p + 1][6:4]);
      case_clear[p]  = cfg_mem[p + 1][0];
      case_base[p]   = total + 1;
      total += case_count[p];
    end

    if (total != int'(in_mem[0]) || total != int'(out_mem[0]) || total >= MAX_SAMPLES)
      fail($sformatf("case %s: %0d gates configured, %0d samples, %0d results",
                     name, total, int'(in_mem[0]), int'(out_mem[0])));
    $display("case chip_%s: %0d pulses, %0d gates", name, case_pulses, total);
  endtask

  // ===========================================================================
  // Pulse plan
  // ===========================================================================

  // Every pulse_trig rise opens bench pulse n. Its plan comes from the pending
  // entry armed by the sequence, or is free with random samples.
  int          trig_count     = 0;
  int          plan_case      [MAX_PULSES] = '{default: 0};
  int          plan_mode      [MAX_PULSES] = '{default: 0};
  int          plan_count     [MAX_PULSES] = '{default: 0};
  int          plan_delay     [MAX_PULSES] = '{default: 0};
  int          plan_period    [MAX_PULSES] = '{default: 0};
  bit          plan_zero      [MAX_PULSES] = '{default: 1'b0};
  bit          plan_tone      [MAX_PULSES] = '{default: 1'b0};
  bit          plan_armed     [MAX_PULSES] = '{default: 1'b0};
  bit          plan_either    [MAX_PULSES] = '{default: 1'b0};
  realtime     trig_time      [MAX_PULSES] = '{default: 0.0};
  realtime     gate0_time     [MAX_PULSES] = '{default: 0.0};
  bit          gate0_launched [MAX_PULSES] = '{default: 1'b0};

  bit          pending_valid  = 1'b0;
  int          pending_case   = -1;
  int          pending_mode   = MODE_FREE;
  bit          pending_zero   = 1'b0;
  bit          pending_tone   = 1'b0;
  bit          tone_samples   = 1'b0;
  int          pending_count  = 0;
  int          pending_delay  = 0;
  int          pending_period = 0;
  int          pending_taken  = -1;

  // Reset windows
  bit          window_active   = 1'b0;
  bit          window_consumes = 1'b0;
  realtime     window_mark     = 0.0;
  realtime     whole_from      = 0.0;
  realtime     adc_start_time  = 0.0;
  bit          either_next     = 1'b0;
  bit          zero_traffic    = 1'b0;
  bit          adc_disturbed   = 1'b0;
  bit          run_stopped     = 1'b0;
  realtime     rst_fall_time   = 0.0;

  // Register shadows
  logic [15:0] shadow_control = 16'h0000;
  int          shadow_period  = 4166;
  int          shadow_delay   = 16;
  int          shadow_count   = 4096;
  int          shadow_gauge   = 8;
  int          shadow_alpha   = 4;

  task automatic reset_shadows();
    shadow_control = 16'h0000;
    shadow_period  = 4166;
    shadow_delay   = 16;
    shadow_count   = 4096;
    shadow_gauge   = 8;
    shadow_alpha   = 4;
  endtask

  task automatic set_pending(input int p, input int mode, input bit zero);
    pending_case   = p;
    pending_mode   = mode;
    pending_zero   = zero;
    pending_count  = p >= 0 ? case_count[p] : shadow_count;
    pending_delay  = p >= 0 ? case_delay[p] : shadow_delay;
    pending_period = p >= 0 ? case_period[p] : shadow_period;
    pending_tone   = tone_samples;
    pending_valid  = 1'b1;
  endtask

  // ===========================================================================
  // ADC source and trigger monitor
  // ===========================================================================

  logic        trig_previous = 1'b0;
  int          edge_index    = 0;
  int          trig_high     = 0;
  int          current_pulse = -1;
  logic [23:0] falling_half  = '0;
  real         shortest_spacing_ns = 1.0e9;

  task automatic open_pulse();
    int      n;
    int      spacing;
    int      window_end;
    bit      in_window;

    n = trig_count;
    spacing = edge_index + 1;
    if (n >= MAX_PULSES) begin
      fail("more pulses than the bench can follow");
      current_pulse = -1;
      return;
    end

    // spacing from the previous pulse
    if (n > 0 && plan_armed[n - 1] && !adc_disturbed && !run_stopped) begin
      window_end = plan_delay[n - 1] + plan_count[n - 1] + 32;
      if (plan_period[n - 1] > window_end + 2) begin
        if (spacing != plan_period[n - 1])
          fail($sformatf("pulse %0d started %0d cycles after pulse %0d, PULSE_PERIOD is %0d",
                         n, spacing, n - 1, plan_period[n - 1]));
      end else if (spacing < window_end - 1 || spacing > window_end + 2 && spacing > plan_period[n - 1]) begin
        fail($sformatf("pulse %0d started %0d cycles after pulse %0d, earliest start is %0d",
                       n, spacing, n - 1, window_end));
      end
      if (real'(spacing) * ADC_NS < shortest_spacing_ns) shortest_spacing_ns = real'(spacing) * ADC_NS;
    end

    trig_time[n]      = $realtime - ADC_LAUNCH_NS;
    gate0_launched[n] = 1'b0;
    in_window = window_active;

    // first pulse after an adc reset
    if (adc_start_time > 0.0) begin
      if (trig_time[n] < adc_start_time - 1.0 || trig_time[n] > adc_start_time + 1.0)
        fail($sformatf("pulse %0d started at %0.1f ns after the adc reset, expected %0.1f ns",
                       n, trig_time[n], adc_start_time));
      adc_start_time = 0.0;
    end
    plan_either[n] = either_next;
    either_next    = 1'b0;

    if (pending_valid && (!in_window || window_consumes)) begin
      plan_case[n]   = pending_case;
      plan_mode[n]   = pending_mode;
      plan_zero[n]   = pending_zero;
      plan_tone[n]   = pending_tone;
      plan_count[n]  = pending_count;
      plan_delay[n]  = pending_delay;
      plan_period[n] = pending_period;
      plan_armed[n]  = 1'b1;
      pending_valid  = 1'b0;
      pending_taken  = n;
    end else begin
      plan_case[n]   = -1;
      plan_mode[n]   = zero_traffic ? MODE_CHECK : in_window ? MODE_SHAPE : MODE_FREE;
      plan_zero[n]   = zero_traffic;
      plan_tone[n]   = 1'b0;
      plan_count[n]  = shadow_count;
      plan_delay[n]  = shadow_delay;
      plan_period[n] = shadow_period;
      plan_armed[n]  = zero_traffic;
    end

    edge_index    = 0;
    current_pulse = n;
    adc_disturbed = 1'b0;
    run_stopped   = 1'b0;
    trig_count    = n + 1;
  endtask

  // Pure X sample, the same for every gate of a pulse and turned by 3/8 of
  // a turn from one pulse to the next
  function automatic logic [47:0] tone_sample(input int n);
    real angle;
    int  xi;
    int  xq;

    angle = 2.0 * 3.141592653589793 * 0.375 * real'(n % 8);
    xi    = $rtoi($floor(1500.0 * $cos(angle) + 0.5));
    xq    = $rtoi($floor(1500.0 * $sin(angle) + 0.5));
    return {12'(xi), 12'(xq), 24'h000000};
  endfunction

  // Rising-edge half: xi, xq of the sample, or random data outside the window
  always @(posedge adc_clk) begin
    logic [47:0] sample;
    int          gate;

    #(ADC_LAUNCH_NS);
    if (pulse_trig === 1'b1 && trig_previous !== 1'b1 && rst_n && !scanning)
      open_pulse();
    else
      edge_index++;

    // trigger width
    if (scanning) begin
      trig_high = 0;
    end else if (pulse_trig === 1'b1) begin
      trig_high++;
      if (!rst_n && $realtime - rst_fall_time > 40.0) fail("pulse_trig high while rst_n is low");
    end else if (trig_high > 0) begin
      if (trig_high != 8 && !adc_disturbed)
        fail($sformatf("pulse_trig high for %0d cycles", trig_high));
      trig_high = 0;
    end
    trig_previous = scanning ? 1'b1 : pulse_trig;

    sample = 48'({next_random(), next_random()});
    if (current_pulse >= 0) begin
      gate = edge_index - plan_delay[current_pulse];
      if (gate >= 0 && gate < plan_count[current_pulse]) begin
        if (gate == 0) begin
          gate0_time[current_pulse]     = $realtime;
          gate0_launched[current_pulse] = 1'b1;
          if ($realtime - ADC_LAUNCH_NS < whole_from) plan_either[current_pulse] = 1'b1;
        end
        if (plan_case[current_pulse] >= 0)
          sample = in_mem[case_base[plan_case[current_pulse]] + gate];
        else if (plan_tone[current_pulse])
          sample = tone_sample(current_pulse);
      end
    end
    adc_data     = {sample[35:24], sample[47:36]};
    falling_half = {sample[11:0], sample[23:12]};
  end

  // Falling-edge half: yi, yq
  always @(negedge adc_clk) begin
    #(ADC_LAUNCH_NS);
    adc_data = falling_half;
  end

  // ===========================================================================
  // Link checker
  // ===========================================================================

  bit      link_checking = 1'b0;
  int      open_pulse_index = -1;
  int      open_gate     = 0;
  bit      link_seen     [MAX_PULSES] = '{default: 1'b0};
  bit      link_done     [MAX_PULSES] = '{default: 1'b0};
  int      link_received [MAX_PULSES] = '{default: 0};
  int      link_correct  [MAX_PULSES] = '{default: 0};
  int      link_wrong    [MAX_PULSES] = '{default: 0};
  int      link_gaps     [MAX_PULSES] = '{default: 0};
  realtime link_first    [MAX_PULSES] = '{default: 0.0};
  int      words_compared = 0;

  function automatic int latest_launched();
    for (int n = trig_count - 1; n >= 0; n--)
      if (gate0_launched[n]) return n;
    return -1;
  endfunction

  task automatic compare_word(input int n, input int gate, input logic [15:0] data);
    logic [15:0] expected;

    if (plan_mode[n] != MODE_CHECK) return;
    expected = plan_zero[n] ? 16'h0000 : out_mem[case_base[plan_case[n]] + gate];
    words_compared++;
    if (data === expected) begin
      link_correct[n]++;
    end else begin
      link_wrong[n]++;
      if (link_wrong[n] <= REPORT_LIMIT)
        fail($sformatf("pulse %0d (case pulse %0d) gate %0d: D = %h, expected %h",
                       n, plan_case[n], gate, data, expected));
      else
        errors++;
    end
  endtask

  task automatic check_link_word(input logic valid, input logic start, input logic [15:0] data);
    int n;

    if (!valid) begin
      if (start !== 1'b0 || data !== 16'h0000)
        fail($sformatf("idle link word carries data %h, gate-0 bit %b", data, start));
      n = open_pulse_index;
      if (n >= 0 && plan_mode[n] != MODE_FREE && open_gate < plan_count[n]) begin
        if (link_gaps[n] == 0)
          fail($sformatf("pulse %0d: gap on the link after gate %0d", n, open_gate - 1));
        link_gaps[n]++;
      end
      return;
    end

    if (!rst_n && $realtime - rst_fall_time > 40.0) fail("valid link word while rst_n is low");

    if (start) begin
      n = open_pulse_index;
      if (n >= 0 && plan_mode[n] != MODE_FREE && open_gate < plan_count[n])
        fail($sformatf("pulse %0d: cut after %0d of %0d gates by a gate-0 word", n, open_gate, plan_count[n]));
      n = latest_launched();
      if (n < 0) begin
        fail("gate-0 word on the link before any pulse");
        return;
      end
      if (link_seen[n] && plan_mode[n] != MODE_FREE)
        fail($sformatf("pulse %0d: second gate-0 word", n));
      open_pulse_index = n;
      open_gate        = 0;
      link_seen[n]     = 1'b1;
      link_first[n]    = $realtime;
    end else begin
      n = open_pulse_index;
      if (n < 0) begin
        fail($sformatf("valid link word %h before any gate-0 word", data));
        return;
      end
      if (open_gate >= plan_count[n]) begin
        if (plan_mode[n] != MODE_FREE)
          fail($sformatf("valid link word %h after the last gate of pulse %0d", data, n));
        return;
      end
    end

    compare_word(n, open_gate, data);
    open_gate++;
    link_received[n] = open_gate;
    if (open_gate == plan_count[n]) link_done[n] = 1'b1;
  endtask

  always @(link_words) begin
    if (link_checking) check_link_word(word_valid, word_start, word_data);
  end

  // spi_miso stays 0 while spi_cs_n is high
  logic cs_n_previous = 1'b1;

  always @(posedge core_clk) begin
    if (link_checking && spi_cs_n && cs_n_previous && spi_miso !== 1'b0)
      fail("spi_miso not 0 while spi_cs_n is high");
    cs_n_previous = spi_cs_n;
  end

  // ===========================================================================
  // SPI access
  // ===========================================================================

  bit spi_busy   = 1'b0;
  int spi_writes = 0;

  task automatic spi_transfer(input int bits, input logic [39:0] send, output logic [39:0] received);
    while (spi_busy) #(SCLK_NS);
    spi_busy = 1'b1;
    u_spi.transfer(bits, send, received);
    spi_busy = 1'b0;
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [15:0] value);
    logic [39:0] received;

    spi_transfer(24, {16'h0000, 1'b0, address, value}, received);
    spi_writes++;
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [15:0] value);
    logic [39:0] received;

    spi_transfer(32, {8'h00, 1'b1, address, 24'h000000}, received);
    if (received[23:16] !== 8'h00)
      fail($sformatf("spi_miso not 0 in the dummy byte of a read of %h", address));
    value = received[15:0];
  endtask

  task automatic expect_register(input logic [6:0] address, input logic [15:0] expected, input string what);
    logic [15:0] value;

    spi_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  task automatic set_register(input logic [6:0] address, input int value, input bit decoy);
    int shadow;

    case (address)
      REG_PULSE_PERIOD: shadow = shadow_period;
      REG_GATE_DELAY:   shadow = shadow_delay;
      REG_GATE_COUNT:   shadow = shadow_count;
      REG_GAUGE:        shadow = shadow_gauge;
      default:          shadow = shadow_alpha;
    endcase
    if (shadow == value) return;

    // A decoy value written first must be overwritten by the later write.
    if (decoy) spi_write(address, 16'(value ^ 1));
    spi_write(address, 16'(value));

    case (address)
      REG_PULSE_PERIOD: shadow_period = value;
      REG_GATE_DELAY:   shadow_delay  = value;
      REG_GATE_COUNT:   shadow_count  = value;
      REG_GAUGE:        shadow_gauge  = value;
      default:          shadow_alpha  = value;
    endcase
  endtask

  // ===========================================================================
  // Sequencing
  // ===========================================================================

  task automatic write_adc_settings(input int p, input bit decoy);
    set_register(REG_PULSE_PERIOD, case_period[p], decoy);
    set_register(REG_GATE_DELAY, case_delay[p], decoy);
    set_register(REG_GATE_COUNT, case_count[p], decoy);
  endtask

  bit force_clear = 1'b0;

  task automatic write_core_settings(input int p, input bit decoy);
    set_register(REG_GAUGE, case_gauge[p], decoy);
    set_register(REG_ALPHA, case_alpha[p], decoy);
    if (case_clear[p] || force_clear) spi_write(REG_CONTROL, shadow_control | CONTROL_CLEAR);
  endtask

  task automatic wait_core_start(input int n);
    while (!gate0_launched[n] && trig_count <= n + 1) @(posedge adc_clk);
    if (gate0_launched[n]) wait_until(gate0_time[n] + CORE_START_NS);
  endtask

  // Settings and run for the first pulse of a sequence
  task automatic start_run(input int p, input int mode);
    write_adc_settings(p, 1'b0);
    write_core_settings(p, 1'b0);
    set_pending(p, mode, 1'b0);
    shadow_control = shadow_control | CONTROL_RUN;
    spi_write(REG_CONTROL, shadow_control);
  endtask

  // Settings for case pulse p, written while the previous pulse runs
  task automatic arm_next(input int p, input int mode, input bit decoy);
    int      n;
    realtime next_start;

    while (pending_valid) @(posedge adc_clk);
    n = pending_taken;
    if (decoy) write_adc_settings(p, 1'b1);
    wait_core_start(n);
    write_adc_settings(p, decoy);
    write_core_settings(p, decoy);
    next_start = trig_time[n] + real'(plan_period[n] > plan_delay[n] + plan_count[n] + 32 ?
                                      plan_period[n] : plan_delay[n] + plan_count[n] + 32) * ADC_NS;
    if (trig_count > n + 1 || $realtime + 1000.0 > next_start)
      fail($sformatf("bench: settings for case pulse %0d finished too close to the start of pulse %0d", p, n + 1));
    set_pending(p, mode, 1'b0);
  endtask

  task automatic run_case(input int first, input int last, input int mode, input bit decoy);
    start_run(first, mode);
    for (int p = first + 1; p <= last; p++) arm_next(p, mode, decoy);
  endtask

  // A pulse that may be absent is settled once a later pulse has opened on
  // the link, or long after its gate 0.
  function automatic bit settled(input int n);
    if (plan_mode[n] == MODE_FREE || link_done[n]) return 1'b1;
    if (!plan_either[n]) return 1'b0;
    for (int m = n + 1; m < trig_count; m++)
      if (link_seen[m]) return 1'b1;
    return gate0_launched[n] && $realtime > gate0_time[n] + SETTLE_NS;
  endfunction

  // The pulse at a release edge must be settled before the next reset
  task automatic expect_release_pulse(input int n, input string what);
    while (!link_done[n] && !overtaken(n)) @(posedge adc_clk);
    if (link_done[n])
      $display("%s: pulse %0d arrived whole", what, n);
    else if (plan_either[n] && !link_seen[n])
      $display("%s: pulse %0d absent", what, n);
    else
      fail($sformatf("%s: pulse %0d, %0d of %0d gates arrived", what, n, link_received[n], plan_count[n]));
  endtask

  // Wait until every armed pulse has passed the link
  task automatic drain();
    while (pending_valid) @(posedge adc_clk);
    for (int n = 0; n < trig_count; n++)
      while (!settled(n)) @(posedge adc_clk);
  endtask

  function automatic realtime next_trig_time(input int ahead);
    return trig_time[trig_count - 1] + real'(ahead * shadow_period) * ADC_NS;
  endfunction

  // ===========================================================================
  // Reset windows
  // ===========================================================================

  // A later pulse on the link means that pulse n will not arrive any more
  function automatic bit overtaken(input int n);
    for (int m = n + 1; m < trig_count; m++)
      if (link_seen[m]) return 1'b1;
    return 1'b0;
  endfunction

  task automatic open_window();
    window_active = 1'b1;
    whole_from    = 1.0e15;
    for (int n = 0; n < trig_count; n++) begin
      if (link_done[n]) continue;
      if (plan_mode[n] != MODE_FREE && !plan_either[n] && overtaken(n))
        fail($sformatf("pulse %0d: %0d of %0d gates arrived before the next reset",
                       n, link_received[n], plan_count[n]));
      plan_mode[n] = MODE_FREE;
    end
  endtask

  task automatic close_window();
    window_active = 1'b0;
  endtask

  function automatic realtime adc_edge_after(input realtime t);
    real edges;

    edges = $floor((t - ADC_FIRST_NS) / ADC_NS) + 1.0;
    return ADC_FIRST_NS + edges * ADC_NS;
  endfunction

  // Release a soft reset with the last data bit at t_bit. Gate 0 of a pulse
  // launched before the release edge of the domain may arrive whole or not
  // at all. After an adc reset the first pulse starts at edge 3 of adc_clk
  // counted from the first edge after the register file clears the bit.
  task automatic release_at(input realtime t_bit, input logic [15:0] value, input logic [15:0] reset_bit);
    case (reset_bit)
      CONTROL_CORE_RESET: whole_from = adc_edge_after(t_bit) + real'(CORE_WHOLE_EDGE - 1) * ADC_NS;
      CONTROL_LINK_RESET: whole_from = adc_edge_after(t_bit) + real'(LINK_WHOLE_EDGE - 1) * ADC_NS;
      default:            whole_from = 0.0;
    endcase
    if (reset_bit == CONTROL_ADC_RESET && (value & CONTROL_RUN) != 0) begin
      either_next = shadow_delay < ADC_WHOLE_DELAY;
      fork
        begin
          wait_until(t_bit);
          repeat (3) @(posedge core_clk);
          @(posedge adc_clk);
          adc_start_time = $realtime + real'(ADC_START_EDGE) * ADC_NS;
        end
      join_none
    end
    control_at(t_bit, value, 1'b0);
  endtask

  // Write CONTROL so that its last data bit is sampled at t_bit. A reset
  // window opens just before that bit, so the pulses in flight go unchecked,
  // or closes on it.
  task automatic control_at(input realtime t_bit, input logic [15:0] value, input bit opens);
    wait_until(t_bit - WRITE_LAST_BIT_NS);
    window_mark = opens ? t_bit - 5.0 : t_bit;
    fork
      begin
        wait_until(window_mark);
        if (opens) begin
          open_window();
          if ((value & CONTROL_ADC_RESET) != 0) adc_disturbed = 1'b1;
        end else begin
          close_window();
        end
      end
    join_none
    shadow_control = value & ~CONTROL_CLEAR;
    spi_write(REG_CONTROL, value);
  endtask

  // Middle of the gate window of the next pulse that leaves time for a write
  function automatic realtime mid_pulse_time(input real extra);
    realtime t;

    for (int ahead = 1; ahead < 8; ahead++) begin
      t = next_trig_time(ahead) + real'(shadow_delay + shadow_count / 2) * ADC_NS + extra;
      if (t - WRITE_LAST_BIT_NS > $realtime + 20.0) return t;
    end
    return t;
  endfunction

  // Shortly before a pulse start, at least hold_ns after now
  function automatic realtime release_time(input real hold_ns);
    realtime t;

    for (int ahead = 1; ahead < 16; ahead++) begin
      t = next_trig_time(ahead) - RELEASE_AHEAD_NS;
      if (t - WRITE_LAST_BIT_NS > $realtime + hold_ns) return t;
    end
    return t;
  endfunction

  // ===========================================================================
  // Scan path
  // ===========================================================================

  // In shift mode scan_clk clocks every chain. A chain runs from a
  // falling-edge head register through a lane's lockup latch to a
  // rising-edge tail register, so scan_out holds through each high phase.
  bit scan_sent     [8][SCAN_LONGEST + SCAN_CONFIRM];
  bit scan_seen     [8][SCAN_LONGEST + SCAN_CONFIRM];
  bit scan_excluded [8][SCAN_LONGEST + 1];
  int scan_hold_errors;

  // Shift random bits until scan_out[c] has repeated scan_in[c] for
  // SCAN_CONFIRM cycles at one delay from shortest[c] to longest[c], and
  // return the delay in cycles, or -1.
  task automatic scan_measure(input int shortest [8], input int longest [8], output int length [8]);
    logic [7:0] early;
    logic [7:0] late;
    bit         done [8];
    int         cycles;
    int         resolved;

    cycles = 0;
    for (int c = 0; c < 8; c++) begin
      length[c] = -1;
      done[c]   = 1'b0;
      if (longest[c] + SCAN_CONFIRM > cycles) cycles = longest[c] + SCAN_CONFIRM;
      for (int n = 0; n <= SCAN_LONGEST; n++) scan_excluded[c][n] = n < shortest[c] || n > longest[c];
    end

    resolved = 0;
    for (int k = 0; k < cycles && resolved < 8; k++) begin
      @(posedge scan_clk);
      #(SCAN_NS / 8.0);
      early = scan_out;
      #(SCAN_NS / 8.0);
      for (int c = 0; c < 8; c++) begin
        scan_sent[c][k] = next_random() % 2 == 1;
        scan_in[c]      = scan_sent[c][k];
      end
      #(SCAN_NS / 8.0);
      late = scan_out;
      if (late !== early) scan_hold_errors++;

      @(negedge scan_clk);
      #(SCAN_NS * 3.0 / 8.0);
      for (int c = 0; c < 8; c++) begin
        if (done[c]) continue;
        scan_seen[c][k] = scan_out[c];

        // delays that this cycle rules out
        for (int n = shortest[c]; n <= longest[c] && n <= k; n++)
          if (!scan_excluded[c][n] && scan_seen[c][k] !== scan_sent[c][k - n])
            scan_excluded[c][n] = 1'b1;

        // the shortest delay left, once it has enough cycles behind it
        for (int n = shortest[c]; n <= longest[c] && n <= k; n++) begin
          if (scan_excluded[c][n]) continue;
          if (k - n + 1 >= SCAN_CONFIRM) begin
            length[c] = n;
            done[c]   = 1'b1;
            resolved++;
          end
          break;
        end
      end
    end
  endtask

  // Before the chains are stitched scan_en has no effect, and a chain is
  // its head, the lockup latch and its tail. A chain that shifts alike with
  // scan_en low holds no scan flops, so its delay must be the tail's cycle.
  task automatic scan_check();
    int shortest     [8];
    int longest      [8];
    int shift_length [8];
    int plain_length [8];

    scanning         = 1'b1;
    scan_hold_errors = 0;
    scan_mode        = 1'b1;
    scan_en          = 1'b1;
    for (int c = 0; c < 8; c++) begin
      shortest[c] = 1;
      longest[c]  = SCAN_LONGEST;
    end
    scan_measure(shortest, longest, shift_length);

    for (int c = 0; c < 8; c++) begin
      if (shift_length[c] < 0) begin
        fail($sformatf("scan_out[%0d] does not follow scan_in[%0d] in shift mode", c, c));
        shift_length[c] = 1;
      end
    end
    scan_en = 1'b0;
    scan_measure(shift_length, shift_length, plain_length);

    for (int c = 0; c < 8; c++) begin
      if (plain_length[c] != shift_length[c]) begin
        $display("scan chain %0d: %0d cycles", c, shift_length[c]);
      end else begin
        $display("scan chain %0d: %0d cycles, no scan flops", c, shift_length[c]);
        if (shift_length[c] != 1)
          fail($sformatf("scan chain %0d without scan flops delays by %0d cycles", c, shift_length[c]));
      end
    end
    if (scan_hold_errors > 0)
      fail($sformatf("scan_out changed while scan_clk was high in %0d cycles", scan_hold_errors));

    scan_mode = 1'b0;
    scan_in   = '0;
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================

  task automatic test_workload();
    run_case(0, case_pulses - 1, MODE_CHECK, 1'b0);
    drain();
  endtask

  task automatic test_sequence(input bit decoy);
    run_case(0, case_pulses - 1, MODE_CHECK, decoy);
    drain();
  endtask

  task automatic test_spi();
    logic [39:0] received;
    int          first_pulse;

    // reset values
    expect_register(REG_CONTROL, 16'h0000, "reset value");
    expect_register(REG_PULSE_PERIOD, 16'd4166, "reset value");
    expect_register(REG_GATE_DELAY, 16'd16, "reset value");
    expect_register(REG_GATE_COUNT, 16'd4096, "reset value");
    expect_register(REG_GAUGE, 16'd8, "reset value");
    expect_register(REG_ALPHA, 16'd4, "reset value");
    expect_register(REG_STATUS, 16'h0000, "reset value");
    expect_register(REG_DROPPED, 16'h0000, "reset value");
    expect_register(7'h07, 16'h0000, "unknown address");
    expect_register(7'h0A, 16'h0000, "unknown address");
    expect_register(7'h7F, 16'h0000, "unknown address");

    // read-only and unknown registers
    spi_write(REG_ID, 16'h1234);
    spi_write(REG_STATUS, 16'hFFFF);
    spi_write(REG_DROPPED, 16'hFFFF);
    spi_write(7'h07, 16'hFFFF);
    spi_write(7'h7F, 16'hFFFF);
    expect_register(REG_ID, ID_VALUE, "read-only ID");
    expect_register(REG_STATUS, 16'h0000, "read-only STATUS");
    expect_register(REG_DROPPED, 16'h0000, "read-only DROPPED");
    expect_register(7'h07, 16'h0000, "unknown address");
    expect_register(7'h7F, 16'h0000, "unknown address");

    // fields and clamping
    spi_write(REG_PULSE_PERIOD, 16'h1234);
    expect_register(REG_PULSE_PERIOD, 16'h1234, "PULSE_PERIOD");
    spi_write(REG_PULSE_PERIOD, 16'd31);
    expect_register(REG_PULSE_PERIOD, 16'd32, "PULSE_PERIOD clamp");
    spi_write(REG_PULSE_PERIOD, 16'd0);
    expect_register(REG_PULSE_PERIOD, 16'd32, "PULSE_PERIOD clamp");
    spi_write(REG_PULSE_PERIOD, 16'd33);
    expect_register(REG_PULSE_PERIOD, 16'd33, "PULSE_PERIOD");
    spi_write(REG_PULSE_PERIOD, 16'hFFFF);
    expect_register(REG_PULSE_PERIOD, 16'hFFFF, "PULSE_PERIOD");
    spi_write(REG_GATE_DELAY, 16'hFFFF);
    expect_register(REG_GATE_DELAY, 16'hFFFF, "GATE_DELAY");
    spi_write(REG_GATE_DELAY, 16'd2);
    expect_register(REG_GATE_DELAY, 16'd2, "GATE_DELAY");
    spi_write(REG_GATE_COUNT, 16'd0);
    expect_register(REG_GATE_COUNT, 16'd1, "GATE_COUNT clamp");
    spi_write(REG_GATE_COUNT, 16'd4097);
    expect_register(REG_GATE_COUNT, 16'd4096, "GATE_COUNT clamp");
    spi_write(REG_GATE_COUNT, 16'hFFFF);
    expect_register(REG_GATE_COUNT, 16'd4096, "GATE_COUNT clamp");
    spi_write(REG_GATE_COUNT, 16'h2005);
    expect_register(REG_GATE_COUNT, 16'd5, "GATE_COUNT unused bits");
    spi_write(REG_GAUGE, 16'd0);
    expect_register(REG_GAUGE, 16'd1, "GAUGE clamp");
    spi_write(REG_GAUGE, 16'd33);
    expect_register(REG_GAUGE, 16'd32, "GAUGE clamp");
    spi_write(REG_GAUGE, 16'hFFFF);
    expect_register(REG_GAUGE, 16'd32, "GAUGE clamp");
    spi_write(REG_GAUGE, 16'h0045);
    expect_register(REG_GAUGE, 16'd5, "GAUGE unused bits");
    spi_write(REG_ALPHA, 16'hFFFF);
    expect_register(REG_ALPHA, 16'd7, "ALPHA unused bits");
    spi_write(REG_ALPHA, 16'h0009);
    expect_register(REG_ALPHA, 16'd1, "ALPHA unused bits");
    spi_write(REG_CONTROL, 16'hFF8E);
    expect_register(REG_CONTROL, 16'h0000, "CONTROL unused bits and clear");

    // later write wins
    spi_write(REG_ALPHA, 16'd3);
    spi_write(REG_ALPHA, 16'd6);
    expect_register(REG_ALPHA, 16'd6, "second write");

    // soft-reset bits and STATUS
    spi_write(REG_CONTROL, CONTROL_ADC_RESET);
    expect_register(REG_STATUS, 16'h0001, "adc reset");
    spi_write(REG_CONTROL, CONTROL_CORE_RESET);
    expect_register(REG_STATUS, 16'h0002, "core reset");
    spi_write(REG_CONTROL, CONTROL_LINK_RESET);
    expect_register(REG_STATUS, 16'h0004, "link reset");
    spi_write(REG_CONTROL, 16'h0070);
    expect_register(REG_CONTROL, 16'h0070, "all resets");
    expect_register(REG_STATUS, 16'h0007, "all resets");
    spi_write(REG_CONTROL, 16'h0000);
    expect_register(REG_STATUS, 16'h0000, "resets released");

    // write cut after 15 data bits, then a full write
    spi_write(REG_GAUGE, 16'd20);
    spi_transfer(23, {17'h00000, 1'b0, REG_GAUGE, 15'h000C}, received);
    expect_register(REG_GAUGE, 16'd20, "cut write");
    spi_write(REG_GAUGE, 16'd24);
    expect_register(REG_GAUGE, 16'd24, "write after a cut write");

    // command byte only, then a cut read, then full transactions
    spi_transfer(8, {32'h00000000, 1'b0, REG_ALPHA}, received);
    spi_write(REG_ALPHA, 16'd2);
    spi_transfer(20, {20'h00000, 1'b1, REG_ID, 12'h000}, received);
    expect_register(REG_ALPHA, 16'd2, "read after a cut read");

    // bits after the data are ignored
    spi_transfer(32, {8'h00, 1'b0, REG_GAUGE, 16'd7, 8'hFF}, received);
    expect_register(REG_GAUGE, 16'd7, "write with extra bits");
    spi_transfer(40, {1'b1, REG_GAUGE, 32'h00000000}, received);
    if (received[23:8] !== 16'd7)
      fail($sformatf("read with extra bits returned %h", received[23:8]));

    // one-gate pulses from a clamped GATE_COUNT give D = 0
    spi_write(REG_GATE_DELAY, 16'd16);
    spi_write(REG_PULSE_PERIOD, 16'd200);
    spi_write(REG_GATE_COUNT, 16'd0);
    spi_write(REG_GAUGE, 16'd0);
    shadow_delay  = 16;
    shadow_period = 200;
    shadow_count  = 1;
    shadow_gauge  = 1;
    shadow_alpha  = 2;
    set_pending(-1, MODE_CHECK, 1'b1);
    shadow_control = CONTROL_RUN;
    spi_write(REG_CONTROL, shadow_control);
    first_pulse = trig_count;
    for (int k = 0; k < 3; k++) begin
      while (pending_valid) @(posedge adc_clk);
      set_pending(-1, MODE_CHECK, 1'b1);
    end
    drain();

    // no pulse starts after run is cleared
    shadow_control = 16'h0000;
    spi_write(REG_CONTROL, shadow_control);
    pending_valid = 1'b0;
    repeat (16) @(posedge adc_clk);
    first_pulse = trig_count;
    repeat (200) @(posedge adc_clk);
    if (trig_count != first_pulse)
      fail($sformatf("%0d pulses started with CONTROL.run cleared", trig_count - first_pulse));

    // A read of CONTROL with rst_n rising after the first SCLK edge. Decoded
    // from its second bit the stream is a write of 511 to PULSE_PERIOD.
    rst_n = 1'b0;
    rst_fall_time = $realtime;
    reset_shadows();
    #(200.0);
    fork
      spi_transfer(32, {8'h00, 1'b1, 1'b0, REG_PULSE_PERIOD, 16'h01FF, 7'h00}, received);
      begin
        @(posedge spi_sclk);
        #(10.0);
        rst_n = 1'b1;
      end
    join
    expect_register(REG_PULSE_PERIOD, 16'd4166, "transaction across the rst_n release");
    expect_register(REG_CONTROL, 16'h0000, "transaction across the rst_n release");
    expect_register(REG_ID, ID_VALUE, "ID");
  endtask

  // Soft reset of one domain in mid-traffic
  bit link_reset_done = 1'b0;

  task automatic test_soft_reset(input logic [15:0] reset_bit);
    realtime t_bit;
    real     extra;

    window_consumes = reset_bit == CONTROL_LINK_RESET;
    run_case(0, 2, MODE_CHECK, 1'b0);

    // the link lags the ADC by the measured latency of pulse 0
    extra = 0.0;
    if (reset_bit == CONTROL_LINK_RESET) begin
      while (!link_seen[0]) @(posedge adc_clk);
      extra = link_first[0] - gate0_time[0];
      $display("link latency %0.1f ns", extra);
    end
    t_bit = mid_pulse_time(extra);

    if (reset_bit == CONTROL_LINK_RESET) begin
      // The lanes keep running during a link reset, so the case continues
      // and only the pulses inside the window go unchecked.
      fork
        begin
          control_at(t_bit, CONTROL_RUN | reset_bit, 1'b1);
          expect_register(REG_STATUS, 16'h0004, "link reset");
          release_at(release_time(2000.0), CONTROL_RUN, reset_bit);
          expect_register(REG_STATUS, 16'h0000, "after link reset");
          link_reset_done = 1'b1;
        end
      join_none
      for (int p = 3; p < case_pulses; p++) arm_next(p, MODE_CHECK, 1'b0);
      while (!link_reset_done) @(posedge adc_clk);
      drain();
      release_edges(reset_bit);
      return;
    end

    control_at(t_bit, CONTROL_RUN | reset_bit, 1'b1);
    expect_register(REG_STATUS, reset_bit >> 4, "soft reset");
    write_adc_settings(0, 1'b0);
    write_core_settings(0, 1'b0);
    set_pending(0, MODE_CHECK, 1'b0);

    if (reset_bit == CONTROL_ADC_RESET) begin
      // The lanes keep an lfsr state that depends on where the reset cut
      // the pulse, so the release and the next pulse both clear the seeding
      // and both pulses replay case pulse 0.
      wait_until($realtime + 2000.0);
      release_at($realtime + WRITE_LAST_BIT_NS + 1.0, CONTROL_RUN | CONTROL_CLEAR, reset_bit);
      expect_register(REG_STATUS, 16'h0000, "after adc reset");
      force_clear = 1'b1;
      arm_next(0, MODE_CHECK, 1'b0);
      force_clear = 1'b0;
      arm_next(1, MODE_SHAPE, 1'b0);
    end else begin
      release_at(release_time(2000.0), CONTROL_RUN, reset_bit);
      expect_register(REG_STATUS, 16'h0000, "after core reset");
      for (int p = 1; p < case_pulses; p++) arm_next(p, MODE_CHECK, 1'b0);
    end
    drain();
    release_edges(reset_bit);
  endtask

  // -------------------------------------------------------------------------
  // Release edges
  // -------------------------------------------------------------------------

  // Zero pulses from here on, so that any pulse that arrives can be checked
  // whatever the lanes hold
  task automatic start_zero_traffic();
    shadow_control = 16'h0000;
    spi_write(REG_CONTROL, shadow_control);
    run_stopped = 1'b1;
    drain();
    set_register(REG_GATE_COUNT, ZERO_GATES, 1'b0);
    set_register(REG_PULSE_PERIOD, ZERO_PERIOD, 1'b0);
    set_register(REG_GAUGE, 32, 1'b0);
    zero_traffic   = 1'b1;
    shadow_control = CONTROL_RUN;
    spi_write(REG_CONTROL, shadow_control);
    while (trig_count == 0 || !gate0_launched[trig_count - 1]) @(posedge adc_clk);
  endtask

  // One soft reset asserted in mid-traffic and released so that gate 0 of a
  // pulse is launched exactly at adc_clk edge edge_number after the release.
  // Edge 1 is the first edge after the last data bit. For the adc reset,
  // edge_number is the GATE_DELAY of the first pulse after the release.
  task automatic release_round(input logic [15:0] reset_bit, input int edge_number);
    realtime t_bit;
    realtime t_gate0;
    int      target;

    // An adc reset goes in just after a gate window, while the pulse is in
    // the core. A pulse that it cut would stay in the buffer until the next
    // pulse pushed it out, and then share the link with it.
    if (reset_bit == CONTROL_ADC_RESET)
      control_at(mid_pulse_time(real'(shadow_count / 2 + 4) * ADC_NS), CONTROL_RUN | reset_bit, 1'b1);
    else
      control_at(mid_pulse_time(0.0), CONTROL_RUN | reset_bit, 1'b1);

    if (reset_bit == CONTROL_ADC_RESET) begin
      set_register(REG_GATE_DELAY, edge_number, 1'b0);
      target = trig_count;
      release_at($realtime + 1000.0 + WRITE_LAST_BIT_NS, CONTROL_RUN, reset_bit);
      while (trig_count <= target + 1) @(posedge adc_clk);
      expect_release_pulse(target, $sformatf("adc reset, GATE_DELAY %0d", edge_number));
      return;
    end

    for (int ahead = 1; ahead < 8; ahead++) begin
      t_gate0 = next_trig_time(ahead) + real'(shadow_delay) * ADC_NS;
      t_bit   = t_gate0 - real'(edge_number - 1) * ADC_NS - ADC_NS / 2.0;
      if (t_bit - WRITE_LAST_BIT_NS > $realtime + 2000.0) break;
    end
    target = trig_count + int'((t_gate0 - real'(shadow_delay) * ADC_NS - trig_time[trig_count - 1]) /
                               (real'(shadow_period) * ADC_NS)) - 1;
    release_at(t_bit, CONTROL_RUN, reset_bit);
    while (trig_count <= target + 2) @(posedge adc_clk);
    t_gate0 = adc_edge_after(t_bit) + real'(edge_number - 1) * ADC_NS;
    if (!gate0_launched[target] || gate0_time[target] - ADC_LAUNCH_NS < t_gate0 - 1.0 ||
        gate0_time[target] - ADC_LAUNCH_NS > t_gate0 + 1.0)
      fail($sformatf("bench: pulse %0d missed release edge %0d", target, edge_number));
    expect_release_pulse(target, $sformatf("%s reset, gate 0 at release edge %0d",
                                           reset_bit == CONTROL_CORE_RESET ? "core" : "link", edge_number));
  endtask

  // The first release edge that must deliver a whole pulse, and the edge
  // before it, where the pulse may also be absent
  task automatic release_edges(input logic [15:0] reset_bit);
    int whole_edge;

    window_consumes = 1'b0;
    start_zero_traffic();
    case (reset_bit)
      CONTROL_CORE_RESET: whole_edge = CORE_WHOLE_EDGE;
      CONTROL_LINK_RESET: whole_edge = LINK_WHOLE_EDGE;
      default:            whole_edge = ADC_WHOLE_DELAY;
    endcase
    release_round(reset_bit, whole_edge);
    release_round(reset_bit, whole_edge - 1);
    zero_traffic = 1'b0;
    drain();
  endtask

  // GAUGE is lowered from 32 to 1 at a sweep of times after gate 0 of a
  // pulse and raised again later in the pulse. Every gate carries the same
  // pure X sample and all were seeded together, so they share one phase and
  // D is 0 whichever gauge a pulse takes. A pulse that mixes the two reads
  // phases of the previous pulse, 3/8 of a turn away. The period of 161
  // cycles moves gate 0 against the lane slots from one pulse to the next.
  localparam int  EDGE_PULSES  = 81;
  localparam real EDGE_STEP_NS = 10.0;
  localparam int  EDGE_PERIOD  = 161;
  localparam int  EDGE_GATES   = 40;

  task automatic test_gauge_edge();
    int      free_pulse;
    int      first;
    realtime t_gate0;

    // settings, written while a free pulse runs
    while (pending_valid) @(posedge adc_clk);
    free_pulse = trig_count;
    while (trig_count <= free_pulse) @(posedge adc_clk);
    wait_core_start(free_pulse);
    spi_write(REG_PULSE_PERIOD, 16'(EDGE_PERIOD));
    spi_write(REG_GATE_COUNT, 16'(EDGE_GATES));
    set_register(REG_GAUGE, 32, 1'b0);
    spi_write(REG_CONTROL, shadow_control | CONTROL_CLEAR);
    shadow_period = EDGE_PERIOD;
    shadow_count  = EDGE_GATES;
    tone_samples  = 1'b1;
    set_pending(-1, MODE_CHECK, 1'b1);
    while (pending_valid) @(posedge adc_clk);
    first = pending_taken;

    fork
      for (int k = 0; k < EDGE_PULSES; k++) begin
        while (pending_valid) @(posedge adc_clk);
        set_pending(-1, MODE_CHECK, 1'b1);
      end
    join_none

    for (int k = 1; k <= EDGE_PULSES; k++) begin
      t_gate0 = trig_time[first] + real'(k * EDGE_PERIOD + shadow_delay) * ADC_NS + ADC_LAUNCH_NS;
      wait_until(t_gate0 + real'(k - 1) * EDGE_STEP_NS - WRITE_LAST_BIT_NS);
      spi_write(REG_GAUGE, 16'd1);
      spi_write(REG_GAUGE, 16'd32);
    end

    tone_samples = 1'b0;
    drain();
  endtask

  // Short pulses, each the last before CONTROL.run is cleared. With fewer
  // than 8 words the framer waits for the word that holds the last gate, so
  // a pulse that lost its last flag never leaves. Counts of 2 mod 4 end on
  // lane 1, and the gate delay moves the last gate across the lane slots.
  // GAUGE is 32, so every D is 0.
  localparam int  FINAL_PULSES     = 24;
  localparam real FINAL_TIMEOUT_NS = 10000.0;

  task automatic test_final_pulses();
    int      n;
    int      count;
    int      delay;
    realtime t_end;

    shadow_control = 16'h0000;
    spi_write(REG_CONTROL, shadow_control);
    run_stopped = 1'b1;
    drain();
    set_register(REG_GAUGE, 32, 1'b0);

    for (int trial = 0; trial < FINAL_PULSES; trial++) begin
      count = 2 + 4 * (trial % 6);
      delay = 2 + trial;
      set_register(REG_GATE_COUNT, count, 1'b0);
      set_register(REG_GATE_DELAY, delay, 1'b0);
      set_pending(-1, MODE_CHECK, 1'b1);
      shadow_control = CONTROL_RUN;
      spi_write(REG_CONTROL, shadow_control);
      while (pending_valid) @(posedge adc_clk);
      n = pending_taken;

      wait_until(trig_time[n] + real'(delay + count + 4) * ADC_NS);
      shadow_control = 16'h0000;
      spi_write(REG_CONTROL, shadow_control);
      run_stopped = 1'b1;

      t_end = $realtime + FINAL_TIMEOUT_NS;
      while (!link_done[n] && $realtime < t_end) @(posedge adc_clk);
      if (!link_done[n]) begin
        fail($sformatf("pulse %0d: %0d of %0d gates arrived after run was cleared",
                       n, link_received[n], count));
        plan_mode[n] = MODE_FREE;
      end
    end
  endtask

  // Core soft reset written at both parities of the SPI write toggle
  task automatic test_reset_parity();
    int parity;

    window_consumes = 1'b0;
    run_case(0, 1, MODE_CHECK, 1'b0);
    parity = -1;

    for (int round = 0; round < 2; round++) begin
      realtime t_bit;

      t_bit = mid_pulse_time(0.0);
      if (round == 1 && (spi_writes & 1) == parity) begin
        spi_write(REG_GAUGE, 16'(shadow_gauge));
        t_bit = mid_pulse_time(0.0);
      end
      parity = spi_writes & 1;
      $display("core reset written as SPI write %0d", spi_writes + 1);

      control_at(t_bit, CONTROL_RUN | CONTROL_CORE_RESET, 1'b1);
      expect_register(REG_STATUS, 16'h0002, "core reset");
      write_adc_settings(0, 1'b0);
      write_core_settings(0, 1'b0);
      set_pending(0, MODE_CHECK, 1'b0);
      release_at(release_time(2000.0), CONTROL_RUN, CONTROL_CORE_RESET);
      expect_register(REG_STATUS, 16'h0000, "after core reset");
      expect_register(REG_CONTROL, CONTROL_RUN, "after core reset");
      arm_next(1, MODE_CHECK, 1'b0);
      for (int k = 0; k < 3; k++) begin
        wait_until($realtime + 3000.0);
        expect_register(REG_STATUS, 16'h0000, "core stays out of reset");
      end
      drain();
    end
  endtask

  // rst_n in mid-traffic, with a write of GATE_COUNT whose first SCLK edge
  // comes SPI_FIRST_NS after the release, or one SPI cycle earlier
  task automatic pin_reset(input bit early);
    realtime     t_release;
    realtime     t_first;
    logic [39:0] received;

    wait_until(mid_pulse_time(0.0) + 3.3);
    open_window();
    adc_disturbed = 1'b1;
    rst_n = 1'b0;
    rst_fall_time = $realtime;
    pending_valid = 1'b0;
    t_release = $realtime + 250.0;
    t_first   = t_release + SPI_FIRST_NS - (early ? SCLK_NS : 0.0);

    while (spi_busy) #(SCLK_NS);
    spi_busy = 1'b1;
    fork
      begin
        wait_until(t_first - SCLK_NS / 2.0);
        u_spi.transfer(24, {16'h0000, 1'b0, REG_GATE_COUNT, 16'(case_count[0])}, received);
      end
      begin
        wait_until(t_release);
        rst_n = 1'b1;
      end
    join
    spi_busy = 1'b0;
    reset_shadows();
    close_window();
    whole_from = 0.0;

    if (early) begin
      expect_register(REG_GATE_COUNT, 16'd4096, "write with its first SCLK edge before the rst_n release");
    end else begin
      expect_register(REG_GATE_COUNT, 16'(case_count[0]), "write with its first SCLK edge after the rst_n release");
      shadow_count = case_count[0];
    end
  endtask

  task automatic test_reset_pin();
    window_consumes = 1'b0;
    run_case(0, 1, MODE_CHECK, 1'b0);
    pin_reset(1'b1);
    run_case(0, 1, MODE_CHECK, 1'b0);
    pin_reset(1'b0);

    expect_register(REG_ID, ID_VALUE, "first access after rst_n");
    expect_register(REG_CONTROL, 16'h0000, "reset value after rst_n");
    expect_register(REG_GAUGE, 16'd8, "reset value after rst_n");
    expect_register(REG_DROPPED, 16'h0000, "reset value after rst_n");

    run_case(0, case_pulses - 1, MODE_CHECK, 1'b0);
    drain();
  endtask

  // Sample FIFO overflow from a slow core clock during one pulse
  int expected_dropped = 0;

  task automatic test_drop();
    logic [15:0] dropped;
    int          slow_pulse;

    start_run(0, MODE_CHECK);
    arm_next(1, MODE_FREE, 1'b0);
    while (pending_valid) @(posedge adc_clk);
    slow_pulse = pending_taken;
    core_ns = CORE_SLOW_NS;

    // both pulses after the slow one start from their own samples
    force_clear = 1'b1;
    arm_next(0, MODE_CHECK, 1'b0);
    wait_until(trig_time[slow_pulse] + real'(shadow_delay + shadow_count + 32) * ADC_NS);
    core_ns = core_nominal_ns;
    spi_read(REG_DROPPED, dropped);
    if (dropped == 0)
      fail($sformatf("no sample dropped with core_clk at %0.1f ns", CORE_SLOW_NS));
    $display("DROPPED %0d after the slow pulse", dropped);
    expected_dropped = int'(dropped);
    arm_next(0, MODE_CHECK, 1'b0);
    force_clear = 1'b0;
    drain();
  endtask

  // ===========================================================================
  // Figures and verdict
  // ===========================================================================

  task automatic finish_run();
    logic [15:0] dropped;
    int          fewest;
    int          missing;
    int          checked;

    expect_register(REG_STATUS, 16'h0000, "end of run");
    spi_read(REG_DROPPED, dropped);
    if (int'(dropped) != expected_dropped)
      fail($sformatf("DROPPED reads %0d, expected %0d", dropped, expected_dropped));

    fewest  = 1 << 30;
    missing = 0;
    checked = 0;
    for (int n = 0; n < trig_count; n++) begin
      if (plan_mode[n] == MODE_FREE) continue;
      checked++;
      if (plan_either[n] && !link_seen[n]) begin
        $display("pulse %0d: absent, as allowed before the release edge", n);
        continue;
      end
      if (plan_either[n] && link_done[n])
        $display("pulse %0d: whole, as allowed before the release edge", n);
      if (!link_done[n])
        fail($sformatf("pulse %0d: %0d of %0d gates arrived", n, link_received[n], plan_count[n]));
      missing += plan_count[n] - link_received[n];
      if (plan_mode[n] == MODE_CHECK && link_correct[n] < fewest) fewest = link_correct[n];
    end
    if (checked == 0) fail("no pulse was checked");

    $display("pulses %0d, checked %0d, link words compared %0d, DROPPED %0d",
             trig_count, checked, words_compared, dropped);
    if (test_name == "workload") begin
      $display("FIGURE pulse_rate_hz %0d", int'($floor(1.0e9 / shortest_spacing_ns)));
      $display("FIGURE gates_per_pulse %0d", fewest == (1 << 30) ? 0 : fewest);
      $display("FIGURE dropped_samples %0d", int'(dropped) + missing);
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // ===========================================================================
  // Main sequence
  // ===========================================================================

  initial begin
    real  limit_us;
    int   seed;

    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) random_state = 32'(seed) ^ 32'h2545F491;

    case (test_name)
      "workload":     begin case_name = "workload"; limit_us = 400.0;  end
      "gauge":        begin case_name = "gauge";    limit_us = 800.0;  end
      "counts":       begin case_name = "counts";   limit_us = 700.0;  end
      "midcfg":       begin case_name = "midcfg";   limit_us = 250.0;  end
      "seed":         begin case_name = "seed";     limit_us = 350.0;  end
      "spi":          begin case_name = "short";    limit_us = 300.0;  end
      "reset_adc",
      "reset_core",
      "reset_link",
      "reset_parity",
      "reset_pin",
      "drop":         begin case_name = "short";    limit_us = 250.0;  end
      default: begin
        fail({"unknown test ", test_name});
        limit_us = 1.0;
      end
    endcase
    load_case(case_name);
    if (test_name == "reset_pin") limit_us += 2.0 * real'(SCAN_LONGEST + SCAN_CONFIRM) * SCAN_NS / 1000.0;

    // watchdog
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog after %0.0f us", limit_us));
        for (int n = 0; n < trig_count; n++)
          if (plan_mode[n] != MODE_FREE && !link_done[n])
            $display("pulse %0d: %0d of %0d gates arrived", n, link_received[n], plan_count[n]);
        $display("BENCH FAIL: %0d errors", errors);
        $finish;
      end
    join_none

    // scan path, ahead of the power-on reset
    if (test_name == "reset_pin") scan_check();

    // power-on reset
    #(0.5);
    rst_n = 1'b0;
    rst_fall_time = $realtime;
    #(100.0);
    link_checking = 1'b1;
    #(103.3);
    rst_n    = 1'b1;
    scanning = 1'b0;

    // first access right after reset
    expect_register(REG_ID, ID_VALUE, "first access after reset");

    if (case_pulses > 0) begin
      case (test_name)
        "workload":     test_workload();
        "gauge":        begin
          test_sequence(1'b0);
          test_gauge_edge();
        end
        "counts":       begin
          test_sequence(1'b0);
          test_final_pulses();
        end
        "midcfg":       test_sequence(1'b1);
        "seed":         test_sequence(1'b0);
        "spi":          test_spi();
        "reset_adc":    test_soft_reset(CONTROL_ADC_RESET);
        "reset_core":   test_soft_reset(CONTROL_CORE_RESET);
        "reset_link":   test_soft_reset(CONTROL_LINK_RESET);
        "reset_parity": test_reset_parity();
        "reset_pin":    test_reset_pin();
        "drop":         test_drop();
        default: ;
      endcase
    end

    finish_run();
  end

endmodule
