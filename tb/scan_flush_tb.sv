// Scan flush: a random pattern shifted into every chain must come out after exactly the chain's length.
`timescale 1ns / 1ps

module scan_flush_tb;

  // Both shift clocks are at most 25 MHz and of different periods, so that a chain that crosses from one
  // domain into the other loses the pattern instead of shifting in step by chance.
  localparam real CLK_PERIOD = 40.0;
  localparam real FABRIC_PERIOD = 46.0;
  localparam int MAX_LENGTH = 65536;
  localparam int MAX_SHOWN = 5;

`ifdef SCAN_TOP
  localparam int CHAINS = 7;               // scan_in[5:0] on clk, then scan_in_fabric on fabric_clk
`else
  localparam int CHAINS = 1;
`endif

  // PORTS
  logic clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] chain_in = '0;
  wire  [CHAINS-1:0] chain_out;
  wire  [CHAINS-1:0] chain_clk;

`ifdef SCAN_TOP
  // The resets are asserted through the whole flush: test mode must hold them inactive.
  wire [31:0] m_axis_beam_tdata;
  wire        m_axis_beam_tvalid;
  wire        m_axis_beam_tlast;
  wire        m_axis_beam_tuser;
  wire [63:0] m_axis_vis_tdata;
  wire        m_axis_vis_tvalid;
  wire        m_axis_vis_tlast;
  wire [5:0]  m_axis_vis_tuser;

  bfc_top dut (
    .clk                (clk),
    .rst_n              (1'b0),
    .s_axis_tdata       (128'd0),
    .s_axis_tvalid      (1'b0),
    .s_axis_tuser       (1'b0),
    .s_axis_tlast       (1'b0),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (chain_in[5:0]),
    .scan_out           (chain_out[5:0]),
    .fabric_clk         (fabric_clk),
    .fabric_rst_n       (1'b0),
    .m_axis_beam_tdata  (m_axis_beam_tdata),
    .m_axis_beam_tvalid (m_axis_beam_tvalid),
    .m_axis_beam_tlast  (m_axis_beam_tlast),
    .m_axis_beam_tuser  (m_axis_beam_tuser),
    .m_axis_vis_tdata   (m_axis_vis_tdata),
    .m_axis_vis_tvalid  (m_axis_vis_tvalid),
    .m_axis_vis_tready  (1'b0),
    .m_axis_vis_tlast   (m_axis_vis_tlast),
    .m_axis_vis_tuser   (m_axis_vis_tuser),
    .scan_in_fabric     (chain_in[6]),
    .scan_out_fabric    (chain_out[6])
  );

  assign chain_clk = {fabric_clk, {6{clk}}};
`else
  // The tile takes its reset from the top, which holds it inactive in test mode.
  bfc_tile dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (chain_in[0]),
    .scan_out  (chain_out[0])
  );

  assign chain_clk = clk;
`endif

  // CLOCKS
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #3.1;
    forever #(FABRIC_PERIOD / 2) fabric_clk = ~fabric_clk;
  end

  // CHAINS
  // Bit s of a chain's pattern is set up at the falling edge before rising edge s. Before edge s, the
  // output of a chain of L flops shows bit s - L, inverted when the chain has an odd number of inversions.
  int bits = 64;
  int length [CHAINS];
  bit parity [CHAINS];
  int errors [CHAINS];
  int matched [CHAINS];
  bit done [CHAINS];

  for (genvar c = 0; c < CHAINS; c++) begin : g_chain
    bit pattern [MAX_LENGTH];
    int step = 0;

    always @(negedge chain_clk[c]) begin
      if (step == length[c] + bits) begin
        done[c] = 1'b1;
      end else begin
        if (step >= length[c]) begin
          if (chain_out[c] !== (pattern[step - length[c]] ^ parity[c])) begin
            errors[c]++;
            if (errors[c] <= MAX_SHOWN)
              $display("MISMATCH chain %0d shift %0d: %b out, %b expected", c, step, chain_out[c],
                       pattern[step - length[c]] ^ parity[c]);
          end else begin
            matched[c]++;
          end
        end
        pattern[step] = $urandom;
        chain_in[c] = pattern[step];
        step++;
      end
    end
  end

  function automatic bit all_done();
    for (int c = 0; c < CHAINS; c++)
      if (!done[c])
        return 1'b0;
    return 1'b1;
  endfunction

  // RUN
  int failed = 0;
  int value;
  string name;

  initial begin
    void'($value$plusargs("bits=%d", bits));
    for (int c = 0; c < CHAINS; c++) begin
      name = $sformatf("length%0d=%%d", c);
      if (!$value$plusargs(name, value)) begin
        $display("SCAN FLUSH FAIL: no +length%0d", c);
        $finish;
      end
      length[c] = value;
      name = $sformatf("parity%0d=%%d", c);
      parity[c] = $value$plusargs(name, value) ? value[0] : 1'b0;
      if (length[c] < 1 || length[c] + bits > MAX_LENGTH) begin
        $display("SCAN FLUSH FAIL: chain %0d length %0d out of range", c, length[c]);
        $finish;
      end
    end

    while (!all_done())
      @(posedge clk);
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: length %0d, %0d of %0d bits out after exactly %0d shifts", c, length[c], matched[c],
               bits, length[c]);
      if (errors[c] != 0 || matched[c] != bits)
        failed++;
    end
    if (failed != 0)
      $display("SCAN FLUSH FAIL: %0d of %0d chains", failed, CHAINS);
    else
      $display("SCAN FLUSH PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #(FABRIC_PERIOD * (MAX_LENGTH + 100));
    $display("SCAN FLUSH FAIL: watchdog");
    $finish;
  end

endmodule
