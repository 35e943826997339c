// Four partial beams over the tile's own inputs with double weight sets.
module bfc_tile_beam (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [63:0]  weight_data,     // input register
  input  logic         weight_valid,
  input  logic [1:0]   weight_index,
  input  logic [31:0]  sample,          // own slots 0 to 3 without flags
  input  logic         sample_valid,
  input  logic         sample_first,
  output logic [111:0] pbeam_data,
  output logic         pbeam_valid
);

  // PENDING WEIGHTS
  logic [63:0] pending [4];

  for (genvar b = 0; b < 4; b++) begin : g_pending
    logic        write_clk;
    logic [63:0] word;

    bfc_clock_gate u_gate (
      .clk         (clk),
      .enable      (weight_valid && weight_index == 2'(b)),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      word <= weight_data;
    end

    assign pending[b] = word;
  end

  // ACTIVE WEIGHTS
  // The sample with feed_first already uses the pending set, so the products
  // read it directly in that cycle while the active set copies it at the edge.
  logic [63:0] active [4];
  logic        activate_clk;

  bfc_clock_gate u_activate_gate (
    .clk         (clk),
    .enable      (sample_valid & sample_first),
    .test_enable (scan_en),
    .gated_clk   (activate_clk)
  );

  always_ff @(posedge activate_clk) begin
    active <= pending;
  end

  // TERM PRODUCTS
  logic              term_clk;
  logic signed [11:0] term_re [4][4];
  logic signed [11:0] term_im [4][4];

  bfc_clock_gate u_term_gate (
    .clk         (clk),
    .enable      (sample_valid),
    .test_enable (scan_en),
    .gated_clk   (term_clk)
  );

  for (genvar b = 0; b < 4; b++) begin : g_beam
    for (genvar j = 0; j < 4; j++) begin : g_input
      logic [15:0]       weight;
      logic signed [7:0] w_re;
      logic signed [7:0] w_im;
      logic signed [3:0] x_re;
      logic signed [3:0] x_im;
      logic signed [11:0] rr;
      logic signed [11:0] ii;
      logic signed [11:0] ri;
      logic signed [11:0] ir;

      assign weight = sample_first ? pending[b][16*j +: 16] : active[b][16*j +: 16];
      assign w_re = weight[7:0];
      assign w_im = weight[15:8];
      assign x_re = sample[8*j +: 4];
      assign x_im = sample[8*j+4 +: 4];

      // Native operand widths keep the multipliers small
      assign rr = w_re * x_re;
      assign ii = w_im * x_im;
      assign ri = w_re * x_im;
      assign ir = w_im * x_re;

      always_ff @(posedge term_clk) begin
        term_re[b][j] <= rr - ii;
        term_im[b][j] <= ri + ir;
      end
    end
  end

  // BEAM SUMS
  logic term_valid;
  logic sum_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
      pbeam_valid <= 1'b0;
    end else begin
      term_valid <= sample_valid;
      pbeam_valid <= term_valid;
    end
  end

  bfc_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (term_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  logic [27:0] beam_next [4];

  for (genvar b = 0; b < 4; b++) begin : g_sum
    logic signed [13:0] sum_re;
    logic signed [13:0] sum_im;

    assign sum_re = 14'(term_re[b][0]) + 14'(term_re[b][1]) + 14'(term_re[b][2]) + 14'(term_re[b][3]);
    assign sum_im = 14'(term_im[b][0]) + 14'(term_im[b][1]) + 14'(term_im[b][2]) + 14'(term_im[b][3]);
    assign beam_next[b] = {sum_im, sum_re};
  end

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      pbeam_data <= 112'd0;
    end else begin
      pbeam_data <= {beam_next[3], beam_next[2], beam_next[1], beam_next[0]};
    end
  end

endmodule
