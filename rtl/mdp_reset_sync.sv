// Reset synchronizer

module mdp_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst
);

  logic first_stage;
  logic second_stage;

  // Sample the pin twice, so that assertion and release are both synchronous
  always_ff @(posedge clk) begin
    first_stage <= rst_n_pin;
    second_stage <= first_stage;
  end

  // Bypass in test mode
  assign rst = test_mode ? ~rst_n_pin : ~second_stage;

endmodule
