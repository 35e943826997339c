// Accumulator of one cross product with its valid-sample count.
module bfc_tile_acc (
  input  logic               clk,            // gated slot clock
  input  logic               first,          // sample 0 writes
  input  logic signed [8:0]  product_re,
  input  logic signed [8:0]  product_im,
  input  logic               product_valid,
  output logic signed [13:0] sum_re,
  output logic signed [13:0] sum_im,
  output logic [6:0]         count
);

  logic signed [13:0] addend_re;
  logic signed [13:0] addend_im;

  assign addend_re = first ? 14'sd0 : sum_re;
  assign addend_im = first ? 14'sd0 : sum_im;

  always_ff @(posedge clk) begin
    sum_re <= addend_re + 14'(product_re);
    sum_im <= addend_im + 14'(product_im);
    count <= (first ? 7'd0 : count) + 7'(product_valid);
  end

endmodule
