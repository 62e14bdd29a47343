// Time-of-day synchronizer

module mdp_time_sync (
  input  logic        tod_clk,
  input  logic        tod_rst,
  input  logic [63:0] tod_time_gray,
  input  logic        core_clk,
  output logic [63:0] time_binary
);

  logic [63:0] capture_gray;
  logic [63:0] synced_gray;
  logic [63:0] byte_suffix;
  logic [63:0] byte_suffix_q;
  logic [63:0] binary;

  // Capture on the time clock
  always_ff @(posedge tod_clk) begin
    if (tod_rst) begin
      capture_gray <= '0;
    end else begin
      capture_gray <= tod_time_gray;
    end
  end

  // Synchronize each bit
  for (genvar i = 0; i < 64; i++) begin : g_bit
    mdp_sync_bit u_sync_bit (
      .clk (core_clk),
      .d   (capture_gray[i]),
      .q   (synced_gray[i])
    );
  end

  // Convert each byte from its top bit down
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      byte_suffix[8*k+7] = synced_gray[8*k+7];
      for (int i = 6; i >= 0; i--) begin
        byte_suffix[8*k+i] = byte_suffix[8*k+i+1] ^ synced_gray[8*k+i];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    byte_suffix_q <= byte_suffix;
  end

  // Add the parities of the higher bytes
  always_comb begin
    logic higher_parity;
    higher_parity = 1'b0;
    for (int k = 7; k >= 0; k--) begin
      for (int i = 0; i < 8; i++) begin
        binary[8*k+i] = byte_suffix_q[8*k+i] ^ higher_parity;
      end
      higher_parity = higher_parity ^ byte_suffix_q[8*k];
    end
  end

  always_ff @(posedge core_clk) begin
    time_binary <= binary;
  end

endmodule
