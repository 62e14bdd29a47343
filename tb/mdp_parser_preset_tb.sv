// Testbench with counter preset

`timescale 1ns/1ps

module mdp_parser_preset_tb;

  mdp_parser_tb bench ();

  initial
    bench.preset_built = 1;

  // Write the dropped counter between edges when the bench asks
  always @(posedge bench.preset_request) begin
    bench.dut.u_config.dropped = bench.preset_value;
    bench.preset_done = 1;
  end

endmodule
