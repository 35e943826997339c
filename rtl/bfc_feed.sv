// Spine registers carrying each tile its own permutation of the sample-set bus.
module bfc_feed (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         restart,

  input  logic         bus_valid,
  input  logic [143:0] bus_data,
  input  logic         bus_first,
  input  logic         bus_last,
  input  logic         bus_frame_start,
  input  logic [2:0]   bus_channel,

  output logic [107:0] feed_data_0,
  output logic [107:0] feed_data_1,
  output logic [107:0] feed_data_2,
  output logic [107:0] feed_data_3,
  output logic         feed_valid,      // for the top's own logic
  output logic [3:0]   tile_valid,      // one copy beside each tile's pins
  output logic [3:0]   tile_first,
  output logic         feed_frame_start,
  output logic         feed_last,
  output logic [2:0]   feed_channel
);

  logic                   feed_clk;
  logic [3:0][107:0]      permuted;

  // Each tile has its own copy of the registers at its pins, although an input's sample goes to three
  // tiles. The keep attribute stops synthesis from merging the copies.
  (* keep *) logic [3:0][107:0] feed_data;
  (* keep *) logic [3:0]        valid_copy;
  (* keep *) logic [3:0]        first_copy;

  // Sample of input x on the bus
  function automatic logic [8:0] input_sample(input logic [143:0] bus, input int x);
    return bus[9*x +: 9];
  endfunction

  // PERMUTATION
  // Slots 0-3 own group t, 4-7 group t + 1, 8-11 group t + 2. Tiles 2 and 3
  // take the opposite group in the order 1, 0, 3, 2 so that every pair of
  // groups 0 and 2 or 1 and 3 is covered once.
  for (genvar t = 0; t < 4; t++) begin : g_tile
    for (genvar j = 0; j < 4; j++) begin : g_slot
      localparam int OPPOSITE = (t < 2) ? j : (j ^ 1);

      assign permuted[t][9*j +: 9] = input_sample(bus_data, 4*t + j);
      assign permuted[t][9*(4+j) +: 9] = input_sample(bus_data, 4*((t+1)%4) + j);
      assign permuted[t][9*(8+j) +: 9] = input_sample(bus_data, 4*((t+2)%4) + OPPOSITE);
    end
  end

  // SPINE REGISTERS
  bfc_clock_gate u_feed_gate (
    .clk         (clk),
    .enable      (bus_valid),
    .test_enable (scan_en),
    .gated_clk   (feed_clk)
  );

  always_ff @(posedge feed_clk) begin
    feed_data <= permuted;
  end

  assign feed_data_0 = feed_data[0];
  assign feed_data_1 = feed_data[1];
  assign feed_data_2 = feed_data[2];
  assign feed_data_3 = feed_data[3];
  assign tile_valid = valid_copy;
  assign tile_first = first_copy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feed_valid <= 1'b0;
      valid_copy <= 4'd0;
      first_copy <= 4'd0;
      feed_frame_start <= 1'b0;
      feed_last <= 1'b0;
      feed_channel <= 3'd0;
    end else begin
      feed_valid <= bus_valid & ~restart;
      valid_copy <= {4{bus_valid & ~restart}};
      first_copy <= {4{bus_first & ~restart}};
      feed_frame_start <= bus_frame_start & ~restart;
      feed_last <= bus_last & ~restart;
      feed_channel <= bus_channel;
    end
  end

endmodule
