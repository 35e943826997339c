// Input register, set framing and set counter of the sample stream.
module bfc_stream_rx
  import bfc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tuser,
  input  logic         s_axis_tlast,

  output logic         take,               // a set is registered at the coming edge
  output logic [8:0]   count_number,       // set number the next taken set gets
  output logic [1:0]   count_frame_mod3,
  output logic [1:0]   count_frame_mod4,
  output logic         count_primed,       // the next set is not in the first frame

  output logic [127:0] beat_data,
  output logic         set_valid,
  output logic [8:0]   set_number,
  output logic [1:0]   set_frame_mod4,
  output logic         set_primed,
  output logic         config_valid,
  output logic         restart
);

  localparam logic [2:0] INTERVAL = 3'(SET_INTERVAL);

  logic       beat_clk;
  logic [2:0] gap;                         // cycles since the last set beat, saturating
  logic       gap_ok;
  logic       running;
  logic       pin_set;
  logic       last_expected;
  logic       tlast_ok;
  logic       framing_error;

  // INPUT REGISTER
  bfc_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (s_axis_tvalid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= s_axis_tdata;
  end

  // FRAMING DECISION
  assign pin_set = s_axis_tvalid & ~s_axis_tuser;
  assign gap_ok = (gap == INTERVAL);
  assign last_expected = (count_number[2:0] == 3'd7);
  assign tlast_ok = (s_axis_tlast == last_expected);
  assign take = pin_set & gap_ok & running & tlast_ok;
  assign framing_error = pin_set & (~gap_ok | (running & ~tlast_ok));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap <= INTERVAL;
    end else if (pin_set) begin
      gap <= 3'd1;
    end else if (!gap_ok) begin
      gap <= gap + 3'd1;
    end
  end

  // A tlast on the wrong set still ends the hunt, so only an early set or a
  // missing tlast leaves the state in hunt.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (framing_error) begin
      running <= gap_ok & s_axis_tlast;
    end else if (pin_set && s_axis_tlast) begin
      running <= 1'b1;
    end
  end

  // SET AND FRAME COUNTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_number <= 9'd0;
      count_frame_mod3 <= 2'd0;
      count_frame_mod4 <= 2'd0;
      count_primed <= 1'b0;
    end else if (framing_error) begin
      count_number <= 9'd0;
      count_frame_mod3 <= 2'd0;
      count_frame_mod4 <= 2'd0;
      count_primed <= 1'b0;
    end else if (take) begin
      count_number <= count_number + 9'd1;
      if (count_number == 9'd511) begin
        count_frame_mod3 <= (count_frame_mod3 == 2'd2) ? 2'd0 : count_frame_mod3 + 2'd1;
        count_frame_mod4 <= count_frame_mod4 + 2'd1;
        count_primed <= 1'b1;
      end
    end
  end

  // REGISTERED SET
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_valid <= 1'b0;
    end else begin
      set_valid <= take;
    end
  end

  // The weight SRAM command is formed from these two, so they are cleared
  // synchronously. An asynchronous clear could change the command between
  // edges when rst_n falls and turn a weight write into a write of another word.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_valid <= 1'b0;
      restart <= 1'b0;
    end else begin
      config_valid <= s_axis_tvalid & s_axis_tuser;
      restart <= framing_error;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_number <= 9'd0;
      set_frame_mod4 <= 2'd0;
      set_primed <= 1'b0;
    end else if (take) begin
      set_number <= count_number;
      set_frame_mod4 <= count_frame_mod4;
      set_primed <= count_primed;
    end
  end

endmodule
