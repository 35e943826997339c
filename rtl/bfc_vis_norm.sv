// Drain of the tiles' shadow banks and normalization of the visibilities.
module bfc_vis_norm
  import bfc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        restart,
  input  logic        feed_valid,
  input  logic        feed_last,
  input  logic [2:0]  feed_channel,
  output logic [3:0]  drain_valid,
  output logic [5:0]  drain_index,
  input  logic [34:0] drain_data_0,
  input  logic [34:0] drain_data_1,
  input  logic [34:0] drain_data_2,
  input  logic [34:0] drain_data_3,
  output logic        vis_valid,
  output logic [63:0] vis_data,
  output logic        vis_last,
  output logic [5:0]  vis_user,
  input  logic [4:0]  fifo_free,
  input  logic        fifo_ready,
  input  logic        fifo_open,
  input  logic [2:0]  fifo_channel
);

  localparam int STAGES = 7;

  // RECIPROCAL TABLE
  // Entry n is {s(n), R(n)} with R(n) = round(2^(16 + s(n)) / n)
  typedef logic [19:0] reciprocal_table_t [65];

  function automatic reciprocal_table_t reciprocal_table();
    reciprocal_table_t entries;
    entries[0] = '0;
    for (int count = 1; count <= 64; count++) begin
      int          shift;
      int unsigned scaled;
      shift = 0;
      while ((1 << shift) < count) begin
        shift++;
      end
      scaled = (32'd1 << (17 + shift)) / count;
      entries[count] = {3'(shift), 17'((scaled + 1) >> 1)};
    end
    return entries;
  endfunction

  localparam reciprocal_table_t RECIPROCAL = reciprocal_table();

  // INPUT REGISTERS
  logic       last_seen;
  logic [2:0] last_channel;
  logic       restart_seen;
  logic       fifo_active;
  logic       init;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_seen <= 1'b0;
      last_channel <= '0;
      restart_seen <= 1'b0;
      fifo_active <= 1'b1;              // a FIFO still in reset clears it a cycle later
      init <= 1'b1;
    end else begin
      last_seen <= feed_valid & feed_last;
      if (feed_valid && feed_last) begin
        last_channel <= feed_channel;
      end
      restart_seen <= restart;
      fifo_active <= fifo_ready;
      init <= 1'b0;
    end
  end

  // WINDOW SWAP
  // The tiles load the shadow bank at edge k63 + I + 3, so the last request of
  // the old channel is in cycle k63 + I + 1. The swap is decided in cycle
  // k63 + I, one cycle ahead of the request register.
  logic [2:0] swap_timer;
  logic       swap_now;

  assign swap_now = swap_timer == 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_timer <= '0;
    end else if (last_seen) begin
      swap_timer <= 3'(SET_INTERVAL - 1);
    end else if (swap_timer != '0) begin
      swap_timer <= swap_timer - 3'd1;
    end
  end

  // RESTART MARK
  // A restart marks the first block whose sample 63 reaches the feed after it.
  // The mark is therefore bound to the block at its last sample, one cycle
  // after the feed, and not at the window swap, which comes I - 1 cycles later.
  logic       restart_pending;
  logic       restart_lost;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_pending <= 1'b0;
      restart_lost <= 1'b0;
    end else if (last_seen) begin
      restart_pending <= restart_seen;
      restart_lost <= restart_pending;
    end else if (restart_seen) begin
      restart_pending <= 1'b1;
    end
  end

  // REQUEST SCHEDULE
  logic       pending;                  // block has requests left
  logic       open;                     // block has issued beat 0
  logic       cut_pending;
  logic       half_open;                // even visibility requested, odd next
  logic       lost_next;
  logic       block_lost;
  logic [2:0] block_channel;
  logic [2:0] open_channel;
  logic [1:0] tile;
  logic [5:0] product;
  logic [4:0] reserved;                 // FIFO beats owed to tokens in flight
  logic       room;
  logic       issue_even;
  logic       issue_odd;
  logic       issue_cut;
  logic       issue_start;
  logic       issue_last;
  logic       open_after;
  logic       pending_after;

  assign room = fifo_free > reserved;
  assign issue_odd = fifo_active & half_open;
  assign issue_cut = fifo_active & !half_open & cut_pending & room;
  // An even request never takes the last cycle of a window, so a block is
  // always closed on a beat boundary.
  assign issue_even = fifo_active & !half_open & !cut_pending & pending & !swap_now & room;
  assign issue_start = issue_odd & tile == 2'd0 & product == 6'd1;
  assign issue_last = issue_odd & tile == 2'd3 & product == 6'd33;
  assign open_after = (open | issue_start) & !issue_last;
  assign pending_after = pending & !issue_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      open <= 1'b0;
      cut_pending <= 1'b0;
      half_open <= 1'b0;
      lost_next <= 1'b1;
      block_lost <= 1'b0;
      block_channel <= '0;
      open_channel <= '0;
      tile <= '0;
      product <= '0;
      reserved <= '0;
    end else if (!fifo_active) begin
      // Write side in reset: drop the block and wait for the next one
      pending <= 1'b0;
      open <= 1'b0;
      cut_pending <= 1'b0;
      half_open <= 1'b0;
      lost_next <= 1'b1;
      reserved <= '0;
    end else begin
      half_open <= issue_even;
      reserved <= reserved + 5'(issue_even | issue_cut) - 5'(vis_valid);

      if (issue_even || issue_odd) begin
        if (product == 6'd33) begin
          product <= '0;
          tile <= tile + 2'd1;
        end else begin
          product <= product + 6'd1;
        end
      end

      if (issue_start) begin
        open_channel <= block_channel;
      end

      if (swap_now) begin
        pending <= 1'b1;
        open <= 1'b0;
        cut_pending <= (cut_pending & !issue_cut) | open_after;
        block_lost <= lost_next | restart_lost | pending_after;
        block_channel <= last_channel;
        lost_next <= 1'b0;
        tile <= '0;
        product <= '0;
      end else begin
        pending <= pending_after;
        open <= open_after;
        if (init) begin
          // A block left open by a compute reset is closed first
          cut_pending <= fifo_open;
          open_channel <= fifo_channel;
        end else if (issue_cut) begin
          cut_pending <= 1'b0;
        end
      end
    end
  end

  // TOKEN PIPELINE
  typedef struct packed {
    logic       odd;                    // completes a beat
    logic       cut;
    logic       start;                  // completes beat 0
    logic       last;                   // completes beat 67
    logic       lost;
    logic [2:0] channel;
  } token_t;

  token_t     token_next;
  token_t     token [STAGES + 1];
  logic       token_valid [STAGES + 1];
  logic [3:0] select_delay [2];

  assign token_next = '{
    odd:     issue_odd,
    cut:     issue_cut,
    start:   issue_start,
    last:    issue_last,
    lost:    issue_start & block_lost,
    channel: issue_cut ? open_channel : block_channel
  };

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_valid <= '0;
      drain_index <= '0;
      for (int k = 0; k <= STAGES; k++) begin
        token_valid[k] <= 1'b0;
      end
      select_delay[0] <= '0;
      select_delay[1] <= '0;
    end else begin
      drain_valid <= (issue_even | issue_odd) ? 4'(1 << tile) : 4'b0000;
      if (issue_even || issue_odd) begin
        drain_index <= product;
      end
      token_valid[0] <= issue_even | issue_odd | issue_cut;
      for (int k = 1; k <= STAGES; k++) begin
        token_valid[k] <= token_valid[k - 1] & fifo_active;
      end
      select_delay[0] <= drain_valid;
      select_delay[1] <= select_delay[0];
    end
  end

  always_ff @(posedge clk) begin
    token[0] <= token_next;
    for (int k = 1; k <= STAGES; k++) begin
      token[k] <= token[k - 1];
    end
  end

  // RETURN REGISTER
  // Drain data of a request in cycle c are on the tile pins in cycle c + 2. A
  // cut token selects no tile, so its beat is zero.
  logic        capture_clk;
  logic [34:0] capture_next;
  logic [34:0] captured;

  assign capture_next = ({35{select_delay[1][0]}} & drain_data_0)
                      | ({35{select_delay[1][1]}} & drain_data_1)
                      | ({35{select_delay[1][2]}} & drain_data_2)
                      | ({35{select_delay[1][3]}} & drain_data_3);

  bfc_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (token_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    captured <= capture_next;
  end

  // TABLE LOOKUP
  logic               lookup_clk;
  logic [19:0]        lookup_next;
  logic [16:0]        factor;
  logic [2:0]         shift_lookup;
  logic signed [13:0] value_lookup [2];

  assign lookup_next = RECIPROCAL[captured[34:28]];

  bfc_clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (token_valid[3]),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    factor <= lookup_next[16:0];
    shift_lookup <= lookup_next[19:17];
    value_lookup[0] <= captured[13:0];
    value_lookup[1] <= captured[27:14];
  end

  // PARTIAL PRODUCTS
  // The 14 x 17 product is split at factor bit 8 to fit the period.
  logic               product_clk;
  logic [2:0]         shift_product;
  logic               negative [2];
  logic signed [22:0] product_low [2];
  logic signed [23:0] product_high [2];

  bfc_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (token_valid[4]),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    shift_product <= shift_lookup;
    for (int part = 0; part < 2; part++) begin
      negative[part] <= value_lookup[part][13];
      product_low[part] <= value_lookup[part] * signed'({1'b0, factor[7:0]});
      product_high[part] <= value_lookup[part] * signed'({1'b0, factor[16:8]});
    end
  end

  // SUM WITH ROUNDING OFFSET
  // Adding 2^(7+s) - 1 to a negative value makes the arithmetic shift below
  // round half away from zero.
  logic               sum_clk;
  logic [2:0]         shift_sum;
  logic signed [31:0] scaled [2];

  bfc_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (token_valid[5]),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    shift_sum <= shift_product;
    for (int part = 0; part < 2; part++) begin
      scaled[part] <= (32'(product_high[part]) <<< 8) + 32'(product_low[part])
                    + (32'sd1 <<< (7 + shift_product)) - 32'(negative[part]);
    end
  end

  // SHIFT TO Q8.8
  logic        result_clk;
  logic [31:0] result;

  bfc_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (token_valid[6]),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    for (int part = 0; part < 2; part++) begin
      result[16*part +: 16] <= 16'(scaled[part] >>> (8 + shift_sum));
    end
  end

  // BEAT PACKING
  logic        half_clk;
  logic [31:0] half;

  token_t out;

  assign out = token[STAGES];

  bfc_clock_gate u_half_gate (
    .clk         (clk),
    .enable      (token_valid[STAGES] & !out.odd & !out.cut),
    .test_enable (scan_en),
    .gated_clk   (half_clk)
  );

  always_ff @(posedge half_clk) begin
    half <= result;
  end

  assign vis_valid = token_valid[STAGES] & (out.odd | out.cut);
  assign vis_data = {result, out.cut ? 32'd0 : half};
  assign vis_last = out.last | out.cut;
  assign vis_user = {out.lost, out.cut, out.channel, out.start};

endmodule
