// ===========================================================================
// link_framer.sv   Phase words onto the forwarded-clock DDR link
// ===========================================================================

module link_framer #(
  parameter int DELAY_STAGES = 7
) (
  input  wire         clk,
  input  wire         rst_n,

  // Elastic buffer read side
  input  wire         read_open,
  input  wire         word_available,
  input  wire  [9:0]  word_count,
  input  wire         pulse_ready,
  output wire         word_read,
  input  wire  [54:0] word,
  output wire         last_word_done,

  // Link pins
  output wire         link_clk,
  output wire  [7:0]  link_data,
  output wire         link_frame
);

  // ---------------------------------------------------------------------------
  // Entry selection
  // ---------------------------------------------------------------------------

  logic        current_valid;
  logic [1:0]  index;
  logic        sending;
  logic [17:0] entry;
  logic        entry_valid;
  logic        entry_start;
  logic        more_in_word;
  logic        start_ok;
  logic        send;
  logic        close;
  logic        consume;

  assign entry       = (index == 2'd0) ? word[17:0] : (index == 2'd1) ? word[35:18] : word[53:36];
  assign entry_valid = current_valid && entry[16];
  assign entry_start = entry[17];

  // Entries fill a word from 0 upward, so the first invalid one ends it
  assign more_in_word = (index == 2'd0) ? word[34] : (index == 2'd1) ? word[52] : 1'b0;

  // Seven words in the array and the one at the macro output make the eight
  // that let a pulse start before its last word has arrived.
  assign start_ok = pulse_ready || (word_count >= 10'd7);

  // Gate 0 inside a pulse ends it, and is sent once the start rule holds again
  assign close   = sending && entry_valid && entry_start;
  assign send    = entry_valid && !close && (sending || start_ok);
  assign consume = (send && !more_in_word) || (current_valid && !entry[16]);

  assign last_word_done = send && !more_in_word && word[54];
  assign word_read      = read_open && (!current_valid || consume);

  // ---------------------------------------------------------------------------
  // Framer state
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      index         <= '0;
      sending       <= 1'b0;
    end else if (!read_open) begin
      current_valid <= 1'b0;
      index         <= '0;
      sending       <= 1'b0;
    end else begin
      if (word_read) begin
        current_valid <= word_available;
      end
      if (consume) begin
        index <= '0;
      end else if (send) begin
        index <= index + 2'd1;
      end
      if (close || last_word_done) begin
        sending <= 1'b0;
      end else if (send) begin
        sending <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output word
  // ---------------------------------------------------------------------------

  logic        out_valid;
  logic        out_gate0;
  logic [15:0] out_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_gate0 <= 1'b0;
      out_data  <= '0;
    end else if (send) begin
      out_valid <= 1'b1;
      out_gate0 <= entry_start;
      out_data  <= entry[15:0];
    end else begin
      out_valid <= 1'b0;
      out_gate0 <= 1'b0;
      out_data  <= '0;
    end
  end

  // ---------------------------------------------------------------------------
  // DDR pins
  // ---------------------------------------------------------------------------

  logic [8:0] pin_high;
  logic [8:0] pin_low;
  logic [8:0] pin_ddr;
  wire  [8:0] pin_delayed;
  wire  [8:0] pin_out;
  wire        select_delayed;
  wire        select;
  wire        clock_ddr;
  wire        clock_delayed;

  assign pin_high = {out_valid, out_data[15:8]};
  assign pin_low  = {out_gate0, out_data[7:0]};

  // Select trim
  // The adc_clk input pad passes a falling edge about 0.7 ns later than a
  // rising one at the slow corner. The rising select edge is held back by
  // about as much, so the two halves keep equal setup margin.
  edge_delay #(.RISING(1'b1), .PAIRS(2)) u_select_delay (
    .a (clk),
    .x (select_delayed)
  );

  clock_buffer u_select_buffer (
    .clock_in  (select_delayed),
    .clock_out (select)
  );

  // Every link pad is driven by the same buffer, so the data and clock pads
  // see the same input slew and only the delay chain sets the offset.
  for (genvar i = 0; i < 9; i++) begin : g_pin
    ddr_output u_ddr (
      .clk       (select),
      .rst_n     (rst_n),
      .data_high (pin_high[i]),
      .data_low  (pin_low[i]),
      .q         (pin_ddr[i])
    );

    delay_chain #(.STAGES(DELAY_STAGES)) u_delay (
      .a (pin_ddr[i]),
      .x (pin_delayed[i])
    );

    pad_driver u_driver (
      .a (pin_delayed[i]),
      .x (pin_out[i])
    );
  end

  assign link_data  = pin_out[7:0];
  assign link_frame = pin_out[8];

  // Forwarded clock
  // The output pad raises link_clk more slowly than it lowers it, so the
  // falling edge is held back to give both halves the same hold margin.
  ddr_clock u_clock_ddr (
    .clk (select),
    .q   (clock_ddr)
  );

  edge_delay #(.RISING(1'b0), .PAIRS(1)) u_clock_delay (
    .a (clock_ddr),
    .x (clock_delayed)
  );

  pad_driver u_clock_driver (
    .a (clock_delayed),
    .x (link_clk)
  );

endmodule
