// Reset synchronizer

module mdp_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst
);

  logic first_stage;
  logic second_stage;
  logic pin_low;
  logic test_off;
  logic sync_low;

  // Sample the pin twice, so that assertion and release are both synchronous
  always_ff @(posedge clk) begin
    first_stage <= rst_n_pin;
    second_stage <= first_stage;
  end

  assign pin_low = ~rst_n_pin;
  assign test_off = ~test_mode;
  assign sync_low = ~second_stage;

  // Bypass in test mode
  // The bypass is one AND-OR cell, so that test_mode at 0 cuts the pin's
  // path gate by gate. A mapped multiplexer can carry a consensus term,
  // through which the raw pin still reaches every reset in functional mode.
  AO22x2_ASAP7_75t_R u_bypass (
    .Y  (rst),
    .A1 (test_mode),
    .A2 (pin_low),
    .B1 (test_off),
    .B2 (sync_low)
  );

endmodule
