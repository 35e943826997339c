// Four-state reset check: no control output of bfc_top is unknown once the resets are released.
`timescale 1ns / 1ps

`ifndef BFC_MAC_UNITS
`define BFC_MAC_UNITS 8
`endif

module reset_xcheck_tb;

  localparam int SET_INTERVAL = (30 + `BFC_MAC_UNITS - 1) / `BFC_MAC_UNITS;
  localparam real CLK_PERIOD = 7.2727;
  localparam real FABRIC_PERIOD = 10.0;
  localparam int MAX_SHOWN = 10;

  // PORTS
  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic [127:0]  s_axis_tdata = '0;
  logic          s_axis_tvalid = 1'b0;
  logic          s_axis_tuser = 1'b0;
  logic          s_axis_tlast = 1'b0;
  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;
  logic [5:0]    scan_in = '0;
  wire  [5:0]    scan_out;
  logic          fabric_clk = 1'b0;
  logic          fabric_rst_n = 1'b0;
  wire  [31:0]   m_axis_beam_tdata;
  wire           m_axis_beam_tvalid;
  wire           m_axis_beam_tlast;
  wire           m_axis_beam_tuser;
  wire  [63:0]   m_axis_vis_tdata;
  wire           m_axis_vis_tvalid;
  logic          m_axis_vis_tready = 1'b1;
  wire           m_axis_vis_tlast;
  wire  [5:0]    m_axis_vis_tuser;
  logic          scan_in_fabric = 1'b0;
  wire           scan_out_fabric;

  bfc_top dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tuser       (s_axis_tuser),
    .s_axis_tlast       (s_axis_tlast),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .fabric_clk         (fabric_clk),
    .fabric_rst_n       (fabric_rst_n),
    .m_axis_beam_tdata  (m_axis_beam_tdata),
    .m_axis_beam_tvalid (m_axis_beam_tvalid),
    .m_axis_beam_tlast  (m_axis_beam_tlast),
    .m_axis_beam_tuser  (m_axis_beam_tuser),
    .m_axis_vis_tdata   (m_axis_vis_tdata),
    .m_axis_vis_tvalid  (m_axis_vis_tvalid),
    .m_axis_vis_tready  (m_axis_vis_tready),
    .m_axis_vis_tlast   (m_axis_vis_tlast),
    .m_axis_vis_tuser   (m_axis_vis_tuser),
    .scan_in_fabric     (scan_in_fabric),
    .scan_out_fabric    (scan_out_fabric)
  );

  // CLOCKS
  // The fabric clock starts a little late so that the two domains never share an edge.
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #1.3;
    forever #(FABRIC_PERIOD / 2) fabric_clk = ~fabric_clk;
  end

  // CHECKERS
  // Each domain is sampled at its falling edge, in every cycle after its reset input rises.
  int  errors = 0;
  int  compute_cycles = 0;
  int  fabric_cycles = 0;
  int  beam_beats = 0;
  int  vis_beats = 0;
  bit  compute_watch = 0;
  bit  fabric_watch = 0;

  task automatic report_unknown(string name, string value, string domain, int cycle);
    errors++;
    if (errors <= MAX_SHOWN)
      $display("UNKNOWN %s = %s in %s cycle %0d after reset, at %0t ps", name, value, domain, cycle, $time);
  endtask

  always @(negedge clk) begin
    if (compute_watch) begin
      compute_cycles++;
      if (^m_axis_beam_tvalid === 1'bx)
        report_unknown("m_axis_beam_tvalid", $sformatf("%b", m_axis_beam_tvalid), "clk", compute_cycles);
      if (^m_axis_beam_tlast === 1'bx)
        report_unknown("m_axis_beam_tlast", $sformatf("%b", m_axis_beam_tlast), "clk", compute_cycles);
      if (^m_axis_beam_tuser === 1'bx)
        report_unknown("m_axis_beam_tuser", $sformatf("%b", m_axis_beam_tuser), "clk", compute_cycles);
      if (^scan_out === 1'bx)
        report_unknown("scan_out", $sformatf("%b", scan_out), "clk", compute_cycles);
      if (m_axis_beam_tvalid === 1'b1)
        beam_beats++;
    end
  end

  always @(negedge fabric_clk) begin
    if (fabric_watch) begin
      fabric_cycles++;
      if (^m_axis_vis_tvalid === 1'bx)
        report_unknown("m_axis_vis_tvalid", $sformatf("%b", m_axis_vis_tvalid), "fabric_clk", fabric_cycles);
      if (^m_axis_vis_tlast === 1'bx)
        report_unknown("m_axis_vis_tlast", $sformatf("%b", m_axis_vis_tlast), "fabric_clk", fabric_cycles);
      if (^m_axis_vis_tuser === 1'bx)
        report_unknown("m_axis_vis_tuser", $sformatf("%b", m_axis_vis_tuser), "fabric_clk", fabric_cycles);
      if (^scan_out_fabric === 1'bx)
        report_unknown("scan_out_fabric", $sformatf("%b", scan_out_fabric), "fabric_clk", fabric_cycles);
      if (m_axis_vis_tvalid === 1'b1)
        vis_beats++;
    end
  end

  // STIMULUS
  function automatic logic [127:0] random_set();
    logic [127:0] word;
    for (int k = 0; k < 4; k++)
      word[32*k +: 32] = $urandom;
    return word;
  endfunction

  task automatic beat(logic user, logic last, logic [127:0] data);
    @(posedge clk);
    #0.5;
    s_axis_tvalid = 1'b1;
    s_axis_tuser = user;
    s_axis_tlast = last;
    s_axis_tdata = data;
    @(posedge clk);
    #0.5;
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tdata = '0;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  int idle_cycles = 200;
  int sets = 620;
  int tail_cycles = 600;

  initial begin
    void'($value$plusargs("idle=%d", idle_cycles));
    void'($value$plusargs("sets=%d", sets));
    void'($value$plusargs("tail=%d", tail_cycles));

    // Both resets are asserted from time zero with every flop unknown, and released between edges.
    repeat (8) @(posedge clk);
    #(CLK_PERIOD / 4) rst_n = 1'b1;
    compute_watch = 1;
    @(posedge fabric_clk);
    #(FABRIC_PERIOD / 4) fabric_rst_n = 1'b1;
    fabric_watch = 1;

    // Idle inputs, then thresholds, a weight write and a bank select
    idle(idle_cycles);
    beat(1'b1, 1'b0, {8'h01, 88'd0, 16'h4000, 16'h0800});
    beat(1'b1, 1'b0, {8'h02, 48'd0, 8'h00, 64'h0102_0304_0506_0708});
    beat(1'b1, 1'b0, {8'h03, 119'd0, 1'b0});

    // A tlast ends the hunt, then sets at the interval through the first frame and into the second
    beat(1'b0, 1'b1, random_set());
    for (int n = 0; n < sets; n++) begin
      idle(SET_INTERVAL - 2);
      beat(1'b0, (n % 8) == 7, random_set());
    end
    idle(tail_cycles);

    $display("checked %0d clk cycles and %0d fabric_clk cycles, %0d beam beats and %0d visibility beats seen",
             compute_cycles, fabric_cycles, beam_beats, vis_beats);
    if (errors != 0)
      $display("RESET X CHECK FAIL: %0d unknown control outputs", errors);
    else if (sets >= 600 && (beam_beats == 0 || vis_beats == 0))
      $display("RESET X CHECK FAIL: the sets never brought both output streams up");
    else
      $display("RESET X CHECK PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #(CLK_PERIOD * 50000);
    $display("RESET X CHECK FAIL: watchdog");
    $finish;
  end

endmodule
