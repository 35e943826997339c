// Exact spectral-kurtosis test of one input word by restoring division.
module bfc_flagger_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,

  input  logic        load,                // the read word is in word_even or word_odd
  input  logic [1:0]  input_select,        // SRAM of the pair, then half of the word
  input  logic [63:0] word_even,
  input  logic [63:0] word_odd,
  input  logic        low_bit,             // threshold bits, most significant first,
  input  logic        high_bit,            // one per division step

  output logic        operand_full,
  output logic        dividing,
  output logic        done,
  output logic        flag
);

  typedef enum logic [2:0] {
    IDLE,
    SCALE,
    SATURATE,
    DIVIDE,
    RESULT
  } phase_t;

  phase_t      phase;
  logic [3:0]  count;

  logic [31:0] field;
  logic        operand_clk;
  logic        square_clk;
  logic [11:0] multiplicand;
  logic [23:0] product;                    // {partial sum, multiplier}, then S1^2
  logic [12:0] partial_sum;
  logic [3:0]  square_count;
  logic [18:0] operand_s2;
  logic        operand_skip;
  logic        squared;

  logic        start;
  logic        divisor_clk;
  logic        remainder_clk;
  logic [28:0] divisor;                    // B = 31 S1^2
  logic [32:0] remainder;
  logic signed [24:0] deviation;           // 32 S2 - S1^2
  logic [32:0] subtrahend;
  logic [33:0] difference;
  logic        fits;

  logic        skip;
  logic        negative;
  logic        saturated;
  logic        below_low;
  logic        above_low;
  logic        below_high;
  logic        above_high;
  logic        low;
  logic        high;

  // OPERAND BUFFER
  assign field = input_select[1] ? (input_select[0] ? word_odd[63:32] : word_odd[31:0])
                                 : (input_select[0] ? word_even[63:32] : word_even[31:0]);

  bfc_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    multiplicand <= field[12:1];
    operand_s2 <= field[31:13];
    operand_skip <= field[0] | (field[12:1] == 12'd0);
  end

  // SERIAL SQUARE
  // S1^2 takes 12 shift-add steps while the previous word is being divided
  assign partial_sum = {1'b0, product[23:12]} + (product[0] ? {1'b0, multiplicand} : 13'd0);
  assign squared = operand_full & (square_count == 4'd0);

  bfc_clock_gate u_square_gate (
    .clk         (clk),
    .enable      (load | (square_count != 4'd0)),
    .test_enable (scan_en),
    .gated_clk   (square_clk)
  );

  always_ff @(posedge square_clk) begin
    if (load) begin
      product <= {12'd0, field[12:1]};
    end else begin
      product <= {partial_sum, product[11:1]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_full <= 1'b0;
      square_count <= 4'd0;
    end else if (clear) begin
      operand_full <= 1'b0;
      square_count <= 4'd0;
    end else if (load) begin
      operand_full <= 1'b1;
      square_count <= 4'd12;
    end else begin
      if (start) begin
        operand_full <= 1'b0;
      end
      if (square_count != 4'd0) begin
        square_count <= square_count - 4'd1;
      end
    end
  end

  // SEQUENCE
  assign start = (phase == IDLE) & squared;
  assign dividing = (phase == DIVIDE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      count <= 4'd0;
    end else if (clear) begin
      phase <= IDLE;
    end else begin
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= SCALE;
          end
        end
        SCALE: begin
          phase <= SATURATE;
        end
        SATURATE: begin
          phase <= DIVIDE;
          count <= 4'd15;
        end
        DIVIDE: begin
          count <= count - 4'd1;
          if (count == 4'd0) begin
            phase <= RESULT;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // DIVISION
  // A = 33 (32 S2 - S1^2) 2^12 and B = 31 S1^2. Q = floor(A / B) comes from
  // P = 33 (32 S2 - S1^2) divided by 8 B, after a check that Q stays below
  // 2^16. A negative deviation cannot come from real sums; it is kept only to
  // make the test exact for any word.
  assign deviation = $signed({1'b0, operand_s2, 5'd0}) - $signed({1'b0, product});
  assign subtrahend = (phase == SATURATE) ? {divisor, 4'd0} : {1'b0, divisor, 3'd0};
  assign difference = {1'b0, remainder} - {1'b0, subtrahend};
  assign fits = ~difference[33];

  bfc_clock_gate u_divisor_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (divisor_clk)
  );

  always_ff @(posedge divisor_clk) begin
    divisor <= {product, 5'd0} - 29'(product);
  end

  bfc_clock_gate u_remainder_gate (
    .clk         (clk),
    .enable      (start | (phase == SCALE) | dividing),
    .test_enable (scan_en),
    .gated_clk   (remainder_clk)
  );

  always_ff @(posedge remainder_clk) begin
    if (phase == IDLE) begin
      remainder <= 33'(deviation);
    end else if (phase == SCALE) begin
      remainder <= {remainder[27:0], 5'd0} + remainder;
    end else begin
      remainder <= (fits ? difference[32:0] : remainder) << 1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skip <= 1'b0;
      negative <= 1'b0;
      saturated <= 1'b0;
    end else begin
      if (start) begin
        skip <= operand_skip;
        negative <= deviation[24];
      end
      if (phase == SATURATE) begin
        saturated <= fits;
      end
    end
  end

  // THRESHOLD COMPARE
  // Quotient bits leave most significant first and are compared on the fly
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      below_low <= 1'b0;
      above_low <= 1'b0;
      below_high <= 1'b0;
      above_high <= 1'b0;
    end else if (phase == SATURATE) begin
      below_low <= 1'b0;
      above_low <= 1'b0;
      below_high <= 1'b0;
      above_high <= 1'b0;
    end else if (dividing) begin
      if (!below_low && !above_low) begin
        below_low <= ~fits & low_bit;
        above_low <= fits & ~low_bit;
      end
      if (!below_high && !above_high) begin
        below_high <= ~fits & high_bit;
        above_high <= fits & ~high_bit;
      end
    end
  end

  // A < L B exactly when Q < L; A > H B when Q > H or Q = H with a remainder
  assign low = negative | (~saturated & below_low);
  assign high = ~negative & (saturated | above_high |
                             (~below_high & (remainder != 33'd0)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      flag <= 1'b0;
    end else begin
      done <= (phase == RESULT) & ~clear;
      flag <= (phase == RESULT) & ~skip & (low | high);
    end
  end

endmodule
