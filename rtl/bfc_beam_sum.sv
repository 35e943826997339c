// Sum of the four tiles' partial beams and the beam stream.
module bfc_beam_sum (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         feed_frame_start,
  input  logic [111:0] pbeam_data_0,
  input  logic [111:0] pbeam_data_1,
  input  logic [111:0] pbeam_data_2,
  input  logic [111:0] pbeam_data_3,
  input  logic [3:0]   pbeam_valid,
  output logic [31:0]  m_axis_beam_tdata,
  output logic         m_axis_beam_tvalid,
  output logic         m_axis_beam_tlast,
  output logic         m_axis_beam_tuser
);

  logic [111:0] pbeam_data [4];

  assign pbeam_data[0] = pbeam_data_0;
  assign pbeam_data[1] = pbeam_data_1;
  assign pbeam_data[2] = pbeam_data_2;
  assign pbeam_data[3] = pbeam_data_3;

  // FRAME START DELAY
  // The feed is on the tile pins three cycles ahead of the partial beams
  logic [2:0] frame_start_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start_delay <= '0;
    end else begin
      frame_start_delay <= {frame_start_delay[1:0], feed_frame_start};
    end
  end

  // RETURN REGISTERS
  logic         return_valid;
  logic         return_start;
  logic         return_clk;
  logic [111:0] return_data [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
      return_start <= 1'b0;
    end else begin
      return_valid <= &pbeam_valid;
      return_start <= frame_start_delay[2];
    end
  end

  bfc_clock_gate u_return_gate (
    .clk         (clk),
    .enable      (&pbeam_valid),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    for (int t = 0; t < 4; t++) begin
      return_data[t] <= pbeam_data[t];
    end
  end

  // SUM OF FOUR TILES
  logic        sum_valid;
  logic        sum_start;
  logic        sum_clk;
  logic [15:0] sum_next [8];
  logic [15:0] sum [8];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      sum_next[k] = 16'(signed'(return_data[0][14*k +: 14]))
                  + 16'(signed'(return_data[1][14*k +: 14]))
                  + 16'(signed'(return_data[2][14*k +: 14]))
                  + 16'(signed'(return_data[3][14*k +: 14]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_start <= 1'b0;
    end else begin
      sum_valid <= return_valid;
      sum_start <= return_start;
    end
  end

  bfc_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (return_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum <= sum_next;
  end

  // ROUND HALF TO EVEN AND SATURATE
  // Part k of the sum is beam k / 2, real for even k.
  logic       round_valid;
  logic       round_start;
  logic       round_clk;
  logic [7:0] round_next [8];
  logic [7:0] rounded [8];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic       round_up;
      logic [9:0] quotient;

      round_up = sum[k][6] & (sum[k][7] | (|sum[k][5:0]));
      quotient = 10'(signed'(sum[k][15:7])) + 10'(round_up);
      if (!quotient[9] && quotient[8:7] != 2'b00) begin
        round_next[k] = 8'h7f;
      end else if (quotient[9] && quotient[8:7] != 2'b11) begin
        round_next[k] = 8'h80;
      end else begin
        round_next[k] = quotient[7:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_valid <= 1'b0;
      round_start <= 1'b0;
    end else begin
      round_valid <= sum_valid;
      round_start <= sum_start;
    end
  end

  bfc_clock_gate u_round_gate (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (scan_en),
    .gated_clk   (round_clk)
  );

  always_ff @(posedge round_clk) begin
    rounded <= round_next;
  end

  // OUTPUT BEATS
  // Beams 2 and 3 stay in the round register for the second beat, which is
  // safe because sets are at least three cycles apart.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_beam_tdata <= '0;
      m_axis_beam_tvalid <= 1'b0;
      m_axis_beam_tlast <= 1'b0;
      m_axis_beam_tuser <= 1'b0;
    end else begin
      m_axis_beam_tvalid <= round_valid | (m_axis_beam_tvalid & !m_axis_beam_tlast);
      m_axis_beam_tlast <= m_axis_beam_tvalid & !m_axis_beam_tlast;
      m_axis_beam_tuser <= round_valid & round_start;
      if (round_valid) begin
        m_axis_beam_tdata <= {rounded[3], rounded[2], rounded[1], rounded[0]};
      end else if (m_axis_beam_tvalid && !m_axis_beam_tlast) begin
        m_axis_beam_tdata <= {rounded[7], rounded[6], rounded[5], rounded[4]};
      end
    end
  end

endmodule
