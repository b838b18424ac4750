// ===========================================================================
// ddr_output.sv   Register-launched double-data-rate output cell
// ===========================================================================

module ddr_output (
  input  wire clk,
  input  wire rst_n,
  input  wire data_high,
  input  wire data_low,
  output wire q
);

  logic high_half;
  logic low_half;
  logic rise_state;
  logic fall_state;

  // Both halves of a word are taken at the falling edge ahead of the rising
  // edge that shows the high half, half a cycle clear of the registers that
  // feed them.
  always_ff @(negedge clk) begin
    high_half <= data_high;
    low_half  <= data_low;
  end

  // The pin is the XOR of one register per edge, each loaded so that the
  // XOR shows the half due. The pin is then launched by a register, so STA
  // credits the tree it shares with the forwarded clock, and only one gate
  // input moves at a time, so the pin never glitches.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rise_state <= 1'b0;
    end else begin
      rise_state <= high_half ^ fall_state;
    end
  end

  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fall_state <= 1'b0;
    end else begin
      fall_state <= low_half ^ rise_state;
    end
  end

  sg13g2_xor2_1 u_xor (
    .A (rise_state),
    .B (fall_state),
    .X (q)
  );

endmodule
