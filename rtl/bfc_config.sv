// Decoder of configuration beats: thresholds, weight writes and bank select.
module bfc_config (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         config_valid,
  input  logic [7:0]   config_opcode,      // beat bits [127:120]
  input  logic [71:0]  config_payload,     // beat bits [71:0]

  output logic [15:0]  threshold_low,
  output logic [15:0]  threshold_high,
  output logic         bank_select,
  output logic         weight_write,
  output logic [7:0]   weight_address,
  output logic [63:0]  weight_word
);

  localparam logic [7:0] OP_THRESHOLDS = 8'h01;
  localparam logic [7:0] OP_WEIGHT = 8'h02;
  localparam logic [7:0] OP_BANK = 8'h03;

  logic       threshold_write;
  logic       threshold_enable;
  logic       threshold_clk;

  assign threshold_write = config_valid & (config_opcode == OP_THRESHOLDS);

  // WEIGHT WRITE
  assign weight_write = config_valid & (config_opcode == OP_WEIGHT);
  assign weight_address = config_payload[71:64];
  assign weight_word = config_payload[63:0];

  // THRESHOLDS
  // The gate also opens during reset. A simulation that starts in reset sees no
  // reset edge, and the clock then loads the reset values instead.
  assign threshold_enable = threshold_write | ~rst_n;

  bfc_clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      (threshold_enable),
    .test_enable (scan_en),
    .gated_clk   (threshold_clk)
  );

  always_ff @(posedge threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold_low <= 16'h0000;
      threshold_high <= 16'hFFFF;
    end else begin
      threshold_low <= config_payload[15:0];
      threshold_high <= config_payload[31:16];
    end
  end

  // BANK SELECT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_select <= 1'b0;
    end else if (config_valid && config_opcode == OP_BANK) begin
      bank_select <= config_payload[0];
    end
  end

endmodule
