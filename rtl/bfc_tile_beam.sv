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
  input  logic         activate,        // first sample of a channel at the pins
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
  // The active set copies the pending set at the edge that takes the first
  // sample into the input register, so that sample's products already read it
  // and no select sits in the product cycle. A weight word must therefore be
  // written to the pending set before that edge.
  logic [63:0] active [4];
  logic        activate_clk;

  bfc_clock_gate u_activate_gate (
    .clk         (clk),
    .enable      (activate),
    .test_enable (scan_en),
    .gated_clk   (activate_clk)
  );

  always_ff @(posedge activate_clk) begin
    active <= pending;
  end

  // PRODUCT TERMS
  // Each 8-bit by 4-bit product is formed as two radix-4 Booth rows, and the
  // complex product of each input is registered. A negated row is the one's
  // complement plus a correction bit; subtracted rows use the identity
  // -(r + n) = ~r + ~n.
  function automatic logic [10:0] booth_row(input logic [7:0] w, input logic [2:0] bits);
    logic       one;
    logic       two;
    logic       neg;
    logic [9:0] magnitude;
    one = bits[1] ^ bits[0];
    two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    neg = bits[2] & ~(bits[1] & bits[0]);
    magnitude = ({10{one}} & {{2{w[7]}}, w}) | ({10{two}} & {w[7], w, 1'b0});
    return {neg, neg ? ~magnitude : magnitude};
  endfunction

  logic        term_clk;
  logic [27:0] beam_next [4];

  bfc_clock_gate u_term_gate (
    .clk         (clk),
    .enable      (sample_valid),
    .test_enable (scan_en),
    .gated_clk   (term_clk)
  );

  for (genvar b = 0; b < 4; b++) begin : g_beam
    logic signed [12:0] row_re [4];
    logic signed [12:0] row_im [4];
    logic [51:0]        term_re;        // four 13-bit terms, input 0 lowest
    logic [51:0]        term_im;
    logic signed [13:0] sum_re;
    logic signed [13:0] sum_im;

    for (genvar j = 0; j < 4; j++) begin : g_input
      logic [15:0] weight;
      logic [7:0]  w_re;
      logic [7:0]  w_im;
      logic [3:0]  x_re;
      logic [3:0]  x_im;
      logic [10:0] rr_low;
      logic [10:0] rr_high;
      logic [10:0] ii_low;
      logic [10:0] ii_high;
      logic [10:0] ri_low;
      logic [10:0] ri_high;
      logic [10:0] ir_low;
      logic [10:0] ir_high;

      assign weight = active[b][16*j +: 16];
      assign w_re = weight[7:0];
      assign w_im = weight[15:8];
      assign x_re = sample[8*j +: 4];
      assign x_im = sample[8*j+4 +: 4];

      assign rr_low = booth_row(w_re, {x_re[1:0], 1'b0});
      assign rr_high = booth_row(w_re, x_re[3:1]);
      assign ii_low = booth_row(w_im, {x_im[1:0], 1'b0});
      assign ii_high = booth_row(w_im, x_im[3:1]);
      assign ri_low = booth_row(w_re, {x_im[1:0], 1'b0});
      assign ri_high = booth_row(w_re, x_im[3:1]);
      assign ir_low = booth_row(w_im, {x_re[1:0], 1'b0});
      assign ir_high = booth_row(w_im, x_re[3:1]);

      // wr xr - wi xi
      assign row_re[j] = 13'(signed'(rr_low[9:0])) + 13'(signed'({rr_high[9:0], 2'b00}))
                       + 13'({rr_high[10], 1'b0, rr_low[10]})
                       + 13'(signed'(~ii_low[9:0])) + 13'(signed'({~ii_high[9:0], 2'b00}))
                       + 13'({~ii_high[10], 1'b0, ~ii_low[10]});

      // wr xi + wi xr
      assign row_im[j] = 13'(signed'(ri_low[9:0])) + 13'(signed'({ri_high[9:0], 2'b00}))
                       + 13'({ri_high[10], 1'b0, ri_low[10]})
                       + 13'(signed'(ir_low[9:0])) + 13'(signed'({ir_high[9:0], 2'b00}))
                       + 13'({ir_high[10], 1'b0, ir_low[10]});
    end

    always_ff @(posedge term_clk) begin
      term_re <= {row_re[3], row_re[2], row_re[1], row_re[0]};
      term_im <= {row_im[3], row_im[2], row_im[1], row_im[0]};
    end

    assign sum_re = 14'(signed'(term_re[12:0])) + 14'(signed'(term_re[25:13]))
                  + 14'(signed'(term_re[38:26])) + 14'(signed'(term_re[51:39]));
    assign sum_im = 14'(signed'(term_im[12:0])) + 14'(signed'(term_im[25:13]))
                  + 14'(signed'(term_im[38:26])) + 14'(signed'(term_im[51:39]));
    assign beam_next[b] = {sum_im, sum_re};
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

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      pbeam_data <= 112'd0;
    end else begin
      pbeam_data <= {beam_next[3], beam_next[2], beam_next[1], beam_next[0]};
    end
  end

endmodule
