// ===========================================================================
// pad_driver.sv   Strong buffer into an output pad
// ===========================================================================

module pad_driver (
  input  wire a,
  output wire x
);

  sg13g2_buf_8 u_buffer (
    .A (a),
    .X (x)
  );

endmodule
