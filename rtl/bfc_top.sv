// Beamformer-correlator core: front end, four tiles, beam and visibility streams.
module bfc_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]   scan_in,             // chains 4 and 5 are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [5:0]   scan_out,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,
  output logic [31:0]  m_axis_beam_tdata,
  output logic         m_axis_beam_tvalid,
  output logic         m_axis_beam_tlast,
  output logic         m_axis_beam_tuser,
  output logic [63:0]  m_axis_vis_tdata,
  output logic         m_axis_vis_tvalid,
  input  logic         m_axis_vis_tready,
  output logic         m_axis_vis_tlast,
  output logic [5:0]   m_axis_vis_tuser,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_in_fabric,      // stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         scan_out_fabric
);

  // RESETS
  // The SRAM interface enables are cleared synchronously from the compute
  // reset, so it is used both ways on purpose.
  /* verilator lint_off SYNCASYNCNET */
  logic rst_sync_n;
  /* verilator lint_on SYNCASYNCNET */
  logic fabric_rst_sync_n;

  bfc_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_sync_n)
  );

  bfc_reset_sync u_fabric_rst_sync (
    .clk       (fabric_clk),
    .rst_in_n  (fabric_rst_n),
    .test_mode (test_mode),
    .rst_out_n (fabric_rst_sync_n)
  );

  // SCAN
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] tile_scan_out;                // stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_out = '0;
  assign scan_out_fabric = 1'b0;

  // INPUT STREAM
  logic         take;
  logic [8:0]   count_number;
  logic [1:0]   count_frame_mod3;
  logic [1:0]   count_frame_mod4;
  logic         count_primed;
  logic [127:0] beat_data;
  logic         set_valid;
  logic [8:0]   set_number;
  logic [1:0]   set_frame_mod4;
  logic         set_primed;
  logic         config_valid;
  logic         restart;

  bfc_stream_rx u_stream_rx (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .scan_en          (scan_en),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tuser     (s_axis_tuser),
    .s_axis_tlast     (s_axis_tlast),
    .take             (take),
    .count_number     (count_number),
    .count_frame_mod3 (count_frame_mod3),
    .count_frame_mod4 (count_frame_mod4),
    .count_primed     (count_primed),
    .beat_data        (beat_data),
    .set_valid        (set_valid),
    .set_number       (set_number),
    .set_frame_mod4   (set_frame_mod4),
    .set_primed       (set_primed),
    .config_valid     (config_valid),
    .restart          (restart)
  );

  // CONFIGURATION
  logic [15:0] threshold_low;
  logic [15:0] threshold_high;
  logic        bank_select;
  logic        weight_write;
  logic [7:0]  weight_address;
  logic [63:0] weight_word;

  bfc_config u_config (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .scan_en        (scan_en),
    .config_valid   (config_valid),
    .config_opcode  (beat_data[127:120]),
    .config_payload (beat_data[71:0]),
    .threshold_low  (threshold_low),
    .threshold_high (threshold_high),
    .bank_select    (bank_select),
    .weight_write   (weight_write),
    .weight_address (weight_address),
    .weight_word    (weight_word)
  );

  // INGEST AND FLAGGER
  logic [127:0]     set_word;
  logic [7:0][63:0] ingest_data;
  logic             flag_read;
  logic [5:0]       flag_address;
  logic             flag_select;
  logic [15:0]      read_flags;

  bfc_ingest u_ingest (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .scan_en          (scan_en),
    .restart          (restart),
    .take             (take),
    .count_channel    (count_number[2:0]),
    .count_block      (count_number[8]),
    .count_frame_mod4 (count_frame_mod4),
    .set_valid        (set_valid),
    .set_number       (set_number),
    .set_frame_mod4   (set_frame_mod4),
    .set_word         (set_word),
    .flag_read        (flag_read),
    .flag_address     (flag_address),
    .flag_select      (flag_select),
    .read_data        (ingest_data)
  );

  bfc_flagger u_flagger (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .scan_en        (scan_en),
    .restart        (restart),
    .set_valid      (set_valid),
    .set_number     (set_number),
    .set_frame_mod4 (set_frame_mod4),
    .threshold_low  (threshold_low),
    .threshold_high (threshold_high),
    .read_data      (ingest_data),
    .flag_read      (flag_read),
    .flag_address   (flag_address),
    .flag_select    (flag_select),
    .read_flags     (read_flags)
  );

  // CORNER TURN
  logic         bus_valid;
  logic [143:0] bus_data;
  logic         bus_first;
  logic         bus_last;
  logic         bus_frame_start;
  logic [2:0]   bus_channel;

  bfc_corner_turn u_corner_turn (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .scan_en          (scan_en),
    .restart          (restart),
    .take             (take),
    .count_number     (count_number),
    .count_frame_mod3 (count_frame_mod3),
    .count_primed     (count_primed),
    .set_valid        (set_valid),
    .set_number       (set_number),
    .set_primed       (set_primed),
    .beat_data        (beat_data),
    .read_flags       (read_flags),
    .set_word         (set_word),
    .bus_valid        (bus_valid),
    .bus_data         (bus_data),
    .bus_first        (bus_first),
    .bus_last         (bus_last),
    .bus_frame_start  (bus_frame_start),
    .bus_channel      (bus_channel)
  );

  // WEIGHTS
  logic [63:0] weight_data;
  logic [1:0]  weight_index;
  logic [3:0]  weight_valid;

  bfc_weight_store u_weight_store (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .scan_en        (scan_en),
    .restart        (restart),
    .set_valid      (set_valid),
    .set_number     (set_number),
    .weight_write   (weight_write),
    .weight_address (weight_address),
    .weight_word    (weight_word),
    .bank_select    (bank_select),
    .weight_data    (weight_data),
    .weight_index   (weight_index),
    .weight_valid   (weight_valid)
  );

  // FEED
  logic [107:0] feed_data [4];
  logic         feed_valid;
  logic [3:0]   tile_valid;
  logic [3:0]   tile_first;
  logic         feed_frame_start;
  logic         feed_last;
  logic [2:0]   feed_channel;

  bfc_feed u_feed (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .scan_en          (scan_en),
    .restart          (restart),
    .bus_valid        (bus_valid),
    .bus_data         (bus_data),
    .bus_first        (bus_first),
    .bus_last         (bus_last),
    .bus_frame_start  (bus_frame_start),
    .bus_channel      (bus_channel),
    .feed_data_0      (feed_data[0]),
    .feed_data_1      (feed_data[1]),
    .feed_data_2      (feed_data[2]),
    .feed_data_3      (feed_data[3]),
    .feed_valid       (feed_valid),
    .tile_valid       (tile_valid),
    .tile_first       (tile_first),
    .feed_frame_start (feed_frame_start),
    .feed_last        (feed_last),
    .feed_channel     (feed_channel)
  );

  // TILES
  logic [111:0] pbeam_data [4];
  logic [3:0]   pbeam_valid;
  logic [3:0]   drain_valid;
  logic [5:0]   drain_index;
  logic [34:0]  drain_data [4];

  bfc_tile u_tile0 (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[0]),
    .scan_out     (tile_scan_out[0]),
    .feed_data    (feed_data[0]),
    .feed_valid   (tile_valid[0]),
    .feed_first   (tile_first[0]),
    .weight_data  (weight_data),
    .weight_valid (weight_valid[0]),
    .weight_index (weight_index),
    .pbeam_data   (pbeam_data[0]),
    .pbeam_valid  (pbeam_valid[0]),
    .drain_valid  (drain_valid[0]),
    .drain_index  (drain_index),
    .drain_data   (drain_data[0])
  );

  bfc_tile u_tile1 (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[1]),
    .scan_out     (tile_scan_out[1]),
    .feed_data    (feed_data[1]),
    .feed_valid   (tile_valid[1]),
    .feed_first   (tile_first[1]),
    .weight_data  (weight_data),
    .weight_valid (weight_valid[1]),
    .weight_index (weight_index),
    .pbeam_data   (pbeam_data[1]),
    .pbeam_valid  (pbeam_valid[1]),
    .drain_valid  (drain_valid[1]),
    .drain_index  (drain_index),
    .drain_data   (drain_data[1])
  );

  bfc_tile u_tile2 (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[2]),
    .scan_out     (tile_scan_out[2]),
    .feed_data    (feed_data[2]),
    .feed_valid   (tile_valid[2]),
    .feed_first   (tile_first[2]),
    .weight_data  (weight_data),
    .weight_valid (weight_valid[2]),
    .weight_index (weight_index),
    .pbeam_data   (pbeam_data[2]),
    .pbeam_valid  (pbeam_valid[2]),
    .drain_valid  (drain_valid[2]),
    .drain_index  (drain_index),
    .drain_data   (drain_data[2])
  );

  bfc_tile u_tile3 (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[3]),
    .scan_out     (tile_scan_out[3]),
    .feed_data    (feed_data[3]),
    .feed_valid   (tile_valid[3]),
    .feed_first   (tile_first[3]),
    .weight_data  (weight_data),
    .weight_valid (weight_valid[3]),
    .weight_index (weight_index),
    .pbeam_data   (pbeam_data[3]),
    .pbeam_valid  (pbeam_valid[3]),
    .drain_valid  (drain_valid[3]),
    .drain_index  (drain_index),
    .drain_data   (drain_data[3])
  );

  // BEAM STREAM
  bfc_beam_sum u_beam_sum (
    .clk                (clk),
    .rst_n              (rst_sync_n),
    .scan_en            (scan_en),
    .feed_frame_start   (feed_frame_start),
    .pbeam_data_0       (pbeam_data[0]),
    .pbeam_data_1       (pbeam_data[1]),
    .pbeam_data_2       (pbeam_data[2]),
    .pbeam_data_3       (pbeam_data[3]),
    .pbeam_valid        (pbeam_valid),
    .m_axis_beam_tdata  (m_axis_beam_tdata),
    .m_axis_beam_tvalid (m_axis_beam_tvalid),
    .m_axis_beam_tlast  (m_axis_beam_tlast),
    .m_axis_beam_tuser  (m_axis_beam_tuser)
  );

  // VISIBILITY STREAM
  logic        vis_valid;
  logic [63:0] vis_data;
  logic        vis_last;
  logic [5:0]  vis_user;
  logic [4:0]  fifo_free;
  logic        fifo_ready;
  logic        fifo_open;
  logic [2:0]  fifo_channel;

  bfc_vis_norm u_vis_norm (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .scan_en      (scan_en),
    .restart      (restart),
    .feed_valid   (feed_valid),
    .feed_last    (feed_last),
    .feed_channel (feed_channel),
    .drain_valid  (drain_valid),
    .drain_index  (drain_index),
    .drain_data_0 (drain_data[0]),
    .drain_data_1 (drain_data[1]),
    .drain_data_2 (drain_data[2]),
    .drain_data_3 (drain_data[3]),
    .vis_valid    (vis_valid),
    .vis_data     (vis_data),
    .vis_last     (vis_last),
    .vis_user     (vis_user),
    .fifo_free    (fifo_free),
    .fifo_ready   (fifo_ready),
    .fifo_open    (fifo_open),
    .fifo_channel (fifo_channel)
  );

  bfc_vis_fifo u_vis_fifo (
    .clk               (clk),
    .fabric_clk        (fabric_clk),
    .fabric_rst_n      (fabric_rst_sync_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .vis_valid         (vis_valid),
    .vis_data          (vis_data),
    .vis_last          (vis_last),
    .vis_user          (vis_user),
    .fifo_free         (fifo_free),
    .fifo_ready        (fifo_ready),
    .fifo_open         (fifo_open),
    .fifo_channel      (fifo_channel),
    .m_axis_vis_tdata  (m_axis_vis_tdata),
    .m_axis_vis_tvalid (m_axis_vis_tvalid),
    .m_axis_vis_tready (m_axis_vis_tready),
    .m_axis_vis_tlast  (m_axis_vis_tlast),
    .m_axis_vis_tuser  (m_axis_vis_tuser)
  );

endmodule
