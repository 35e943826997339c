// Asynchronous visibility FIFO from clk to fabric_clk with the output register.
module bfc_vis_fifo (
  input  logic        clk,
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        vis_valid,
  input  logic [63:0] vis_data,
  input  logic        vis_last,
  input  logic [5:0]  vis_user,
  output logic [4:0]  fifo_free,
  output logic        fifo_ready,
  output logic        fifo_open,
  output logic [2:0]  fifo_channel,
  output logic [63:0] m_axis_vis_tdata,
  output logic        m_axis_vis_tvalid,
  input  logic        m_axis_vis_tready,
  output logic        m_axis_vis_tlast,
  output logic [5:0]  m_axis_vis_tuser
);

  localparam int DEPTH = 16;
  localparam int WIDTH = 71;            // {tuser, tlast, tdata}

  function automatic logic [4:0] to_gray(input logic [4:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [4:0] from_gray(input logic [4:0] gray);
    logic [4:0] binary;
    binary[4] = gray[4];
    for (int k = 3; k >= 0; k--) begin
      binary[k] = binary[k + 1] ^ gray[k];
    end
    return binary;
  endfunction

  logic [WIDTH-1:0] words [DEPTH];
  logic [4:0]       read_gray;

  // WRITE SIDE RESET
  // The write side follows the fabric reset only, so a compute reset never
  // moves a pointer that the fabric side samples.
  logic write_rst_n;

  bfc_reset_sync u_write_rst_sync (
    .clk       (clk),
    .rst_in_n  (fabric_rst_n),
    .test_mode (test_mode),
    .rst_out_n (write_rst_n)
  );

  // INPUT REGISTER
  // Every write passes this register, whose valid flop is the only one that
  // sees the normalizer's valid. A compute reset landing on a write then takes
  // the whole beat or none of it. The word loads every cycle for the same reason.
  logic             in_valid;
  logic [WIDTH-1:0] in_word;

  always_ff @(posedge clk) begin
    in_word <= {vis_user, vis_last, vis_data};
  end

  // WRITE POINTER AND OPEN BLOCK
  logic [4:0] write_bin;
  logic [4:0] write_gray;
  logic [4:0] read_gray_sync;
  logic [4:0] used;

  always_ff @(posedge clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      fifo_ready <= 1'b0;
      in_valid <= 1'b0;
      write_bin <= '0;
      write_gray <= '0;
      fifo_open <= 1'b0;
      fifo_channel <= '0;
    end else begin
      fifo_ready <= 1'b1;
      in_valid <= vis_valid & fifo_ready;
      if (in_valid) begin
        write_bin <= write_bin + 5'd1;
        write_gray <= to_gray(write_bin + 5'd1);
        if (in_word[64]) begin
          fifo_open <= 1'b0;
        end else if (in_word[65]) begin
          fifo_open <= 1'b1;
        end
        if (in_word[65]) begin
          fifo_channel <= in_word[68:66];
        end
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_word
    logic             word_clk;
    logic [WIDTH-1:0] word;

    bfc_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (in_valid & write_bin[3:0] == 4'(i)),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= in_word;
    end

    assign words[i] = word;
  end

  for (genvar i = 0; i < 5; i++) begin : g_read_sync
    bfc_sync u_sync (
      .clk   (clk),
      .rst_n (write_rst_n),
      .d     (read_gray[i]),
      .q     (read_gray_sync[i])
    );
  end

  assign used = write_bin - from_gray(read_gray_sync);
  assign fifo_free = 5'(DEPTH) - used - 5'(in_valid);

  // assertion
  always_ff @(posedge clk) begin
    if (in_valid) begin
      assert (used != 5'(DEPTH));
    end
  end

  // READ SIDE
  // Reads wait until the write side reports that it has left reset, so both
  // pointers start from zero together.
  logic [4:0] write_gray_sync;
  logic       write_ready_sync;
  logic [4:0] read_bin;
  logic       take;

  for (genvar i = 0; i < 5; i++) begin : g_write_sync
    bfc_sync u_sync (
      .clk   (fabric_clk),
      .rst_n (fabric_rst_n),
      .d     (write_gray[i]),
      .q     (write_gray_sync[i])
    );
  end

  bfc_sync u_ready_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (fifo_ready),
    .q     (write_ready_sync)
  );

  assign take = write_ready_sync & (read_gray != write_gray_sync)
              & (!m_axis_vis_tvalid | m_axis_vis_tready);

  // OUTPUT REGISTER
  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      read_bin <= '0;
      read_gray <= '0;
      m_axis_vis_tvalid <= 1'b0;
      m_axis_vis_tdata <= '0;
      m_axis_vis_tlast <= 1'b0;
      m_axis_vis_tuser <= '0;
    end else begin
      if (take) begin
        read_bin <= read_bin + 5'd1;
        read_gray <= to_gray(read_bin + 5'd1);
        {m_axis_vis_tuser, m_axis_vis_tlast, m_axis_vis_tdata} <= words[read_bin[3:0]];
        m_axis_vis_tvalid <= 1'b1;
      end else if (m_axis_vis_tready) begin
        m_axis_vis_tvalid <= 1'b0;
      end
    end
  end

endmodule
