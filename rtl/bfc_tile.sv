// Correlator and beamformer tile: 34 products with counts, shadow bank, drain and partial beams.
module bfc_tile #(
  parameter int MAC_UNITS = bfc_pkg::MAC_UNITS
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         test_mode,       // resets are held by the top
  input  logic         scan_in,         // stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         scan_out,
  input  logic [107:0] feed_data,
  input  logic         feed_valid,
  input  logic         feed_first,
  input  logic [63:0]  weight_data,
  input  logic         weight_valid,
  input  logic [1:0]   weight_index,
  output logic [111:0] pbeam_data,
  output logic         pbeam_valid,
  input  logic         drain_valid,
  input  logic [5:0]   drain_index,
  output logic [34:0]  drain_data
);

  localparam int SLOTS = (30 + MAC_UNITS - 1) / MAC_UNITS;

  assign scan_out = 1'b0;

  // PIN REGISTERS
  logic [107:0] feed_data_q;
  logic         feed_valid_q;
  logic         feed_first_q;
  logic [63:0]  weight_data_q;
  logic         weight_valid_q;
  logic [1:0]   weight_index_q;
  logic         drain_valid_q;
  logic [5:0]   drain_index_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feed_valid_q <= 1'b0;
      feed_first_q <= 1'b0;
      weight_valid_q <= 1'b0;
      drain_valid_q <= 1'b0;
    end else begin
      feed_valid_q <= feed_valid;
      feed_first_q <= feed_first;
      weight_valid_q <= weight_valid;
      drain_valid_q <= drain_valid;
    end
  end

  always_ff @(posedge clk) begin
    feed_data_q <= feed_data;
    weight_data_q <= weight_data;
    weight_index_q <= weight_index;
    drain_index_q <= drain_index;
  end

  // SLOT PHASES
  // Slot s selects its operands in cycle s after the sample is taken (slot 0
  // from the input register) and accumulates one cycle later.
  logic [SLOTS-1:0] phase;
  logic [SLOTS-1:0] select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= {phase[SLOTS-2:0], feed_valid_q};
    end
  end

  assign select = {phase[SLOTS-2:0], feed_valid_q};

  // SAMPLE COUNT
  logic       channel_open;
  logic [5:0] sample_count;
  logic       open_now;
  logic [5:0] sample_number;
  logic       sample_last;
  logic [SLOTS:0] last_delay;

  assign open_now = feed_first_q | channel_open;
  assign sample_number = feed_first_q ? 6'd0 : sample_count;
  assign sample_last = feed_valid_q & open_now & (sample_number == 6'd63);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_open <= 1'b0;
      sample_count <= 6'd0;
      last_delay <= '0;
    end else begin
      if (feed_valid_q) begin
        channel_open <= open_now & (sample_number != 6'd63);
        sample_count <= sample_number + 6'd1;
      end
      last_delay <= {last_delay[SLOTS-1:0], sample_last};
    end
  end

  // SAMPLE HOLD
  // Slots 1 to SLOTS-1 read the held copy, because the input register takes
  // whatever is on the pins in every cycle.
  logic         sample_clk;
  logic [107:0] sample_held;
  logic         first_held;
  logic [7:0]   power [4];
  logic [3:0]   power_valid;

  bfc_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (feed_valid_q),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_held <= feed_data_q;
    first_held <= feed_first_q;
  end

  // Auto squarers
  for (genvar j = 0; j < 4; j++) begin : g_square
    logic signed [7:0] sample_re;
    logic signed [7:0] sample_im;

    assign sample_re = 8'(signed'(feed_data_q[9*j +: 4]));
    assign sample_im = 8'(signed'(feed_data_q[9*j+4 +: 4]));

    always_ff @(posedge sample_clk) begin
      power[j] <= 8'(sample_re * sample_re + sample_im * sample_im);
      power_valid[j] <= ~feed_data_q[9*j+8];
    end
  end

  // MULTIPLY UNITS
  logic               product_clk;
  logic               product_first;
  logic signed [8:0]  product_re [MAC_UNITS];
  logic signed [8:0]  product_im [MAC_UNITS];
  logic [MAC_UNITS-1:0] product_valid;

  bfc_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (|select),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_first <= select[0] ? feed_first_q : first_held;
  end

  for (genvar u = 0; u < MAC_UNITS; u++) begin : g_mac
    bfc_tile_mac #(
      .UNIT      (u),
      .MAC_UNITS (MAC_UNITS),
      .SLOTS     (SLOTS)
    ) u_mac (
      .clk           (product_clk),
      .sample_now    (feed_data_q),
      .sample_held   (sample_held),
      .select        (select),
      .product_re    (product_re[u]),
      .product_im    (product_im[u]),
      .product_valid (product_valid[u])
    );
  end

  // ACCUMULATOR GROUPS
  logic [SLOTS-1:0] group_clk;

  for (genvar s = 0; s < SLOTS; s++) begin : g_group
    bfc_clock_gate u_gate (
      .clk         (clk),
      .enable      (phase[s]),
      .test_enable (scan_en),
      .gated_clk   (group_clk[s])
    );
  end

  logic signed [13:0] cross_re [30];
  logic signed [13:0] cross_im [30];
  logic [6:0]         cross_count [30];

  for (genvar u = 0; u < MAC_UNITS; u++) begin : g_acc
    logic signed [13:0] unit_re [SLOTS];
    logic signed [13:0] unit_im [SLOTS];
    logic [6:0]         unit_count [SLOTS];

    bfc_tile_acc #(
      .UNIT      (u),
      .MAC_UNITS (MAC_UNITS),
      .SLOTS     (SLOTS)
    ) u_acc (
      .group_clk     (group_clk),
      .phase         (phase),
      .first         (product_first),
      .product_re    (product_re[u]),
      .product_im    (product_im[u]),
      .product_valid (product_valid[u]),
      .sum_re        (unit_re),
      .sum_im        (unit_im),
      .count         (unit_count)
    );

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      if (u + s * MAC_UNITS < 30) begin : g_used
        assign cross_re[u + s * MAC_UNITS] = unit_re[s];
        assign cross_im[u + s * MAC_UNITS] = unit_im[s];
        assign cross_count[u + s * MAC_UNITS] = unit_count[s];
      end
    end
  end

  // Autos accumulate with slot 0
  logic [12:0] auto_sum [4];
  logic [6:0]  auto_count [4];

  for (genvar j = 0; j < 4; j++) begin : g_auto
    always_ff @(posedge group_clk[0]) begin
      auto_sum[j] <= (product_first ? 13'd0 : auto_sum[j]) + 13'(power[j]);
      auto_count[j] <= (product_first ? 7'd0 : auto_count[j]) + 7'(power_valid[j]);
    end
  end

  // SHADOW BANK
  logic               shadow_clk;
  logic signed [13:0] shadow_re [30];
  logic signed [13:0] shadow_im [30];
  logic [6:0]         shadow_cross_count [30];
  logic [12:0]        shadow_auto [4];
  logic [6:0]         shadow_auto_count [4];

  bfc_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (last_delay[SLOTS]),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow_re <= cross_re;
    shadow_im <= cross_im;
    shadow_cross_count <= cross_count;
    shadow_auto <= auto_sum;
    shadow_auto_count <= auto_count;
  end

  // DRAIN
  logic [34:0] shadow_word [34];
  logic [34:0] drain_word;
  logic        drain_clk;

  for (genvar p = 0; p < 34; p++) begin : g_word
    if (p < 4) begin : g_auto_word
      assign shadow_word[p] = {shadow_auto_count[p], 14'd0, 1'b0, shadow_auto[p]};
    end else begin : g_cross_word
      assign shadow_word[p] = {shadow_cross_count[p-4], shadow_im[p-4], shadow_re[p-4]};
    end
  end

  always_comb begin
    drain_word = 35'd0;
    for (int p = 0; p < 34; p++) begin
      if (drain_index_q == 6'(p)) begin
        drain_word = shadow_word[p];
      end
    end
  end

  bfc_clock_gate u_drain_gate (
    .clk         (clk),
    .enable      (drain_valid_q),
    .test_enable (scan_en),
    .gated_clk   (drain_clk)
  );

  always_ff @(posedge drain_clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_data <= 35'd0;
    end else begin
      drain_data <= drain_word;
    end
  end

  // PARTIAL BEAMS
  // Flagged samples are zero, so the beams need no flag
  logic [31:0] beam_sample;

  for (genvar j = 0; j < 4; j++) begin : g_beam_sample
    assign beam_sample[8*j +: 8] = feed_data_q[9*j +: 8];
  end

  bfc_tile_beam u_beam (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .weight_data  (weight_data_q),
    .weight_valid (weight_valid_q),
    .weight_index (weight_index_q),
    .sample       (beam_sample),
    .sample_valid (feed_valid_q),
    .activate     (feed_valid & feed_first),
    .pbeam_data   (pbeam_data),
    .pbeam_valid  (pbeam_valid)
  );

  // ASSERTIONS
  // Samples closer than SLOTS cycles would overlap the slot schedule
  sample_interval : assert property (@(posedge clk) disable iff (!rst_n) !(feed_valid_q && |phase[SLOTS-2:0]));

  // A weight word on the pins one cycle before the first sample of a channel
  // would reach the pending set after the active set has copied it
  weight_margin : assert property (@(posedge clk) disable iff (!rst_n) !(feed_valid && feed_first && weight_valid_q));

endmodule
