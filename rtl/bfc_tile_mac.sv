// One complex multiply unit of the tile with its slot operand selection.
module bfc_tile_mac #(
  parameter int UNIT      = 0,
  parameter int MAC_UNITS = bfc_pkg::MAC_UNITS,
  parameter int SLOTS     = (30 + MAC_UNITS - 1) / MAC_UNITS
) (
  input  logic               clk,            // gated product clock
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [107:0]       sample_now,     // feed input register, slot 0
  input  logic [107:0]       sample_held,    // held sample, later slots
  input  logic [SLOTS-1:0]   select,         // one-hot slot
  /* verilator lint_on UNUSEDSIGNAL */
  output logic signed [8:0]  product_re,
  output logic signed [8:0]  product_im,
  output logic               product_valid   // neither input flagged
);

  // Feed slot pair (x, y) of cross product q = p - 4
  localparam int PAIR_X [30] = '{0, 0, 0, 1, 1, 2,
                                 0, 0, 0, 0, 1, 1, 1, 1, 2, 2, 2, 2, 3, 3, 3, 3,
                                 0, 0, 1, 1, 2, 2, 3, 3};
  localparam int PAIR_Y [30] = '{1, 2, 3, 2, 3, 3,
                                 4, 5, 6, 7, 4, 5, 6, 7, 4, 5, 6, 7, 4, 5, 6, 7,
                                 8, 10, 9, 11, 8, 10, 9, 11};

  // OPERAND SELECTION
  logic [8:0] x_choice [SLOTS];
  logic [8:0] y_choice [SLOTS];

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    localparam int Q = UNIT + s * MAC_UNITS;
    if (Q < 30) begin : g_used
      if (s == 0) begin : g_now
        assign x_choice[s] = select[s] ? sample_now[9*PAIR_X[Q] +: 9] : 9'd0;
        assign y_choice[s] = select[s] ? sample_now[9*PAIR_Y[Q] +: 9] : 9'd0;
      end else begin : g_held
        assign x_choice[s] = select[s] ? sample_held[9*PAIR_X[Q] +: 9] : 9'd0;
        assign y_choice[s] = select[s] ? sample_held[9*PAIR_Y[Q] +: 9] : 9'd0;
      end
    end else begin : g_idle
      assign x_choice[s] = 9'd0;
      assign y_choice[s] = 9'd0;
    end
  end

  logic [8:0] operand_x;
  logic [8:0] operand_y;

  always_comb begin
    operand_x = 9'd0;
    operand_y = 9'd0;
    for (int s = 0; s < SLOTS; s++) begin
      operand_x = operand_x | x_choice[s];
      operand_y = operand_y | y_choice[s];
    end
  end

  // X TIMES CONJ(Y)
  logic signed [8:0] x_re;
  logic signed [8:0] x_im;
  logic signed [8:0] y_re;
  logic signed [8:0] y_im;
  logic signed [8:0] cross_re;
  logic signed [8:0] cross_im;

  assign x_re = 9'(signed'(operand_x[3:0]));
  assign x_im = 9'(signed'(operand_x[7:4]));
  assign y_re = 9'(signed'(operand_y[3:0]));
  assign y_im = 9'(signed'(operand_y[7:4]));

  assign cross_re = x_re * y_re + x_im * y_im;
  assign cross_im = x_im * y_re - x_re * y_im;

  // PRODUCT REGISTER
  always_ff @(posedge clk) begin
    product_re <= cross_re;
    product_im <= cross_im;
    product_valid <= ~operand_x[8] & ~operand_y[8];
  end

endmodule
