// Unknown-state testbench

`timescale 1ns/1ps

module mdp_xprop_tb;

  localparam real CORE_HALF_NS = 0.4545;
  localparam real TOD_HALF_NS = 1.6;
  localparam int RESET_CYCLES = 4;
  localparam int WATCHDOG_CYCLES = 400;

  // Every input starts unknown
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

  // Clocks, asynchronous to each other
  initial begin
    #0.2;
    core_clk = 1'b0;
    forever #(CORE_HALF_NS) core_clk = ~core_clk;
  end

  initial begin
    #0.75;
    tod_clk = 1'b0;
    forever #(TOD_HALF_NS) tod_clk = ~tod_clk;
  end

  // Optional late drive of pl_valid and rec_ready
  bit  late_valid = $test$plusargs("late_valid");

  // Count the core edges that sample the reset low
  int  core_low_edges = 0;
  bit  checking = 0;
  int  checked_edges = 0;
  int  failures = 0;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0) begin
      core_low_edges++;
    end
    if (core_low_edges == 3 && !checking) begin
      checking = 1;
      $asserton(0, dut);
      if (late_valid) begin
        pl_valid <= 1'b0;
        rec_ready <= 1'b1;
        $display("xprop: pl_valid and rec_ready driven from this edge");
      end
      $display("xprop: core reset takes effect at %.3f ns, checking from this edge", $realtime);
    end
  end

  // Report a failed check
  task automatic fail(string text);
    failures++;
    if (failures <= 20) begin
      $error("xprop: %s at %.3f ns", text, $realtime);
    end
  endtask

  // Check the outputs after every core edge
  always @(negedge core_clk) begin
    if (checking) begin
      checked_edges++;
      if ($isunknown(rec_valid)) fail($sformatf("rec_valid is %b", rec_valid));
      if ($isunknown(rec_lane_valid)) fail($sformatf("rec_lane_valid is %b", rec_lane_valid));
      if ($isunknown(rec_kind)) fail($sformatf("rec_kind is %b", rec_kind));
      if ($isunknown(scan_out)) fail($sformatf("scan_out is %h", scan_out));
      if (rec_valid === 1'b0) begin
        if (rec_lane_valid !== '0) fail("rec_lane_valid is not 0 while rec_valid is 0");
        if (rec_kind !== '0) fail("rec_kind is not 0 while rec_valid is 0");
        if (rec_msg !== '0) fail("rec_msg is not 0 while rec_valid is 0");
        if (rec_length !== '0) fail("rec_length is not 0 while rec_valid is 0");
        if (rec_seq !== '0) fail("rec_seq is not 0 while rec_valid is 0");
        if (rec_time !== '0) fail("rec_time is not 0 while rec_valid is 0");
      end
      if (rec_valid === 1'b1) begin
        if (rec_lane_valid[0] !== 1'b1) fail($sformatf("rec_lane_valid is %b with rec_valid at 1", rec_lane_valid));
        if (rec_lane_valid[1] === 1'b0) begin
          if (rec_kind[3:2] !== '0 || rec_msg[383:192] !== '0 || rec_length[31:16] !== '0 ||
              rec_seq[127:64] !== '0 || rec_time[127:64] !== '0) begin
            fail("empty lane 1 is not 0");
          end
        end
        if ($isunknown(rec_msg)) fail($sformatf("rec_msg is %h", rec_msg));
        if ($isunknown(rec_length)) fail($sformatf("rec_length is %h", rec_length));
        if ($isunknown(rec_seq)) fail($sformatf("rec_seq is %h", rec_seq));
        if ($isunknown(rec_time)) fail($sformatf("rec_time is %h", rec_time));
      end
    end
  end

  // Log the records taken
  int          taken = 0;
  logic [1:0]  taken_kinds[$];

  always @(posedge core_clk) begin
    if (checking && rec_valid === 1'b1 && rec_ready === 1'b1) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (rec_lane_valid[lane] === 1'b1) begin
          taken_kinds.push_back(rec_kind[2*lane +: 2]);
          $display("xprop: record %0d taken, kind %0d, length %0d, seq %h, time %h, bytes %h", taken,
                   rec_kind[2*lane +: 2], rec_length[16*lane +: 16], rec_seq[64*lane +: 64],
                   rec_time[64*lane +: 64], rec_msg[192*lane +: 64]);
          taken++;
        end
      end
    end
  end

  // Run the time bus from the reset on
  logic [63:0] tod_count = 64'h0000_0123_4567_0000;

  always @(negedge tod_clk) begin
    if (tod_rst_n !== 1'bx) begin
      tod_count <= tod_count + 1;
      tod_time_gray <= tod_count ^ (tod_count >> 1);
    end
  end

  // Vary the link's ready after the reset
  bit ready_random = 0;

  always @(negedge core_clk) begin
    if (ready_random) begin
      rec_ready <= ($urandom_range(0, 3) != 0);
    end
  end

  // Packet bytes
  byte unsigned packet[$];

  function automatic void put_header(longint unsigned seq);
    packet.delete();
    for (int index = 0; index < 20; index++) begin
      packet.push_back(8'(index + 8'h40));
    end
    for (int index = 0; index < 8; index++) begin
      packet[10 + index] = 8'(seq >> (8 * (7 - index)));
    end
  endfunction

  function automatic void put_message(int length);
    packet.push_back(8'(length >> 8));
    packet.push_back(8'(length));
    for (int index = 0; index < length; index++) begin
      packet.push_back(8'(8'h80 + index));
    end
  endfunction

  // Drive one beat, with unknowns in the bytes that are ignored
  task automatic drive_beat(bit sop, bit eop, bit cfg, int first, int count);
    @(negedge core_clk);
    pl_valid <= 1'b1;
    pl_sop <= sop;
    pl_eop <= eop;
    pl_cfg <= cfg;
    pl_bytes <= eop ? 6'(count) : 6'bx;
    for (int index = 0; index < 32; index++) begin
      pl_data[8*index +: 8] <= (index < count) ? packet[first + index] : 8'bx;
    end
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge core_clk);
      pl_valid <= 1'b0;
      pl_sop <= 1'bx;
      pl_eop <= 1'bx;
      pl_cfg <= 1'bx;
      pl_bytes <= 'x;
      pl_data <= 'x;
    end
  endtask

  task automatic send_packet(bit cfg, string name);
    int beats;
    beats = (packet.size() + 31) / 32;
    $display("xprop: sending %s, %0d bytes in %0d beats", name, packet.size(), beats);
    for (int beat = 0; beat < beats; beat++) begin
      drive_beat(beat == 0, beat == beats - 1, cfg, 32 * beat,
                 (beat == beats - 1) ? packet.size() - 32 * beat : 32);
    end
    idle($urandom_range(1, 3));
  endtask

  // Stimulus
  logic [1:0] expected_kinds[$] = '{2'd0, 2'd0, 2'd0, 2'd1, 2'd0, 2'd2};

  initial begin
    // Hold the design's assertions until its reset has acted. Their disable
    // conditions are unknown before that.
    $assertoff(0, dut);
    $display("xprop: every input and flop starts unknown");

    // Assert both resets with the link idle
    #1.0;
    core_rst_n = 1'b0;
    tod_rst_n = 1'b0;
    tod_time_gray = tod_count ^ (tod_count >> 1);
    if (!late_valid) begin
      pl_valid = 1'b0;
      rec_ready = 1'b1;
    end
    scan_en = 1'b0;
    test_mode = 1'b0;
    $display("xprop: both resets asserted at %.3f ns, scan_en and test_mode at 0", $realtime);

    // Release each reset after its minimum length
    fork
      begin
        repeat (RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        $display("xprop: core reset released at %.3f ns", $realtime);
      end
      begin
        repeat (RESET_CYCLES) @(posedge tod_clk);
        @(negedge tod_clk);
        tod_rst_n = 1'b1;
        $display("xprop: time reset released at %.3f ns", $realtime);
      end
    join

    // Wait for the first beat that is accepted
    repeat (2) @(posedge core_clk);
    ready_random = 1;

    // Send two data packets, a configuration packet and a packet with a length error
    put_header(64'h0000_0000_0000_0101);
    put_message(14);
    send_packet(0, "data packet 1");

    put_header(64'h0000_0000_0000_0202);
    put_message(14);
    put_message(20);
    send_packet(0, "data packet 2");

    packet.delete();
    packet = '{8'h07, 8'd20, 8'h00, 8'h10, 8'h01, 8'h00, 8'h03};
    send_packet(1, "configuration packet");

    put_header(64'h0000_0000_0000_0303);
    put_message(30);
    put_message(10);
    send_packet(0, "data packet 3");

    // Drain, then idle a while with the link ready
    for (int cycle = 0; cycle < WATCHDOG_CYCLES && taken < expected_kinds.size(); cycle++) begin
      @(posedge core_clk);
    end
    ready_random = 0;
    rec_ready <= 1'b1;
    repeat (20) @(posedge core_clk);

    // Verdict
    if (taken_kinds != expected_kinds) begin
      failures++;
      $error("xprop: took %0d records, kinds %p, expected %p", taken, taken_kinds, expected_kinds);
    end
    $display("xprop: rec_valid, rec_lane_valid, rec_kind and scan_out known at every edge");
    $display("xprop: rec_msg, rec_length, rec_seq and rec_time 0 while rec_valid is 0, else known");
    $display("xprop: %0d core edges checked, %0d records taken", checked_edges, taken);
    if (failures == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL (%0d failed checks)", failures);
    end
    $finish;
  end

endmodule
