// Accumulators of the cross products served by one multiply unit.
module bfc_tile_acc #(
  parameter int UNIT      = 0,
  parameter int MAC_UNITS = bfc_pkg::MAC_UNITS,
  parameter int SLOTS     = (30 + MAC_UNITS - 1) / MAC_UNITS
) (
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SLOTS-1:0]   group_clk,      // gated clock of each slot group
  input  logic [SLOTS-1:0]   phase,          // one-hot accumulate slot
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic               first,          // sample 0 writes
  input  logic signed [8:0]  product_re,
  input  logic signed [8:0]  product_im,
  input  logic               product_valid,
  output logic signed [13:0] sum_re [SLOTS],
  output logic signed [13:0] sum_im [SLOTS],
  output logic [6:0]         count [SLOTS]
);

  // Accumulator of the active slot
  logic [34:0] held_choice [SLOTS];
  logic [34:0] held;

  for (genvar s = 0; s < SLOTS; s++) begin : g_choice
    if (UNIT + s * MAC_UNITS < 30) begin : g_used
      assign held_choice[s] = (phase[s] & ~first) ? {count[s], sum_im[s], sum_re[s]} : 35'd0;
    end else begin : g_idle
      assign held_choice[s] = 35'd0;
    end
  end

  always_comb begin
    held = 35'd0;
    for (int s = 0; s < SLOTS; s++) begin
      held = held | held_choice[s];
    end
  end

  // Shared adders
  logic signed [13:0] next_re;
  logic signed [13:0] next_im;
  logic [6:0]         next_count;

  assign next_re = signed'(held[13:0]) + 14'(product_re);
  assign next_im = signed'(held[27:14]) + 14'(product_im);
  assign next_count = held[34:28] + 7'(product_valid);

  // Slot accumulators
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    if (UNIT + s * MAC_UNITS < 30) begin : g_used
      logic signed [13:0] value_re;
      logic signed [13:0] value_im;
      logic [6:0]         value_count;

      always_ff @(posedge group_clk[s]) begin
        value_re <= next_re;
        value_im <= next_im;
        value_count <= next_count;
      end

      assign sum_re[s] = value_re;
      assign sum_im[s] = value_im;
      assign count[s] = value_count;
    end else begin : g_idle
      assign sum_re[s] = 14'sd0;
      assign sum_im[s] = 14'sd0;
      assign count[s] = 7'd0;
    end
  end

endmodule
