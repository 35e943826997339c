// Double-banked weight SRAM with the per-channel fetch and broadcast to the tiles.
module bfc_weight_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        restart,

  input  logic        set_valid,
  input  logic [8:0]  set_number,

  input  logic        weight_write,
  input  logic [7:0]  weight_address,
  input  logic [63:0] weight_word,
  input  logic        bank_select,

  output logic [63:0] weight_data,
  output logic [1:0]  weight_index,
  output logic [3:0]  weight_valid
);

  logic       fetch_start;
  logic       fetch_active;
  logic [1:0] fetch_delay;
  logic [2:0] fetch_channel;
  logic [3:0] fetch_word;                  // {tile, beam}
  logic       fetch_read;
  logic       active_bank;

  logic       enable;
  logic       write_enable;
  logic [7:0] address;
  logic [63:0] write_data;
  logic       write_clk;
  logic [63:0] macro_data;
  logic       read_issued;
  logic [3:0] read_word;
  logic       read_clk;

  // FETCH SCHEDULE
  // Set 64c starts the fetch of channel c + 1; set 448 first latches the bank.
  // The first word leaves two cycles after the feed_first of channel c, so a
  // tile never loads a new word into its pending set ahead of that sample.
  assign fetch_start = set_valid & (set_number[5:0] == 6'd0);
  assign fetch_read = fetch_active & (fetch_delay == 2'd0) & ~weight_write & ~restart;

  // The fetch state forms the SRAM command, so it is cleared synchronously like
  // the command registers, and a reset gives the whole access or none.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_active <= 1'b0;
      fetch_delay <= 2'd0;
      fetch_channel <= 3'd0;
      fetch_word <= 4'd0;
    end else if (restart) begin
      fetch_active <= 1'b0;
    end else if (fetch_start) begin
      fetch_active <= 1'b1;
      fetch_delay <= 2'd2;
      fetch_channel <= set_number[8:6] + 3'd1;
      fetch_word <= 4'd0;
    end else begin
      if (fetch_delay != 2'd0) begin
        fetch_delay <= fetch_delay - 2'd1;
      end
      if (fetch_read) begin
        fetch_word <= fetch_word + 4'd1;
        if (fetch_word == 4'd15) begin
          fetch_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_bank <= 1'b0;
    end else if (fetch_start && set_number[8:6] == 3'd7) begin
      active_bank <= bank_select;
    end
  end

  // SRAM INTERFACE
  // A configuration write goes first; the fetch reads in the next free cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      enable <= weight_write | fetch_read;
      write_enable <= weight_write;
    end
  end

  always_ff @(posedge clk) begin
    address <= weight_write ? weight_address : {active_bank, fetch_channel, fetch_word};
  end

  bfc_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (weight_write),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= weight_word;
  end

  bfc_sram_256x64 u_sram (
    .clk          (clk),
    .rst_n        (rst_n),
    .enable       (enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .read_data    (macro_data)
  );

  // BROADCAST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_word <= 4'd0;
      weight_valid <= 4'd0;
      weight_index <= 2'd0;
    end else begin
      read_issued <= enable & ~write_enable;
      read_word <= address[3:0];
      weight_valid <= {4{read_issued}} & (4'd1 << read_word[3:2]);
      weight_index <= read_word[1:0];
    end
  end

  bfc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_issued),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    weight_data <= macro_data;
  end

endmodule
