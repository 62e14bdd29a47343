// Scan shift testbench

`timescale 1ns/1ps

module mdp_scan_tb;

  localparam int CHAINS = 16;
  localparam real HALF_PERIOD_NS = 5.0;

  // Functional inputs stay unknown, because shift must not depend on them
  logic         core_clk;
  logic         tod_clk;
  logic         core_rst_n;
  logic         tod_rst_n;
  logic         pl_valid;
  logic         pl_sop;
  logic         pl_eop;
  logic         pl_cfg;
  logic [5:0]   pl_bytes;
  logic [255:0] pl_data;
  logic [63:0]  tod_time_gray;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic         rec_ready;

  wire  [15:0]  scan_out;
  wire          rec_valid;
  wire  [1:0]   rec_lane_valid;
  wire  [3:0]   rec_kind;
  wire  [383:0] rec_msg;
  wire  [31:0]  rec_length;
  wire  [127:0] rec_seq;
  wire  [127:0] rec_time;

  mdp_parser dut (.*);

  // Chain lengths in flip-flops
  int chain_length[CHAINS];
  int longest = 0;
  int extra_cycles = 128;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), chain_length[chain])) begin
        $fatal(1, "scan: no length for chain %0d", chain);
      end
      if (chain_length[chain] > longest) begin
        longest = chain_length[chain];
      end
    end
    void'($value$plusargs("extra=%d", extra_cycles));
  end

  // Both clocks at 10 ns in phase
  initial begin
    core_clk = 1'b0;
    tod_clk = 1'b0;
    forever begin
      #(HALF_PERIOD_NS);
      core_clk = ~core_clk;
      tod_clk = ~tod_clk;
    end
  end

  // Bits shifted in, one queue per chain
  bit  shifted[CHAINS][$];
  int  checked[CHAINS];
  int  mismatches[CHAINS];
  int  cycle = 0;

  // Compare every chain output with its input stream
  task automatic check_outputs();
    for (int chain = 0; chain < CHAINS; chain++) begin
      int  position;
      bit  expected;
      position = cycle - chain_length[chain];
      if (position >= 0) begin
        expected = shifted[chain][position] ^ chain_length[chain][0];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (mismatches[chain] <= 3) begin
            $error("scan: chain %0d cycle %0d: scan_out is %b, expected %b (bit %0d of scan_in)",
                   chain, cycle, scan_out[chain], expected, position);
          end
        end
      end
    end
  endtask

  initial begin
    int total;
    int failed_chains;

    // Enter shift mode
    scan_en = 1'b1;
    test_mode = 1'b1;
    #1;
    total = longest + extra_cycles;
    $display("scan: shifting %0d cycles, longest chain %0d flip-flops", total, longest);

    // Drive a new bit on every chain after each falling edge
    while (cycle <= total) begin
      @(negedge core_clk);
      check_outputs();
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit value;
        value = $urandom_range(0, 1);
        shifted[chain].push_back(value);
        scan_in[chain] = value;
      end
      @(posedge core_clk);
      cycle++;
      if (cycle % 200 == 0) begin
        $display("scan: %0d cycles shifted", cycle);
      end
    end

    // Verdict per chain
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %2d, %4d flip-flops, %s, %0d bits checked, %0d mismatches", chain,
               chain_length[chain], chain_length[chain][0] ? "inverted" : "not inverted",
               checked[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || checked[chain] == 0) begin
        failed_chains++;
      end
    end
    if (failed_chains == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("scan: %0d chains failed", failed_chains);
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
