// Testbench with a check on the time capture register

`timescale 1ns/1ps

module mdp_parser_crossing_tb;

  mdp_parser_tb bench ();

  logic [63:0] capture_before = '0;
  bit          armed = 0;
  int          high_edges = 0;
  int          low_edges = 0;
  int          checked_edges = 0;
  int          checked_in_reset = 0;

  // Compare the capture register with its value one tod_clk period earlier
  function automatic void check_capture();
    logic [63:0] capture = bench.dut.u_time.capture_gray;
    int changed = $countones(capture ^ capture_before);
    if (armed) begin
      checked_edges++;
      if (bench.tod_in_reset)
        checked_in_reset++;
      assert (changed <= 1)
      else
        bench.model.fail(bench.edge_count, $sformatf("%0d bits of the time capture register changed at one tod_clk edge, %h to %h",
                                                     changed, capture_before, capture));
    end
    capture_before = capture;

    // count the edges of each time reset pulse, and arm once the start-up reset is over
    if (bench.tod_rst_n === 1'b1) begin
      if (armed && low_edges > 0)
        $display("[edge %0d] time reset of %0d tod_clk edges released, capture checked at %0d edges, %0d of them in a time reset",
                 bench.edge_count, low_edges, checked_edges, checked_in_reset);
      low_edges = 0;
      high_edges++;
      if (high_edges >= 6)
        armed = 1;
    end else begin
      low_edges++;
      high_edges = 0;
    end
  endfunction

  // Sample 1 ns after every tod_clk edge on a timer of its own. An edge event can be
  // missed by a process that waits on it when the payload driver wakes in the same
  // time step, so the sampler waits on no edge after the first.
  initial begin
    @(posedge bench.tod_clk);
    #1.0;
    forever begin
      check_capture();
      #(bench.TOD_PERIOD);
    end
  end

  // A check that never saw a time reset has not run
  final
    if (checked_in_reset == 0) begin
      $display("ERROR: the time capture register was never checked while a time reset was applied");
      $display("BENCH FAIL");
    end

endmodule
