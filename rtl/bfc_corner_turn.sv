// In-place frame store with channel-major read, zeroing and flags.
module bfc_corner_turn (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         restart,

  input  logic         take,
  input  logic [8:0]   count_number,
  input  logic [1:0]   count_frame_mod3,
  input  logic         count_primed,
  input  logic         set_valid,
  input  logic [8:0]   set_number,
  input  logic         set_primed,
  input  logic [127:0] beat_data,
  input  logic [15:0]  read_flags,         // flags of the set being read, from edge a + 2

  output logic [127:0] set_word,           // the taken set, held from edge a + 1
  output logic         bus_valid,
  output logic [143:0] bus_data,
  output logic         bus_first,
  output logic         bus_last,
  output logic         bus_frame_start,
  output logic [2:0]   bus_channel
);

  logic [8:0] frame_address;
  logic       read_slot;
  logic       word_clk;
  logic       read_stage1;
  logic       read_stage2;
  logic       bus_clk;

  logic [1:0][7:0]       row;              // per pair, north then south
  logic [1:0]            select;
  logic [3:0]            write_enable;
  logic [3:0]            enable;           // n0, n1, s0, s1
  logic [3:0]            read_issued;
  logic [3:0][63:0]      macro_data;
  logic [3:0][63:0]      read_data;
  logic [3:0]            read_clk;
  logic [143:0]          zeroed;

  // ADDRESS A_f(n) = rotl9(n, 3 (f mod 3))
  always_comb begin
    case (count_frame_mod3)
      2'd1:    frame_address = {count_number[5:0], count_number[8:6]};
      2'd2:    frame_address = {count_number[2:0], count_number[8:3]};
      default: frame_address = count_number;
    endcase
  end

  assign read_slot = take & count_primed;

  // Sets are at least three cycles apart, so a read never meets a write
  a_one_access: assert property (@(posedge clk) disable iff (!rst_n) !(take && set_valid));

  // SRAM INTERFACE
  for (genvar q = 0; q < 2; q++) begin : g_pair
    always_ff @(posedge clk) begin
      if (take) begin
        row[q] <= frame_address[7:0];
        select[q] <= frame_address[8];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_enable[2*q] <= 1'b0;
        write_enable[2*q+1] <= 1'b0;
        enable[2*q] <= 1'b0;
        enable[2*q+1] <= 1'b0;
      end else begin
        write_enable[2*q] <= set_valid & ~select[q];
        write_enable[2*q+1] <= set_valid & select[q];
        enable[2*q] <= (set_valid & ~select[q]) | (read_slot & ~frame_address[8]);
        enable[2*q+1] <= (set_valid & select[q]) | (read_slot & frame_address[8]);
      end
    end
  end

  bfc_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (set_valid),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    set_word <= beat_data;
  end

  // North pair holds inputs 0 to 7, south pair inputs 8 to 15
  bfc_sram_256x64 u_sram_n0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .enable       (enable[0]),
    .write_enable (write_enable[0]),
    .address      (row[0]),
    .write_data   (set_word[63:0]),
    .read_data    (macro_data[0])
  );

  bfc_sram_256x64 u_sram_n1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .enable       (enable[1]),
    .write_enable (write_enable[1]),
    .address      (row[0]),
    .write_data   (set_word[63:0]),
    .read_data    (macro_data[1])
  );

  bfc_sram_256x64 u_sram_s0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .enable       (enable[2]),
    .write_enable (write_enable[2]),
    .address      (row[1]),
    .write_data   (set_word[127:64]),
    .read_data    (macro_data[2])
  );

  bfc_sram_256x64 u_sram_s1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .enable       (enable[3]),
    .write_enable (write_enable[3]),
    .address      (row[1]),
    .write_data   (set_word[127:64]),
    .read_data    (macro_data[3])
  );

  // READ DATA REGISTERS
  for (genvar s = 0; s < 4; s++) begin : g_sram
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_issued[s] <= 1'b0;
      end else begin
        read_issued[s] <= enable[s] & ~write_enable[s];
      end
    end

    bfc_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_issued[s]),
      .test_enable (scan_en),
      .gated_clk   (read_clk[s])
    );

    logic [63:0] data_q;

    always_ff @(posedge read_clk[s]) begin
      data_q <= macro_data[s];
    end

    assign read_data[s] = data_q;
  end

  // ZEROING AND FLAGS
  for (genvar k = 0; k < 16; k++) begin : g_input
    logic [7:0] sample;
    logic       flagged;

    assign sample = select[k/8] ? read_data[2*(k/8)+1][8*(k%8) +: 8]
                                : read_data[2*(k/8)][8*(k%8) +: 8];
    assign flagged = read_flags[k] | (sample[3:0] == 4'b1000) | (sample[7:4] == 4'b1000);
    assign zeroed[9*k +: 9] = flagged ? 9'h100 : {1'b0, sample};
  end

  // READ PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
      bus_valid <= 1'b0;
      bus_first <= 1'b0;
      bus_last <= 1'b0;
      bus_frame_start <= 1'b0;
      bus_channel <= 3'd0;
    end else begin
      read_stage1 <= set_valid & set_primed;
      read_stage2 <= read_stage1 & ~restart;
      bus_valid <= read_stage2 & ~restart;
      bus_first <= read_stage2 & ~restart & (set_number[5:0] == 6'd0);
      bus_last <= read_stage2 & ~restart & (set_number[5:0] == 6'd63);
      bus_frame_start <= read_stage2 & ~restart & (set_number == 9'd0);
      bus_channel <= set_number[8:6];
    end
  end

  // SAMPLE-SET BUS REGISTER
  bfc_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (read_stage2),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    bus_data <= zeroed;
  end

endmodule
