// MoldUDP64 feed parser

module mdp_parser #(
  parameter int STARTS_PER_BEAT = 2
) (
  // Clocks and resets
  input  logic         core_clk,
  input  logic         tod_clk,
  input  logic         core_rst_n,
  input  logic         tod_rst_n,

  // Payload from the receive pipeline
  input  logic         pl_valid,
  input  logic         pl_sop,
  input  logic         pl_eop,
  input  logic         pl_cfg,
  input  logic [5:0]   pl_bytes,
  input  logic [255:0] pl_data,

  // Time bus
  input  logic [63:0]  tod_time_gray,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // Record link to the book builder
  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [1:0]   rec_lane_valid,
  output logic [3:0]   rec_kind,
  output logic [383:0] rec_msg,
  output logic [31:0]  rec_length,
  output logic [127:0] rec_seq,
  output logic [127:0] rec_time
);

  logic         core_rst;
  logic         tod_rst;
  logic [63:0]  time_binary;

  logic         config_write;
  logic [3:0]   config_mask;
  logic [7:0]   config_header_length;
  logic [15:0]  config_min_length;
  logic [15:0]  config_max_length;
  logic [1:0]   config_enables;
  logic         config_end;
  logic [6:0]   header_length;
  logic [15:0]  min_length;
  logic [15:0]  max_length;
  logic         parse_enable;
  logic         record_enable;
  logic [191:0] status_msg;
  logic [63:0]  status_seq;

  logic         s1_valid;
  logic         s1_sop;
  logic         s1_eop;
  logic         s1_cfg;
  logic         s1_parsed;
  logic [5:0]   s1_bytes;
  logic [255:0] s1_data;
  logic [7:0]   s1_previous_byte;
  logic [63:0]  s1_time;
  logic [6:0]   s1_header_length;

  logic         s5_valid;
  logic         s5_sop;
  logic         s5_eop;
  logic         s5_cfg;
  logic [255:0] s5_data;
  logic [63:0]  s5_seq;
  logic [63:0]  s5_time;
  logic         s5_parsed;
  logic         s5_cut;
  logic         s5_lead_write;
  logic [3:0]   s5_rec_valid;
  logic [11:0]  s5_rec_offset;
  logic         s5_lead_valid;
  logic [1:0]   s5_lead_group;
  logic [2:0]   s5_lead_offset;
  logic         s5_end;
  logic [1:0]   s5_end_code;
  logic [15:0]  s5_end_length;

  logic         ev_packet;
  logic [1:0]   ev_errors;
  logic         ev_dropped;
  logic [1:0]   ev_messages;
  logic [2:0]   ev_lost;
  logic         status_write;

  logic [1:0]   merge_valid;
  logic [511:0] merge_word;
  logic         stall;

  // Reset synchronizers
  mdp_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_pin (core_rst_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  mdp_reset_sync u_tod_reset (
    .clk       (tod_clk),
    .rst_n_pin (tod_rst_n),
    .test_mode (test_mode),
    .rst       (tod_rst)
  );

  // Arrival time
  mdp_time_sync u_time (
    .tod_clk       (tod_clk),
    .tod_rst       (tod_rst),
    .tod_time_gray (tod_time_gray),
    .core_clk      (core_clk),
    .time_binary   (time_binary)
  );

  // Registers and counters
  mdp_config_status #(
    .STARTS_PER_BEAT (STARTS_PER_BEAT)
  ) u_config (
    .clk                  (core_clk),
    .rst                  (core_rst),
    .config_write         (config_write),
    .config_mask          (config_mask),
    .config_header_length (config_header_length),
    .config_min_length    (config_min_length),
    .config_max_length    (config_max_length),
    .config_enables       (config_enables),
    .config_end           (config_end),
    .ev_packet            (ev_packet),
    .ev_messages          (ev_messages),
    .ev_errors            (ev_errors),
    .ev_lost              (ev_lost),
    .ev_dropped           (ev_dropped),
    .status_write         (status_write),
    .header_length        (header_length),
    .min_length           (min_length),
    .max_length           (max_length),
    .parse_enable         (parse_enable),
    .record_enable        (record_enable),
    .status_msg           (status_msg),
    .status_seq           (status_seq)
  );

  // Edges 0 and 1
  mdp_ingress u_ingress (
    .clk                  (core_clk),
    .rst                  (core_rst),
    .scan_en              (scan_en),
    .pl_valid             (pl_valid),
    .pl_sop               (pl_sop),
    .pl_eop               (pl_eop),
    .pl_cfg               (pl_cfg),
    .pl_bytes             (pl_bytes),
    .pl_data              (pl_data),
    .time_binary          (time_binary),
    .parse_enable         (parse_enable),
    .header_length        (header_length),
    .config_write         (config_write),
    .config_mask          (config_mask),
    .config_header_length (config_header_length),
    .config_min_length    (config_min_length),
    .config_max_length    (config_max_length),
    .config_enables       (config_enables),
    .config_end           (config_end),
    .s1_valid             (s1_valid),
    .s1_sop               (s1_sop),
    .s1_eop               (s1_eop),
    .s1_cfg               (s1_cfg),
    .s1_parsed            (s1_parsed),
    .s1_bytes             (s1_bytes),
    .s1_data              (s1_data),
    .s1_previous_byte     (s1_previous_byte),
    .s1_time              (s1_time),
    .s1_header_length     (s1_header_length)
  );

  // Edges 2 to 5
  mdp_chain_resolver #(
    .STARTS_PER_BEAT (STARTS_PER_BEAT)
  ) u_resolver (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .s1_valid         (s1_valid),
    .s1_sop           (s1_sop),
    .s1_eop           (s1_eop),
    .s1_cfg           (s1_cfg),
    .s1_parsed        (s1_parsed),
    .s1_bytes         (s1_bytes),
    .s1_data          (s1_data),
    .s1_previous_byte (s1_previous_byte),
    .s1_time          (s1_time),
    .s1_header_length (s1_header_length),
    .min_length       (min_length),
    .max_length       (max_length),
    .s5_valid         (s5_valid),
    .s5_sop           (s5_sop),
    .s5_eop           (s5_eop),
    .s5_cfg           (s5_cfg),
    .s5_data          (s5_data),
    .s5_seq           (s5_seq),
    .s5_time          (s5_time),
    .s5_parsed        (s5_parsed),
    .s5_cut           (s5_cut),
    .s5_lead_write    (s5_lead_write),
    .s5_rec_valid     (s5_rec_valid),
    .s5_rec_offset    (s5_rec_offset),
    .s5_lead_valid    (s5_lead_valid),
    .s5_lead_group    (s5_lead_group),
    .s5_lead_offset   (s5_lead_offset),
    .s5_end           (s5_end),
    .s5_end_code      (s5_end_code),
    .s5_end_length    (s5_end_length)
  );

  // Edges 6 to 8
  mdp_candidate_store #(
    .STARTS_PER_BEAT (STARTS_PER_BEAT)
  ) u_store (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .s5_valid       (s5_valid),
    .s5_sop         (s5_sop),
    .s5_eop         (s5_eop),
    .s5_cfg         (s5_cfg),
    .s5_parsed      (s5_parsed),
    .s5_cut         (s5_cut),
    .s5_lead_write  (s5_lead_write),
    .s5_lead_valid  (s5_lead_valid),
    .s5_end         (s5_end),
    .s5_data        (s5_data),
    .s5_seq         (s5_seq),
    .s5_time        (s5_time),
    .s5_rec_valid   (s5_rec_valid),
    .s5_rec_offset  (s5_rec_offset),
    .s5_lead_group  (s5_lead_group),
    .s5_lead_offset (s5_lead_offset),
    .s5_end_code    (s5_end_code),
    .s5_end_length  (s5_end_length),
    .record_enable  (record_enable),
    .status_msg     (status_msg[143:0]),
    .status_seq     (status_seq),
    .ev_packet      (ev_packet),
    .ev_errors      (ev_errors),
    .ev_dropped     (ev_dropped),
    .ev_messages    (ev_messages),
    .ev_lost        (ev_lost),
    .status_write   (status_write),
    .merge_valid    (merge_valid),
    .merge_word     (merge_word),
    .stall          (stall)
  );

  // Edges 9 to 11
  mdp_record_aligner u_aligner (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .merge_valid    (merge_valid),
    .merge_word     (merge_word),
    .stall          (stall),
    .rec_ready      (rec_ready),
    .rec_valid      (rec_valid),
    .rec_lane_valid (rec_lane_valid),
    .rec_kind       (rec_kind),
    .rec_msg        (rec_msg),
    .rec_length     (rec_length),
    .rec_seq        (rec_seq),
    .rec_time       (rec_time)
  );

  // Scan outputs are rewired when the chains are stitched
  assign scan_out = '0;

endmodule
