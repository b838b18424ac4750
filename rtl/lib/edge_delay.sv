// ===========================================================================
// edge_delay.sv   Stage pairs that delay one clock edge more
// ===========================================================================

module edge_delay #(
  parameter bit RISING = 1'b1,
  parameter int PAIRS  = 1
) (
  input  wire a,
  output wire x
);

  wire [PAIRS:0]   tap;
  wire [PAIRS-1:0] middle;

  assign tap[0] = a;

  // The unused inputs are tied so that each gate switches through its full
  // four-transistor stack on one edge only. The delayed edge passes the
  // NAND stack and then the NOR stack, the other edge neither.
  for (genvar i = 0; i < PAIRS; i++) begin : g_pair
    if (RISING) begin : g_rising
      sg13g2_nand4_1 u_first (
        .A (1'b1),
        .B (1'b1),
        .C (1'b1),
        .D (tap[i]),
        .Y (middle[i])
      );

      sg13g2_nor4_1 u_second (
        .A (middle[i]),
        .B (1'b0),
        .C (1'b0),
        .D (1'b0),
        .Y (tap[i+1])
      );
    end else begin : g_falling
      sg13g2_nor4_1 u_first (
        .A (tap[i]),
        .B (1'b0),
        .C (1'b0),
        .D (1'b0),
        .Y (middle[i])
      );

      sg13g2_nand4_1 u_second (
        .A (1'b1),
        .B (1'b1),
        .C (1'b1),
        .D (middle[i]),
        .Y (tap[i+1])
      );
    end
  end

  assign x = tap[PAIRS];

endmodule
