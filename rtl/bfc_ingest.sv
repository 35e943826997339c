// Power and squared-power sums per input, channel and sub-block in eight SRAMs.
module bfc_ingest (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             restart,

  input  logic             take,
  input  logic [2:0]       count_channel,    // count_number[2:0]
  input  logic             count_block,      // count_number[8]
  input  logic [1:0]       count_frame_mod4,
  input  logic             set_valid,
  input  logic [8:0]       set_number,
  input  logic [1:0]       set_frame_mod4,
  input  logic [127:0]     set_word,        // the taken set, held from edge a + 1

  input  logic             flag_read,       // flagger read pending, served in the next e1 slot
  input  logic [5:0]       flag_address,
  input  logic             flag_select,     // odd or even SRAM of each pair

  output logic [7:0][63:0] read_data
);

  logic [5:0] read_address;
  logic [5:0] write_address;
  logic       first;                        // first sample of a sub-block, for the write
  logic       write_pending;
  logic       write_slot;
  logic       flag_slot;

  logic [3:0][5:0]  address;
  logic [3:0]       write_enable;
  logic [7:0]       enable;
  logic [7:0]       read_issued;
  logic [7:0][63:0] write_data;
  logic [7:0][63:0] macro_data;
  logic [7:0]       read_clk;

  // One set word field {S2[18:0], S1[11:0], invalid} updated by one sample's terms
  function automatic logic [31:0] accumulate(
    input logic [31:0] word,
    input logic [6:0]  power,
    input logic [13:0] power_squared,
    input logic        invalid,
    input logic        first_sample
  );
    logic [18:0] base_s2;
    logic [11:0] base_s1;
    logic        base_invalid;

    base_s2 = first_sample ? 19'd0 : word[31:13];
    base_s1 = first_sample ? 12'd0 : word[12:1];
    base_invalid = first_sample ? 1'b0 : word[0];
    return {base_s2 + 19'(power_squared), base_s1 + 12'(power), base_invalid | invalid};
  endfunction

  // SLOT SCHEDULE
  // Address {channel, slot} with slot = (2 f + b) mod 8 = {f mod 4, b}
  assign read_address = {count_channel, count_frame_mod4, count_block};
  assign write_address = {set_number[2:0], set_frame_mod4, set_number[8]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= set_valid;
    end
  end

  // The write data must not depend on a flop with an asynchronous reset, so
  // the first-sample mark is copied into a plain register
  always_ff @(posedge clk) begin
    first <= (set_number[7:3] == 5'd0);
  end

  // A restart drops the write of a set still in flight
  assign write_slot = write_pending & ~restart;
  assign flag_slot = set_valid & flag_read;

  // Sets are at least three cycles apart, so e0, e1 and e2 never meet
  a_one_access: assert property (@(posedge clk) disable iff (!rst_n)
    !(write_slot && flag_slot) && !(write_slot && take) && !(flag_slot && take));

  // SRAM INTERFACE
  for (genvar p = 0; p < 4; p++) begin : g_pair
    always_ff @(posedge clk) begin
      if (write_slot) begin
        address[p] <= write_address;
      end else if (flag_slot) begin
        address[p] <= flag_address;
      end else begin
        address[p] <= read_address;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_enable[p] <= 1'b0;
        enable[2*p] <= 1'b0;
        enable[2*p+1] <= 1'b0;
      end else begin
        write_enable[p] <= write_slot;
        enable[2*p] <= write_slot | (flag_slot & ~flag_select) | take;
        enable[2*p+1] <= write_slot | (flag_slot & flag_select) | take;
      end
    end
  end

  // SRAM m holds inputs 2m and 2m + 1
  bfc_sram_64x64 u_sram0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .enable       (enable[0]),
    .write_enable (write_enable[0]),
    .address      (address[0]),
    .write_data   (write_data[0]),
    .read_data    (macro_data[0])
  );

  bfc_sram_64x64 u_sram1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .enable       (enable[1]),
    .write_enable (write_enable[0]),
    .address      (address[0]),
    .write_data   (write_data[1]),
    .read_data    (macro_data[1])
  );

  bfc_sram_64x64 u_sram2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .enable       (enable[2]),
    .write_enable (write_enable[1]),
    .address      (address[1]),
    .write_data   (write_data[2]),
    .read_data    (macro_data[2])
  );

  bfc_sram_64x64 u_sram3 (
    .clk          (clk),
    .rst_n        (rst_n),
    .enable       (enable[3]),
    .write_enable (write_enable[1]),
    .address      (address[1]),
    .write_data   (write_data[3]),
    .read_data    (macro_data[3])
  );

  bfc_sram_64x64 u_sram4 (
    .clk          (clk),
    .rst_n        (rst_n),
    .enable       (enable[4]),
    .write_enable (write_enable[2]),
    .address      (address[2]),
    .write_data   (write_data[4]),
    .read_data    (macro_data[4])
  );

  bfc_sram_64x64 u_sram5 (
    .clk          (clk),
    .rst_n        (rst_n),
    .enable       (enable[5]),
    .write_enable (write_enable[2]),
    .address      (address[2]),
    .write_data   (write_data[5]),
    .read_data    (macro_data[5])
  );

  bfc_sram_64x64 u_sram6 (
    .clk          (clk),
    .rst_n        (rst_n),
    .enable       (enable[6]),
    .write_enable (write_enable[3]),
    .address      (address[3]),
    .write_data   (write_data[6]),
    .read_data    (macro_data[6])
  );

  bfc_sram_64x64 u_sram7 (
    .clk          (clk),
    .rst_n        (rst_n),
    .enable       (enable[7]),
    .write_enable (write_enable[3]),
    .address      (address[3]),
    .write_data   (write_data[7]),
    .read_data    (macro_data[7])
  );

  for (genvar m = 0; m < 8; m++) begin : g_sram
    for (genvar half = 0; half < 2; half++) begin : g_input
      logic [7:0]        sample;
      logic signed [3:0] re;
      logic signed [3:0] im;
      logic              invalid;
      logic [6:0]        power;
      logic              invalid_q;
      logic [6:0]        power_q;
      logic [13:0]       power_squared_q;

      assign sample = set_word[16*m + 8*half +: 8];
      assign re = sample[3:0];
      assign im = sample[7:4];
      assign invalid = (sample[3:0] == 4'b1000) | (sample[7:4] == 4'b1000);
      assign power = invalid ? 7'd0 : 7'(re * re) + 7'(im * im);

      // SAMPLE TERMS
      // set_word holds from edge a + 1, so the terms are registered at a + 2 and
      // the write cycle keeps only the adds in front of the SRAM data pins.
      always_ff @(posedge clk) begin
        invalid_q <= invalid;
        power_q <= power;
        power_squared_q <= 14'(power * power);
      end

      assign write_data[m][32*half +: 32] = accumulate(read_data[m][32*half +: 32], power_q,
                                                       power_squared_q, invalid_q, first);
    end

    // READ DATA REGISTER
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_issued[m] <= 1'b0;
      end else begin
        read_issued[m] <= enable[m] & ~write_enable[m/2];
      end
    end

    bfc_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_issued[m]),
      .test_enable (scan_en),
      .gated_clk   (read_clk[m])
    );

    logic [63:0] data_q;

    always_ff @(posedge read_clk[m]) begin
      data_q <= macro_data[m];
    end

    assign read_data[m] = data_q;
  end

endmodule
