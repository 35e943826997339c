// Kurtosis tests of completed sub-blocks and the two-frame flag store.
module bfc_flagger (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             restart,

  input  logic             set_valid,
  input  logic [8:0]       set_number,
  input  logic [1:0]       set_frame_mod4,
  input  logic [15:0]      threshold_low,
  input  logic [15:0]      threshold_high,
  input  logic [7:0][63:0] read_data,

  output logic             flag_read,
  output logic [5:0]       flag_address,
  output logic             flag_select,
  output logic [15:0]      read_flags
);

  logic        burst_start;
  logic        burst_active;
  logic [2:0]  burst_slot;                 // ingest slot {f mod 4, b}
  logic        burst_parity;
  logic        burst_block;
  logic        reads_done;
  logic [2:0]  read_channel;
  logic [1:0]  read_input;
  logic        grant;
  logic [2:0]  in_flight;
  logic [1:0]  flight_input;
  logic [2:0]  result_channel;
  logic [1:0]  result_input;
  logic [2:0][3:0] staged;                 // flags of inputs 0 to 2 of each engine

  logic        snapshot_clk;
  logic [15:0] test_low;
  logic [15:0] test_high;

  logic [3:0]  engine_full;
  logic [3:0]  engine_dividing;
  logic [3:0]  engine_done;
  logic [3:0]  engine_flag;

  logic        store_write;
  logic [4:0]  write_group;
  logic [15:0] write_flags;
  logic [15:0] store_data;
  logic [31:0][15:0] store;
  logic [31:0] group_clk;
  logic [4:0]  read_group;

  // BURST SEQUENCE
  // Set 248 or 504 completes sub-block b of channel 0; channels 1 to 7 follow
  // in the next sets. The words are read one per set in channel order, so the
  // read of channel c always comes after the set that completed it.
  assign burst_start = set_valid & (set_number[7:0] == 8'd248);
  assign grant = set_valid & flag_read;
  assign flag_read = burst_active & ~reads_done & ~engine_full[0] & (in_flight == 3'd0);
  assign flag_address = {read_channel, burst_slot};
  assign flag_select = read_input[1];

  a_burst_ends: assert property (@(posedge clk) disable iff (!rst_n) !(burst_start && burst_active));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_active <= 1'b0;
      burst_slot <= 3'd0;
      burst_parity <= 1'b0;
      burst_block <= 1'b0;
      reads_done <= 1'b0;
      read_channel <= 3'd0;
      read_input <= 2'd0;
    end else if (restart) begin
      burst_active <= 1'b0;
    end else if (burst_start) begin
      burst_active <= 1'b1;
      burst_slot <= {set_frame_mod4, set_number[8]};
      burst_parity <= set_frame_mod4[0];
      burst_block <= set_number[8];
      reads_done <= 1'b0;
      read_channel <= 3'd0;
      read_input <= 2'd0;
    end else begin
      if (grant) begin
        read_input <= read_input + 2'd1;
        if (read_input == 2'd3) begin
          read_channel <= read_channel + 3'd1;
          if (read_channel == 3'd7) begin
            reads_done <= 1'b1;
          end
        end
      end
      if (engine_done[0] && result_input == 2'd3 && result_channel == 3'd7) begin
        burst_active <= 1'b0;
      end
    end
  end

  // Read data reach the ingest read register three cycles after the grant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= 3'd0;
      flight_input <= 2'd0;
    end else if (restart) begin
      in_flight <= 3'd0;
    end else begin
      in_flight <= {in_flight[1:0], grant};
      if (grant) begin
        flight_input <= read_input;
      end
    end
  end

  // THRESHOLDS
  // Every test of a sub-block uses the thresholds in force when its burst
  // starts. They rotate by one bit per division step, most significant bit
  // first, and are back in place after the 16 steps of each test.
  bfc_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (burst_start | engine_dividing[0]),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (burst_start) begin
      test_low <= threshold_low;
      test_high <= threshold_high;
    end else begin
      test_low <= {test_low[14:0], test_low[15]};
      test_high <= {test_high[14:0], test_high[15]};
    end
  end

  // ENGINES
  // One engine beside each ingest pair; engine p tests inputs 4p to 4p + 3
  for (genvar p = 0; p < 4; p++) begin : g_engine
    bfc_flagger_engine u_engine (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .clear          (restart),
      .load           (in_flight[2]),
      .input_select   (flight_input),
      .word_even      (read_data[2*p]),
      .word_odd       (read_data[2*p+1]),
      .low_bit        (test_low[15]),
      .high_bit       (test_high[15]),
      .operand_full   (engine_full[p]),
      .dividing       (engine_dividing[p]),
      .done           (engine_done[p]),
      .flag           (engine_flag[p])
    );
  end

  a_lockstep: assert property (@(posedge clk) disable iff (!rst_n)
    (engine_done == {4{engine_done[0]}}) && (engine_full == {4{engine_full[0]}}) &&
    (engine_dividing == {4{engine_dividing[0]}}));

  // RESULTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_channel <= 3'd0;
      result_input <= 2'd0;
      staged <= '0;
    end else if (restart || burst_start) begin
      result_channel <= 3'd0;
      result_input <= 2'd0;
    end else if (engine_done[0]) begin
      result_input <= result_input + 2'd1;
      if (result_input == 2'd3) begin
        result_channel <= result_channel + 3'd1;
      end
      if (result_input != 2'd3) begin
        staged[result_input] <= engine_flag;
      end
    end
  end

  assign store_write = engine_done[0] & (result_input == 2'd3);
  assign write_group = {burst_parity, result_channel, burst_block};

  for (genvar p = 0; p < 4; p++) begin : g_vector
    assign write_flags[4*p +: 4] = {engine_flag[p], staged[2][p], staged[1][p], staged[0][p]};
  end

  // FLAG STORE
  // 32 groups of 16 inputs, one per {frame parity, channel, sub-block}; a
  // restart clears them all
  assign store_data = restart ? 16'd0 : write_flags;

  for (genvar g = 0; g < 32; g++) begin : g_group
    bfc_clock_gate u_group_gate (
      .clk         (clk),
      .enable      (restart | (store_write & (write_group == 5'(g)))),
      .test_enable (scan_en),
      .gated_clk   (group_clk[g])
    );

    logic [15:0] flags_q;

    always_ff @(posedge group_clk[g] or negedge rst_n) begin
      if (!rst_n) begin
        flags_q <= 16'd0;
      end else begin
        flags_q <= store_data;
      end
    end

    assign store[g] = flags_q;
  end

  // Flags of the frame being read, the one before the frame arriving
  assign read_group = {~set_frame_mod4[0], set_number[8:6], set_number[5]};

  always_ff @(posedge clk) begin
    read_flags <= store[read_group];
  end

endmodule
