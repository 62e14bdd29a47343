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
  logic        time_valid;
  logic        synced_valid;
  logic        valid_q;

  // Capture on the time clock
  // The capture register follows the bus through a time reset, so that
  // only one of its bits changes at any edge. The reset clears a valid bit
  // of its own instead, which forces the core-side time to 0.
  always_ff @(posedge tod_clk) begin
    capture_gray <= tod_time_gray;
  end

  always_ff @(posedge tod_clk) begin
    if (tod_rst) begin
      time_valid <= 1'b0;
    end else begin
      time_valid <= 1'b1;
    end
  end

  mdp_sync_bit u_sync_valid (
    .clk (core_clk),
    .d   (time_valid),
    .q   (synced_valid)
  );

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
    valid_q <= synced_valid;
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
    time_binary <= valid_q ? binary : 64'd0;
  end

endmodule
