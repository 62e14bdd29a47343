// Candidate store bank

module mdp_store_bank (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         write_valid,
  input  logic [255:0] write_word,
  input  logic         pop,
  output logic         head_valid,
  output logic [255:0] head_word
);

  logic         in_valid;
  logic [255:0] in_word;
  logic         second_valid;
  logic [255:0] second_word;
  logic         sram_empty;
  logic [7:0]   write_address;
  logic [7:0]   read_address;
  logic [7:0]   read_next;
  logic         last_unread;
  logic         read_pending;
  logic [255:0] read_word;

  logic         older_stored;
  logic         to_head_hold;
  logic         to_head_pop;
  logic         read_hold;
  logic         read_pop;
  logic         to_head;
  logic         to_sram;
  logic         read_issue;
  logic         append;
  logic [255:0] append_word;
  logic         load_first;
  logic         load_second;
  logic         shift_second;
  logic         sram_enable;
  logic [7:0]   sram_address;
  logic         in_clk;
  logic         head_clk;
  logic         second_clk;
  logic         sram_clk;

  // Interface register
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= write_valid;
    end
  end

  mdp_clock_gate u_in_gate (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_word <= write_word;
  end

  // Route the incoming word and plan the refill, once for an edge at which
  // the head entry leaves and once for one at which it stays. The pop comes
  // from the far end of the strip, so it only picks between the two.
  assign older_stored = !sram_empty || read_pending;
  assign to_head_hold = in_valid && !older_stored && !second_valid;
  assign to_head_pop = in_valid && !older_stored;
  assign read_hold = !sram_empty && !(in_valid && !to_head_hold) && (!head_valid || (!second_valid && !read_pending));
  assign read_pop = !sram_empty && !(in_valid && !to_head_pop) && (!second_valid || !read_pending);

  assign to_head = pop ? to_head_pop : to_head_hold;
  assign to_sram = in_valid && !to_head;
  assign read_issue = pop ? read_pop : read_hold;

  // Head buffer: entry 0 is the oldest word of the bank
  assign append = read_pending || to_head;
  assign append_word = read_pending ? read_word : in_word;
  assign shift_second = pop && second_valid;
  assign load_first = shift_second || (append && (pop ? !second_valid : !head_valid));
  assign load_second = append && (pop ? second_valid : (head_valid && !second_valid));

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      head_valid <= (head_valid && !(pop && !second_valid)) || append;
      second_valid <= (second_valid && !pop) || load_second;
    end
  end

  mdp_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (load_first),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  mdp_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (load_second),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge head_clk) begin
    head_word <= shift_second ? second_word : append_word;
  end

  always_ff @(posedge second_clk) begin
    second_word <= append_word;
  end

  // SRAM pointers. The bank holds at most 256 words, so equal pointers
  // mean empty or full and sram_empty tells which.
  assign read_next = read_address + 8'd1;
  assign last_unread = (read_next == write_address);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_address <= 8'd0;
      read_address <= 8'd0;
      sram_empty <= 1'b1;
      read_pending <= 1'b0;
    end else begin
      if (to_sram) begin
        write_address <= write_address + 8'd1;
        sram_empty <= 1'b0;
      end else if (read_issue) begin
        read_address <= read_next;
        sram_empty <= last_unread;
      end
      read_pending <= read_issue;
    end
  end

  // Four 64-bit columns
  // The bank's SRAM clock runs only in the cycles in which the bank is read
  // or written, and ce keeps the same enable for the cycles in which scan
  // holds the gate open.
  assign sram_enable = (to_sram || read_issue) && !rst;
  assign sram_address = to_sram ? write_address : read_address;

  mdp_clock_gate u_sram_gate (
    .clk         (clk),
    .enable      (sram_enable),
    .test_enable (scan_en),
    .gated_clk   (sram_clk)
  );

  for (genvar column = 0; column < 4; column++) begin : g_column
    mdp_sram_256x64 u_sram (
      .clk   (sram_clk),
      .ce    (sram_enable),
      .we    (to_sram),
      .addr  (sram_address),
      .wdata (in_word[64*column +: 64]),
      .rdata (read_word[64*column +: 64])
    );
  end

endmodule
