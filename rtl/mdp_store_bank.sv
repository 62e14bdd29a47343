// Candidate store bank

module mdp_store_bank (
  input  logic         clk,
  input  logic         rst,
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
  logic [8:0]   sram_count;
  logic         sram_empty;
  logic [7:0]   write_address;
  logic [7:0]   read_address;
  logic         read_pending;
  logic [255:0] read_word;

  logic         left_none;
  logic         left_one;
  logic         left_two;
  logic         to_head;
  logic         to_sram;
  logic         read_issue;
  logic         append;
  logic [255:0] append_word;
  logic         load_first;
  logic         load_second;
  logic [255:0] first_source;
  logic         sram_enable;
  logic [7:0]   sram_address;

  // Interface register
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      in_word <= write_word;
    end
  end

  // Head buffer entries left after this edge's pop
  assign left_none = !head_valid || (pop && !second_valid);
  assign left_two = second_valid && !pop;
  assign left_one = !left_none && !left_two;

  // Route the incoming word
  assign to_head = in_valid && sram_empty && !read_pending && !left_two;
  assign to_sram = in_valid && !to_head;

  // Refill from the SRAM when the port is free and the data will fit
  assign read_issue = !to_sram && !sram_empty && (left_none || (left_one && !read_pending));

  // Head buffer
  assign append = read_pending || to_head;
  assign append_word = read_pending ? read_word : in_word;
  assign load_first = (pop && second_valid) || (left_none && append);
  assign load_second = left_one && append;
  assign first_source = (pop && second_valid) ? second_word : append_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      head_valid <= !left_none || append;
      second_valid <= left_two || load_second;
    end
  end

  always_ff @(posedge clk) begin
    if (load_first) begin
      head_word <= first_source;
    end
  end

  always_ff @(posedge clk) begin
    if (load_second) begin
      second_word <= append_word;
    end
  end

  // SRAM pointers and count
  always_ff @(posedge clk) begin
    if (rst) begin
      write_address <= 8'd0;
      read_address <= 8'd0;
      sram_count <= 9'd0;
      sram_empty <= 1'b1;
      read_pending <= 1'b0;
    end else begin
      if (to_sram) begin
        write_address <= write_address + 8'd1;
        sram_count <= sram_count + 9'd1;
        sram_empty <= 1'b0;
      end else if (read_issue) begin
        read_address <= read_address + 8'd1;
        sram_count <= sram_count - 9'd1;
        sram_empty <= (sram_count == 9'd1);
      end
      read_pending <= read_issue;
    end
  end

  // Four 64-bit columns
  assign sram_enable = (to_sram || read_issue) && !rst;
  assign sram_address = to_sram ? write_address : read_address;

  for (genvar column = 0; column < 4; column++) begin : g_column
    mdp_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (sram_enable),
      .we    (to_sram),
      .addr  (sram_address),
      .wdata (in_word[64*column +: 64]),
      .rdata (read_word[64*column +: 64])
    );
  end

endmodule
