`ifndef BFC_MAC_UNITS
`define BFC_MAC_UNITS 8
`endif

module bfc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // The package is not part of a netlist, so the interval is derived here from the same define
  localparam int SET_INTERVAL = (30 + `BFC_MAC_UNITS - 1) / `BFC_MAC_UNITS;

  // TYPES
  typedef struct {
    int cycle;
    logic user;
    logic last;
    logic [127:0] data;
  } beat_t;

  typedef struct {
    int start;
    int length;
  } span_t;

  typedef struct {
    int cycle;
    logic value;
  } level_t;

  typedef struct {
    int cycle;
    logic [31:0] first;
    logic [31:0] second;
    logic user;
    bit optional;
    bit split;
  } beam_t;

  typedef struct {
    bit cut;
    int seq;
    int channel;
    bit lost;
    int offset;
  } entry_t;

  localparam int BLOCK_BEATS = 68;
  localparam int DRAIN_CYCLES = 20000;   // clk cycles allowed after the end line
  localparam int QUIET_CYCLES = 500;     // clk cycles watched after the last expected output
  localparam int MAX_SHOWN = 8;

  // PORTS
  logic          clk = 1'b0;
  logic          rst_n = 1'b1;
  logic [127:0]  s_axis_tdata = '0;
  logic          s_axis_tvalid = 1'b0;
  logic          s_axis_tuser = 1'b0;
  logic          s_axis_tlast = 1'b0;
  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;
  logic [5:0]    scan_in = '0;
  logic [5:0]    scan_out;
  logic          fabric_clk = 1'b0;
  logic          fabric_rst_n = 1'b1;
  logic [31:0]   m_axis_beam_tdata;
  logic          m_axis_beam_tvalid;
  logic          m_axis_beam_tlast;
  logic          m_axis_beam_tuser;
  logic [63:0]   m_axis_vis_tdata;
  logic          m_axis_vis_tvalid;
  logic          m_axis_vis_tready = 1'b1;
  logic          m_axis_vis_tlast;
  logic [5:0]    m_axis_vis_tuser;
  logic          scan_in_fabric = 1'b0;
  logic          scan_out_fabric;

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

  // RESULTS
  int    errors = 0;
  string first_error = "";
  int    shown[string];

  // Each kind of error (its first word) is shown a few times, so one stream cannot hide another
  function automatic void fail(string message);
    int space = 0;
    string kind;
    while (space < message.len() && message.getc(space) != 8'd32)
      space++;
    kind = message.substr(0, space - 1);
    errors++;
    if (errors == 1)
      first_error = message;
    if (!shown.exists(kind))
      shown[kind] = 0;
    shown[kind]++;
    if (shown[kind] <= MAX_SHOWN)
      $display("ERROR %s", message);
    else if (shown[kind] == MAX_SHOWN + 1)
      $display("ERROR (further %s errors counted, not shown)", kind);
  endfunction

  // TEXT PARSING
  typedef string words_t[$];

  function automatic words_t split_words(string line);
    words_t words;
    int start = -1;
    for (int i = 0; i <= line.len(); i++) begin
      byte ch = (i < line.len()) ? line.getc(i) : 8'd32;
      bit blank = (ch == 8'd32) || (ch == 8'd9) || (ch == 8'd10) || (ch == 8'd13);
      if (blank && start >= 0) begin
        words.push_back(line.substr(start, i - 1));
        start = -1;
      end else if (!blank && start < 0) begin
        start = i;
      end
    end
    return words;
  endfunction

  function automatic bit parse_int(string text, output int value);
    value = 0;
    if (text.len() == 0 || text.len() > 9)
      return 1'b0;
    for (int i = 0; i < text.len(); i++) begin
      byte ch = text.getc(i);
      if (ch < 8'd48 || ch > 8'd57)
        return 1'b0;
      value = value * 10 + int'(ch - 8'd48);
    end
    return 1'b1;
  endfunction

  function automatic bit parse_hex(string text, int digits, output logic [127:0] value);
    value = '0;
    if (text.len() != digits)
      return 1'b0;
    for (int i = 0; i < text.len(); i++) begin
      byte ch = text.getc(i);
      logic [3:0] nibble;
      if (ch >= 8'd48 && ch <= 8'd57)
        nibble = 4'(ch - 8'd48);
      else if (ch >= 8'd97 && ch <= 8'd102)
        nibble = 4'(ch - 8'd87);
      else if (ch >= 8'd65 && ch <= 8'd70)
        nibble = 4'(ch - 8'd55);
      else
        return 1'b0;
      value = {value[123:0], nibble};
    end
    return 1'b1;
  endfunction

  function automatic bit parse_bit(string text, output logic value);
    value = 1'b0;
    if (text == "0")
      return 1'b1;
    if (text == "1") begin
      value = 1'b1;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // CASE CONTENTS
  string case_name;
  string case_dir;

  beat_t  stim_beats[$];
  span_t  reset_spans[$];
  span_t  fabric_reset_spans[$];
  level_t ready_levels[$];
  int     end_cycle = -1;

  beam_t  beams[$];

  entry_t      vis_entries[$];
  logic [63:0] vis_words[$];
  bit          vis_strict = 1'b1;
  int          vis_blocks_listed = 0;

  // Reset spans whose assertion falls at a percentage of the period rather than with the drive
  int  reset_phase[int];
  int  fabric_reset_phase[int];

  bit  want_interval = 1'b0;
  bit  want_latency = 1'b0;
  real expect_interval = 0.0;
  int  expect_latency = 0;
  int  cuts_wanted = 0;
  int  blocks_wanted = 0;

  function automatic void read_stim(string path);
    int fd = $fopen(path, "r");
    string line;
    int number = 0;
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, fd) != 0) begin
      words_t words = split_words(line);
      bit ok = 1'b0;
      int a;
      int b;
      number++;
      if (words.size() == 0 || words[0].getc(0) == 8'd35)
        continue;
      if (words[0] == "beat" && words.size() == 5) begin
        beat_t beat;
        ok = parse_int(words[1], beat.cycle) && parse_bit(words[2], beat.user)
             && parse_bit(words[3], beat.last) && parse_hex(words[4], 32, beat.data);
        if (ok && stim_beats.size() > 0 && beat.cycle <= stim_beats[$].cycle)
          ok = 1'b0;
        if (ok)
          stim_beats.push_back(beat);
      end else if ((words[0] == "rst" || words[0] == "frst") && words.size() == 3) begin
        ok = parse_int(words[1], a) && parse_int(words[2], b) && b > 0;
        if (ok && words[0] == "rst")
          reset_spans.push_back('{a, b});
        else if (ok)
          fabric_reset_spans.push_back('{a, b});
      end else if (words[0] == "ready" && words.size() == 3) begin
        logic value;
        ok = parse_int(words[1], a) && parse_bit(words[2], value);
        if (ok && ready_levels.size() > 0 && a <= ready_levels[$].cycle)
          ok = 1'b0;
        if (ok)
          ready_levels.push_back('{a, value});
      end else if (words[0] == "end" && words.size() == 2) begin
        if (end_cycle < 0)
          ok = parse_int(words[1], end_cycle);
      end
      if (!ok)
        fail($sformatf("%s line %0d not understood", path, number));
    end
    $fclose(fd);
    if (end_cycle < 0)
      fail($sformatf("%s has no end line", path));
    if (stim_beats.size() > 0 && stim_beats[$].cycle > end_cycle)
      fail($sformatf("%s has beats after its end", path));
    if (reset_spans.size() == 0 || fabric_reset_spans.size() == 0)
      fail($sformatf("%s lacks a reset of each domain", path));
  endfunction

  function automatic void read_beams(string path);
    int fd = $fopen(path, "r");
    string line;
    int number = 0;
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, fd) != 0) begin
      words_t words = split_words(line);
      beam_t beam;
      logic [127:0] first;
      logic [127:0] second;
      bit ok;
      number++;
      if (words.size() == 0 || words[0].getc(0) == 8'd35)
        continue;
      // an optional set may be missing, but if it leaves it must match
      beam.optional = words[0] == "optional";
      beam.split = words[0] == "split";
      if (beam.optional || beam.split)
        void'(words.pop_front());
      second = '0;
      if (beam.split)
        ok = words.size() == 3 && parse_int(words[0], beam.cycle) && parse_hex(words[1], 8, first)
             && parse_bit(words[2], beam.user);
      else
        ok = words.size() == 4 && parse_int(words[0], beam.cycle) && parse_hex(words[1], 8, first)
             && parse_hex(words[2], 8, second) && parse_bit(words[3], beam.user);
      // sets need at least one idle cycle between them to be told apart
      if (ok && beams.size() > 0 && beam.cycle < beams[$].cycle + 2)
        ok = 1'b0;
      if (!ok) begin
        fail($sformatf("%s line %0d not understood", path, number));
        continue;
      end
      beam.first = first[31:0];
      beam.second = second[31:0];
      beams.push_back(beam);
    end
    $fclose(fd);
  endfunction

  function automatic void read_vis(string path);
    int fd = $fopen(path, "r");
    string line;
    int number = 0;
    bit have_mode = 1'b0;
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, fd) != 0) begin
      words_t words = split_words(line);
      entry_t entry;
      bit ok = 1'b0;
      number++;
      if (words.size() == 0 || words[0].getc(0) == 8'd35)
        continue;
      if (!have_mode) begin
        ok = words.size() == 2 && words[0] == "mode" && (words[1] == "strict" || words[1] == "relaxed");
        vis_strict = words[1] == "strict";
        have_mode = ok;
      end else if (words[0] == "cut" && words.size() == 3) begin
        ok = parse_int(words[1], entry.seq) && parse_int(words[2], entry.channel) && entry.channel < 8;
        entry.cut = 1'b1;
        entry.lost = 1'b0;
        entry.offset = 0;
        if (ok)
          vis_entries.push_back(entry);
      end else if (words[0] == "block" && words.size() == 4 + BLOCK_BEATS) begin
        logic lost;
        ok = parse_int(words[1], entry.seq) && parse_int(words[2], entry.channel) && entry.channel < 8
             && parse_bit(words[3], lost);
        entry.cut = 1'b0;
        entry.lost = lost;
        entry.offset = vis_words.size();
        for (int j = 0; j < BLOCK_BEATS && ok; j++) begin
          logic [127:0] word;
          ok = parse_hex(words[4 + j], 16, word);
          vis_words.push_back(word[63:0]);
        end
        if (ok) begin
          vis_entries.push_back(entry);
          vis_blocks_listed++;
        end
      end
      if (!ok)
        fail($sformatf("%s line %0d not understood", path, number));
    end
    $fclose(fd);
    if (!have_mode)
      fail($sformatf("%s has no mode line", path));
  endfunction

  function automatic void read_figures(string path);
    int fd = $fopen(path, "r");
    string line;
    int number = 0;
    if (fd == 0)
      return;
    while ($fgets(line, fd) != 0) begin
      words_t words = split_words(line);
      bit ok = 1'b0;
      number++;
      if (words.size() == 0 || words[0].getc(0) == 8'd35)
        continue;
      if (words.size() == 2 && words[0] == "set_interval_cycles") begin
        expect_interval = words[1].atoreal();
        ok = expect_interval > 0.0;
        want_interval = ok;
      end else if (words.size() == 2 && words[0] == "beam_latency_cycles") begin
        ok = parse_int(words[1], expect_latency) && expect_latency > 0;
        want_latency = ok;
      end else if (words.size() == 2 && words[0] == "vis_cut_min") begin
        ok = parse_int(words[1], cuts_wanted);
      end else if (words.size() == 2 && words[0] == "vis_blocks_min") begin
        ok = parse_int(words[1], blocks_wanted);
      end
      if (!ok)
        fail($sformatf("%s line %0d not understood", path, number));
    end
    $fclose(fd);
  endfunction

  function automatic bit span_starts(span_t spans[$], int cycle);
    foreach (spans[i])
      if (spans[i].start == cycle)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void read_phases(string path);
    int fd = $fopen(path, "r");
    string line;
    int number = 0;
    if (fd == 0)
      return;
    while ($fgets(line, fd) != 0) begin
      words_t words = split_words(line);
      bit ok = 1'b0;
      int start;
      int percent;
      number++;
      if (words.size() == 0 || words[0].getc(0) == 8'd35)
        continue;
      if (words.size() == 3 && parse_int(words[1], start) && parse_int(words[2], percent) && start > 0
          && percent >= 1 && percent <= 99) begin
        if (words[0] == "rst" && span_starts(reset_spans, start) && !reset_phase.exists(start)) begin
          reset_phase[start] = percent;
          ok = 1'b1;
        end else if (words[0] == "frst" && span_starts(fabric_reset_spans, start)
                     && !fabric_reset_phase.exists(start)) begin
          fabric_reset_phase[start] = percent;
          ok = 1'b1;
        end
      end
      if (!ok)
        fail($sformatf("%s line %0d not understood", path, number));
    end
    $fclose(fd);
  endfunction

  function automatic bit in_spans(span_t spans[$], int cycle);
    foreach (spans[i])
      if (cycle >= spans[i].start && cycle < spans[i].start + spans[i].length)
        return 1'b1;
    return 1'b0;
  endfunction

  // CLOCKS
  real period_ns = 7.2727;
  real fabric_period_ns = 10.0;
  real clk_low_ns;
  real clk_high_ns;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns) && period_ns <= 0.0)
      period_ns = 7.2727;
    clk_low_ns = real'(longint'(period_ns * 500.0)) / 1000.0;
    clk_high_ns = real'(longint'(period_ns * 1000.0)) / 1000.0 - clk_low_ns;
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  initial begin
    forever begin
      #(fabric_period_ns / 2.0) fabric_clk = 1'b1;
      #(fabric_period_ns / 2.0) fabric_clk = 1'b0;
    end
  end

  // COMPUTE SIDE STATE
  int cycle = -1;
  int check_from = 0;
  int stim_index = 0;
  int beam_index = 0;
  int second_due = -1;
  int beams_seen = 0;
  int optional_missing = 0;
  int splits_seen = 0;
  logic [31:0] second_data;
  bit   first_matched = 1'b0;
  bit   previous_valid = 1'b0;
  bit   previous_last = 1'b0;
  logic driven_valid;
  logic driven_user;
  logic driven_last;

  bit  compute_reset_driven = 1'b0;

  // Reads predicted from the input framing rules, oldest first
  int  read_cycles[$];
  int  reset_high_run = 0;
  bit  hunting = 1'b1;
  int  set_number = 0;
  int  frame_number = 0;
  int  last_set_cycle = -1000000;
  int  latency_max = 0;
  int  latency_first = -1;
  int  set_cycles[$];

  function automatic void drive_compute(int now);
    compute_reset_driven = in_spans(reset_spans, now);
    if (!reset_phase.exists(now))
      rst_n = !compute_reset_driven;
    if (stim_index < stim_beats.size() && stim_beats[stim_index].cycle == now) begin
      s_axis_tvalid = 1'b1;
      s_axis_tuser = stim_beats[stim_index].user;
      s_axis_tlast = stim_beats[stim_index].last;
      s_axis_tdata = stim_beats[stim_index].data;
      stim_index++;
    end else begin
      // idle cycles carry noise, which the core must ignore
      s_axis_tvalid = 1'b0;
      s_axis_tuser = 1'($urandom);
      s_axis_tlast = 1'($urandom);
      s_axis_tdata = {$urandom, $urandom, $urandom, $urandom};
    end
    driven_valid = s_axis_tvalid;
    driven_user = s_axis_tuser;
    driven_last = s_axis_tlast;
  endfunction

  // A restart acts at the edge that would take the set driven in cycle now. Reads whose feed
  // (three edges after the read) is not launched by that edge are cancelled.
  function automatic void cancel_reads(int now);
    while (read_cycles.size() > 0 && read_cycles[$] + 3 > now + 1)
      void'(read_cycles.pop_back());
  endfunction

  // Framing per the input stream rules: which sets lead to a corner-turn read
  function automatic void track_reads(int now);
    if (compute_reset_driven) begin
      reset_high_run = 0;
      hunting = 1'b1;
      last_set_cycle = -1000000;
      read_cycles.delete();
      return;
    end
    reset_high_run++;
    if (driven_valid && !driven_user && reset_high_run >= 3) begin
      bit early = now - last_set_cycle < SET_INTERVAL;
      last_set_cycle = now;
      if (hunting) begin
        if (early) begin
          cancel_reads(now);
        end else if (driven_last) begin
          hunting = 1'b0;
          set_number = 0;
          frame_number = 0;
        end
      end else if (early || (!driven_last && set_number % 8 == 7)) begin
        cancel_reads(now);
        hunting = 1'b1;
      end else if (driven_last && set_number % 8 != 7) begin
        cancel_reads(now);
        set_number = 0;
        frame_number = 0;
      end else begin
        if (frame_number > 0)
          read_cycles.push_back(now + 2);
        set_number++;
        if (set_number == 512) begin
          set_number = 0;
          frame_number++;
        end
      end
    end
  endfunction

  function automatic string beat_text(bit valid, logic [31:0] data, bit last, bit user);
    return $sformatf("valid=%0d data=%08h last=%0d user=%0d", valid, data, last, user);
  endfunction

  logic [31:0] beam_idle_data = '0;

  function automatic void check_beams(int now);
    bit valid = m_axis_beam_tvalid;
    bit last = m_axis_beam_tlast;
    bit user = m_axis_beam_tuser;
    logic [31:0] data = m_axis_beam_tdata;
    int expected_beat = 0;
    beam_t beam;

    // expected stream
    if (second_due == now) begin
      expected_beat = 2;
    end else if (beam_index < beams.size() && beams[beam_index].cycle == now) begin
      expected_beat = 1;
      beam = beams[beam_index];
      beam_index++;
      second_due = now + 1;
      second_data = beam.second;
    end

    if (expected_beat == 1 && beam.optional && !valid) begin
      expected_beat = 0;
      second_due = -1;
      optional_missing++;
      // drop its read only if the bench still holds one due now
      if (read_cycles.size() > 0 && read_cycles[0] == now + 2 - (latency_first < 0 ? 12 : latency_first))
        void'(read_cycles.pop_front());
    end

    // a reset in the next cycle takes beat 2 of a split set
    if (expected_beat == 1 && beam.split)
      second_due = -1;

    if (expected_beat == 1) begin
      first_matched = valid && !last && data == beam.first && user == beam.user;
      if (!first_matched)
        fail($sformatf("beam cycle %0d beat 1: expected %s, got %s", now,
                       beat_text(1, beam.first, 0, beam.user), beat_text(valid, data, last, user)));
      else if (beam.split)
        splits_seen++;
    end else if (expected_beat == 2) begin
      if (!(valid && last && data == second_data && !user))
        fail($sformatf("beam cycle %0d beat 2: expected %s, got %s", now,
                       beat_text(1, second_data, 1, 0), beat_text(valid, data, last, user)));
      else if (first_matched)
        beams_seen++;
    end else if (valid || user) begin
      fail($sformatf("beam cycle %0d: expected no beat, got %s", now, beat_text(valid, data, last, user)));
    end

    // stream rules
    if (!rst_n && (data !== '0 || last !== 1'b0 || user !== 1'b0))
      fail($sformatf("beam cycle %0d: %s in reset, expected all zero", now, beat_text(valid, data, last, user)));
    if (!rst_n)
      beam_idle_data = '0;
    else if (valid)
      beam_idle_data = data;
    else if (data !== beam_idle_data)
      fail($sformatf("beam cycle %0d: idle tdata %08h, expected the last beat %08h", now, data, beam_idle_data));
    if (valid && !rst_n)
      fail($sformatf("beam cycle %0d: tvalid high in reset", now));
    if (valid && last && !(previous_valid && !previous_last))
      fail($sformatf("beam cycle %0d: beat 2 without beat 1", now));
    if (previous_valid && !previous_last && !(valid && last) && rst_n)
      fail($sformatf("beam cycle %0d: beat 1 not followed by beat 2", now));
    if (user && !(valid && !last))
      fail($sformatf("beam cycle %0d: tuser high outside beat 1", now));
    previous_valid = valid;
    previous_last = last;

    // latency against the predicted reads
    if (valid && !last) begin
      set_cycles.push_back(now);
      if (read_cycles.size() == 0) begin
        fail($sformatf("beam cycle %0d: set with no read before it", now));
      end else begin
        int latency = now + 1 - read_cycles.pop_front() + 1;
        if (latency_first < 0)
          latency_first = latency;
        else if (latency != latency_first)
          fail($sformatf("beam cycle %0d: latency %0d, earlier sets %0d", now, latency, latency_first));
        if (latency > latency_max)
          latency_max = latency;
      end
    end
  endfunction

  // FABRIC SIDE STATE
  int fabric_cycle = -1;
  int fabric_check_from = 0;
  int ready_index = 0;

  bit          hold_armed = 1'b0;
  logic [63:0] hold_data;
  logic        hold_last;
  logic [5:0]  hold_user;

  bit          block_open = 1'b0;
  int          block_count = 0;
  int          block_channel = 0;
  bit          block_lost = 1'b0;
  logic [63:0] block_data[BLOCK_BEATS];
  int          block_cycles[BLOCK_BEATS];
  bit          any_beat = 1'b0;
  bit          beat_since_reset = 1'b0;
  bit          lost_owed = 1'b0;
  int          previous_channel = -1;
  int          held_cycles = 0;
  int          held_in_reset = 0;

  int vis_index = 0;
  int blocks_seen = 0;
  int cuts_seen = 0;
  int prefixes_checked = 0;
  int blocks_skipped = 0;
  bit excused = 1'b0;

  function automatic void drive_fabric(int now);
    if (!fabric_reset_phase.exists(now))
      fabric_rst_n = !in_spans(fabric_reset_spans, now);
    while (ready_index < ready_levels.size() && ready_levels[ready_index].cycle <= now) begin
      m_axis_vis_tready = ready_levels[ready_index].value;
      ready_index++;
    end
  endfunction

  // First beat in which block entry k differs from the received block, or -1
  function automatic int block_difference(int k);
    for (int j = 0; j < BLOCK_BEATS; j++)
      if (block_data[j] !== vis_words[vis_entries[k].offset + j])
        return j;
    return -1;
  endfunction

  function automatic bit block_matches(int k);
    return !vis_entries[k].cut && vis_entries[k].channel == block_channel
           && (!vis_entries[k].lost || block_lost) && block_difference(k) < 0;
  endfunction

  function automatic string block_mismatch(int k);
    int j;
    if (vis_entries[k].cut)
      return $sformatf("vis seq %0d: expected a cut beat, got a complete block at fabric cycle %0d",
                       vis_entries[k].seq, block_cycles[BLOCK_BEATS - 1]);
    if (vis_entries[k].channel != block_channel || (vis_entries[k].lost && !block_lost)
        || (vis_strict && vis_entries[k].lost != block_lost))
      return $sformatf("vis seq %0d fabric cycle %0d: expected channel %0d lost %0d, got channel %0d lost %0d",
                       vis_entries[k].seq, block_cycles[0], vis_entries[k].channel, vis_entries[k].lost,
                       block_channel, block_lost);
    j = block_difference(k);
    return $sformatf("vis seq %0d beat %0d fabric cycle %0d: expected %016h, got %016h", vis_entries[k].seq, j,
                     block_cycles[j], vis_words[vis_entries[k].offset + j], block_data[j]);
  endfunction

  function automatic void complete_block();
    if (lost_owed && !block_lost)
      fail($sformatf("vis fabric cycle %0d: block after a cut or a fabric reset lacks lost", block_cycles[0]));
    // with nothing lost, channels follow each other
    if (previous_channel >= 0 && !block_lost && block_channel != (previous_channel + 1) % 8)
      fail($sformatf("vis fabric cycle %0d: channel %0d follows channel %0d without lost", block_cycles[0],
                     block_channel, previous_channel));
    previous_channel = block_channel;
    lost_owed = 1'b0;
    if (vis_strict) begin
      if (vis_index >= vis_entries.size())
        fail($sformatf("vis fabric cycle %0d: block beyond the expected list", block_cycles[0]));
      else if (!block_matches(vis_index) || vis_entries[vis_index].lost != block_lost)
        fail(block_mismatch(vis_index));
      else
        blocks_seen++;
      vis_index++;
    end else begin
      int found = -1;
      if (vis_index < vis_entries.size() && block_matches(vis_index)) begin
        found = vis_index;
      end else if (block_lost || excused) begin
        for (int k = vis_index; k < vis_entries.size() && found < 0; k++)
          if (block_matches(k))
            found = k;
      end
      if (found >= 0) begin
        for (int k = vis_index; k < found; k++)
          if (!vis_entries[k].cut)
            blocks_skipped++;
        vis_index = found + 1;
        blocks_seen++;
      end else if (vis_index >= vis_entries.size()) begin
        fail($sformatf("vis fabric cycle %0d: block beyond the expected list", block_cycles[0]));
      end else begin
        // report against the next listed block of this channel that may stand here
        int nearest = vis_index;
        if (block_lost || excused)
          for (int k = vis_entries.size() - 1; k >= vis_index; k--)
            if (!vis_entries[k].cut && vis_entries[k].channel == block_channel)
              nearest = k;
        fail(block_mismatch(nearest));
        vis_index = nearest + 1;
      end
    end
    excused = 1'b0;
  endfunction

  // Beats before a cut beat are the leading beats of the block that it closes. A block that
  // the model lists as cut has no data in the list, so only its channel is checked.
  function automatic void check_cut_prefix(int now);
    for (int k = vis_index; k < vis_entries.size(); k++) begin
      if (vis_entries[k].channel != block_channel)
        continue;
      if (vis_entries[k].cut)
        return;
      for (int j = 0; j < block_count; j++)
        if (block_data[j] !== vis_words[vis_entries[k].offset + j]) begin
          fail($sformatf("vis seq %0d beat %0d fabric cycle %0d: cut block expected %016h, got %016h",
                         vis_entries[k].seq, j, block_cycles[j], vis_words[vis_entries[k].offset + j],
                         block_data[j]));
          return;
        end
      prefixes_checked++;
      return;
    end
    fail($sformatf("vis fabric cycle %0d: cut beat closes a block of channel %0d that is not listed", now,
                   block_channel));
  endfunction

  function automatic void cut_block(int now, int channel);
    cuts_seen++;
    if (vis_strict) begin
      if (vis_index >= vis_entries.size())
        fail($sformatf("vis fabric cycle %0d: cut beat beyond the expected list", now));
      else if (!vis_entries[vis_index].cut)
        fail($sformatf("vis seq %0d: expected a block, got a cut beat at fabric cycle %0d",
                       vis_entries[vis_index].seq, now));
      else if (vis_entries[vis_index].channel != channel)
        fail($sformatf("vis seq %0d: cut beat at fabric cycle %0d has channel %0d, expected %0d",
                       vis_entries[vis_index].seq, now, channel, vis_entries[vis_index].channel));
      vis_index++;
    end else begin
      if (vis_index < vis_entries.size() && vis_entries[vis_index].cut && vis_entries[vis_index].channel == channel)
        vis_index++;
      excused = 1'b1;
    end
  endfunction

  function automatic void take_vis_beat(int now);
    logic [63:0] data = m_axis_vis_tdata;
    bit last = m_axis_vis_tlast;
    bit start = m_axis_vis_tuser[0];
    int channel = int'(m_axis_vis_tuser[3:1]);
    bit cut = m_axis_vis_tuser[4];
    bit lost = m_axis_vis_tuser[5];
    any_beat = 1'b1;

    if (cut) begin
      if (data != '0 || !last)
        fail($sformatf("vis fabric cycle %0d: cut beat with data %016h last %0d", now, data, last));
      if (!block_open)
        fail($sformatf("vis fabric cycle %0d: cut beat with no open block", now));
      else if (channel != block_channel)
        fail($sformatf("vis fabric cycle %0d: cut beat channel %0d in a block of channel %0d", now, channel,
                       block_channel));
      else
        check_cut_prefix(now);
      block_open = 1'b0;
      lost_owed = 1'b1;
      cut_block(now, channel);
      return;
    end

    if (start && block_open)
      fail($sformatf("vis fabric cycle %0d: block start after %0d beats of an open block", now, block_count));
    if (start || !block_open) begin
      if (!start) begin
        fail($sformatf("vis fabric cycle %0d: beat outside a block", now));
        return;
      end
      block_open = 1'b1;
      block_count = 0;
      block_channel = channel;
      block_lost = lost;
    end else if (channel != block_channel) begin
      fail($sformatf("vis fabric cycle %0d: channel %0d in a block of channel %0d", now, channel, block_channel));
    end

    block_data[block_count] = data;
    block_cycles[block_count] = now;
    block_count++;
    if (last && block_count != BLOCK_BEATS)
      fail($sformatf("vis fabric cycle %0d: tlast on beat %0d", now, block_count - 1));
    else if (!last && block_count == BLOCK_BEATS)
      fail($sformatf("vis fabric cycle %0d: no tlast on beat %0d", now, block_count - 1));
    else if (last)
      complete_block();
    if (last || block_count == BLOCK_BEATS)
      block_open = 1'b0;
  endfunction

  function automatic void check_vis(int now);
    bit valid = m_axis_vis_tvalid;
    bit ready = m_axis_vis_tready;

    if (!fabric_rst_n || !beat_since_reset) begin
      string moment = "in fabric reset";
      if (fabric_rst_n)
        moment = "before the first beat after fabric reset";
      if (valid && !fabric_rst_n)
        fail($sformatf("vis fabric cycle %0d: tvalid high in fabric reset", now));
      if (!valid && (m_axis_vis_tdata !== '0 || m_axis_vis_tlast !== 1'b0 || m_axis_vis_tuser !== '0))
        fail($sformatf("vis fabric cycle %0d: tdata %016h tlast %0d tuser %02h %s, expected zero", now,
                       m_axis_vis_tdata, m_axis_vis_tlast, m_axis_vis_tuser, moment));
    end
    if (!fabric_rst_n) begin
      beat_since_reset = 1'b0;
      if (block_open)
        block_open = 1'b0;
      if (any_beat)
        lost_owed = 1'b1;
      hold_armed = 1'b0;
      return;
    end

    // a beat offered and not taken must stay as it was
    if (hold_armed && !(valid && m_axis_vis_tdata == hold_data && m_axis_vis_tlast == hold_last
                        && m_axis_vis_tuser == hold_user))
      fail($sformatf("vis fabric cycle %0d: beat changed before it was taken (tvalid %0d)", now, valid));

    hold_armed = valid && !ready;
    if (hold_armed)
      held_cycles++;
    if (hold_armed && !rst_n)
      held_in_reset++;
    hold_data = m_axis_vis_tdata;
    hold_last = m_axis_vis_tlast;
    hold_user = m_axis_vis_tuser;

    if (valid)
      beat_since_reset = 1'b1;
    if (valid && ready)
      take_vis_beat(now);
  endfunction

  function automatic bit vis_finished();
    for (int k = vis_index; k < vis_entries.size(); k++)
      if (vis_strict || !vis_entries[k].cut)
        return 1'b0;
    return !block_open;
  endfunction

  function automatic bit beams_finished();
    return beam_index == beams.size() && second_due < cycle && read_cycles.size() == 0;
  endfunction

  // RESETS BETWEEN EDGES
  // A phased reset falls at its percentage of the period in its first cycle. Its domain's
  // outputs must be zero at once and still zero just before the next edge, and the other
  // domain's outputs must not move with it.
  int clk_edges = 0;
  int fabric_edges = 0;
  bit compute_asserting = 1'b0;
  bit fabric_asserting = 1'b0;
  int phased_resets = 0;
  int phased_fabric_resets = 0;

  always @(posedge clk)
    clk_edges++;

  always @(posedge fabric_clk)
    fabric_edges++;

  function automatic logic [34:0] beam_outputs();
    return {m_axis_beam_tvalid, m_axis_beam_tlast, m_axis_beam_tuser, m_axis_beam_tdata};
  endfunction

  function automatic logic [71:0] vis_outputs();
    return {m_axis_vis_tvalid, m_axis_vis_tlast, m_axis_vis_tuser, m_axis_vis_tdata};
  endfunction

  function automatic void check_beam_reset(int start, string moment);
    if (beam_outputs() !== '0)
      fail($sformatf("rst_n of cycle %0d at %0d%%, %s: beam %s, expected all zero", start, reset_phase[start],
                     moment, beat_text(m_axis_beam_tvalid, m_axis_beam_tdata, m_axis_beam_tlast,
                                       m_axis_beam_tuser)));
  endfunction

  function automatic void check_vis_reset(int start, string moment);
    if (vis_outputs() !== '0)
      fail($sformatf("fabric_rst_n of fabric cycle %0d at %0d%%, %s: vis %s, expected all zero", start,
                     fabric_reset_phase[start], moment,
                     $sformatf("tvalid %0d tdata %016h tlast %0d tuser %02h", m_axis_vis_tvalid, m_axis_vis_tdata,
                               m_axis_vis_tlast, m_axis_vis_tuser)));
  endfunction

  task automatic assert_compute_reset(int start);
    real edge_ns = $realtime;
    real next_edge_ns = edge_ns + clk_low_ns + clk_high_ns;
    compute_asserting = 1'b1;
    fork
      begin
        logic [71:0] vis_before;
        int fabric_before;
        #(period_ns * real'(reset_phase[start]) / 100.0);
        if (m_axis_beam_tvalid !== 1'b1)
          fail($sformatf("rst_n of cycle %0d at %0d%%: no beam beat on the port as it fell", start,
                         reset_phase[start]));
        vis_before = vis_outputs();
        fabric_before = fabric_edges;
        rst_n = 1'b0;
        #1ps;
        check_beam_reset(start, "as it fell");
        if (fabric_edges == fabric_before && vis_outputs() !== vis_before)
          fail($sformatf("rst_n of cycle %0d at %0d%%: vis outputs moved as it fell", start, reset_phase[start]));
        phased_resets++;
        compute_asserting = 1'b0;
        #(next_edge_ns - 0.01 - $realtime);
        check_beam_reset(start, "before the next edge");
      end
    join_none
  endtask

  task automatic assert_fabric_reset(int start);
    real edge_ns = $realtime;
    fabric_asserting = 1'b1;
    fork
      begin
        logic [34:0] beam_before;
        int clk_before;
        #(fabric_period_ns * real'(fabric_reset_phase[start]) / 100.0);
        if (m_axis_vis_tvalid !== 1'b1)
          fail($sformatf("fabric_rst_n of fabric cycle %0d at %0d%%: no vis beat on the port as it fell", start,
                         fabric_reset_phase[start]));
        beam_before = beam_outputs();
        clk_before = clk_edges;
        fabric_rst_n = 1'b0;
        #1ps;
        check_vis_reset(start, "as it fell");
        if (clk_edges == clk_before && beam_outputs() !== beam_before)
          fail($sformatf("fabric_rst_n of fabric cycle %0d at %0d%%: beam outputs moved as it fell", start,
                         fabric_reset_phase[start]));
        phased_fabric_resets++;
        fabric_asserting = 1'b0;
        #(edge_ns + fabric_period_ns - 0.01 - $realtime);
        check_vis_reset(start, "before the next edge");
      end
    join_none
  endtask

  // STIMULUS AND CHECKS
  real drive_delay_ns;
  real fabric_drive_delay_ns;

  initial begin : compute_side
    wait (case_ready);
    drive_delay_ns = period_ns / 5.0;
    #1ps;
    rst_n = !in_spans(reset_spans, 0);
    forever begin
      @(posedge clk);
      cycle++;
      if (reset_phase.exists(cycle))
        assert_compute_reset(cycle);
      #(drive_delay_ns);
      drive_compute(cycle);
      track_reads(cycle);
      @(negedge clk);
      // a reset due later in this cycle is judged with its outputs
      wait (!compute_asserting);
      if (cycle >= check_from)
        check_beams(cycle);
    end
  end

  initial begin : fabric_side
    wait (case_ready);
    fabric_drive_delay_ns = fabric_period_ns / 5.0;
    #1ps;
    fabric_rst_n = !in_spans(fabric_reset_spans, 0);
    forever begin
      @(posedge fabric_clk);
      fabric_cycle++;
      if (fabric_reset_phase.exists(fabric_cycle))
        assert_fabric_reset(fabric_cycle);
      #(fabric_drive_delay_ns);
      drive_fabric(fabric_cycle);
      @(negedge fabric_clk);
      wait (!fabric_asserting);
      if (fabric_cycle >= fabric_check_from)
        check_vis(fabric_cycle);
    end
  end

  // FIGURES
  function automatic real sustained_interval(output int sets);
    int best_first = 0;
    int best_count = 0;
    int smallest = 1 << 30;
    int run_first = 0;
    sets = 0;
    if (set_cycles.size() < 2)
      return 0.0;
    for (int i = 1; i < set_cycles.size(); i++)
      if (set_cycles[i] - set_cycles[i - 1] < smallest)
        smallest = set_cycles[i] - set_cycles[i - 1];
    // a gap over twice the closest spacing ends a sustained run
    for (int i = 1; i <= set_cycles.size(); i++) begin
      if (i == set_cycles.size() || set_cycles[i] - set_cycles[i - 1] > 2 * smallest) begin
        if (i - run_first > best_count) begin
          best_count = i - run_first;
          best_first = run_first;
        end
        run_first = i;
      end
    end
    sets = best_count;
    if (best_count < 2)
      return 0.0;
    return real'(set_cycles[best_first + best_count - 1] - set_cycles[best_first]) / real'(best_count - 1);
  endfunction

  function automatic void report_figures();
    int sets;
    real interval = sustained_interval(sets);
    bit is_workload = case_name == "workload";
    if (want_interval || is_workload) begin
      if (sets < 2) begin
        fail("set_interval_cycles: fewer than two beam sets in a sustained run");
      end else begin
        $display("FIGURE set_interval_cycles %0.3f", interval);
        $display("set interval over %0d sets", sets);
        if (want_interval && (interval > expect_interval + 0.0005 || interval < expect_interval - 0.0005))
          fail($sformatf("set_interval_cycles %0.3f, expected %0.3f", interval, expect_interval));
      end
    end
    if (want_latency || is_workload) begin
      if (latency_first < 0) begin
        fail("beam_latency_cycles: no beam set seen");
      end else begin
        $display("FIGURE beam_latency_cycles %0d", latency_max);
        if (want_latency && latency_max != expect_latency)
          fail($sformatf("beam_latency_cycles %0d, expected %0d", latency_max, expect_latency));
      end
    end
  endfunction

  // RUN CONTROL
  bit case_ready = 1'b0;
  bit finished = 1'b0;

  function automatic void finish_run(string stop_reason);
    if (finished)
      return;
    finished = 1'b1;
    if (stop_reason != "")
      fail(stop_reason);
    report_figures();

    // outputs still owed
    if (beam_index < beams.size())
      fail($sformatf("beam set of cycle %0d not reached (%0d of %0d sets checked)", beams[beam_index].cycle,
                     beam_index, beams.size()));
    if (read_cycles.size() > 0)
      fail($sformatf("read of cycle %0d gave no beam set", read_cycles[0]));
    if (block_open)
      fail($sformatf("vis block of channel %0d left open after %0d beats", block_channel, block_count));
    for (int k = vis_index; k < vis_entries.size(); k++)
      if (vis_strict || !vis_entries[k].cut) begin
        fail($sformatf("vis seq %0d (%s) not seen", vis_entries[k].seq, vis_entries[k].cut ? "cut" : "block"));
        break;
      end
    if (cuts_seen < cuts_wanted)
      fail($sformatf("%0d vis cut beats seen, at least %0d expected", cuts_seen, cuts_wanted));
    if (blocks_seen < blocks_wanted)
      fail($sformatf("%0d vis blocks matched, at least %0d expected", blocks_seen, blocks_wanted));
    if (beams_seen == 0 && blocks_seen == 0)
      fail("no beam set and no vis block was checked");
    if (phased_resets != reset_phase.num() || phased_fabric_resets != fabric_reset_phase.num())
      fail($sformatf("%0d of %0d phased rst_n and %0d of %0d phased fabric_rst_n asserted", phased_resets,
                     reset_phase.num(), phased_fabric_resets, fabric_reset_phase.num()));

    $display("case %s, %0d cycles: beam sets %0d of %0d (%0d optional missing, %0d split by rst_n)", case_name,
             cycle, beams_seen + splits_seen, beams.size(), optional_missing, splits_seen);
    $display("vis blocks %0d of %0d (%0d skipped), cut beats %0d (%0d checked against their block)", blocks_seen,
             vis_blocks_listed, blocks_skipped, cuts_seen, prefixes_checked);
    $display("vis beats held %0d cycles (%0d in rst_n)", held_cycles, held_in_reset);
    if (reset_phase.num() + fabric_reset_phase.num() > 0)
      $display("resets between edges: rst_n %0d, fabric_rst_n %0d", phased_resets, phased_fabric_resets);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
    $finish;
  endfunction

  initial begin : control
    string case_root;
    int quiet_until;
    if (!$value$plusargs("case_root=%s", case_root))
      case_root = "tests/cases";
    if (!$value$plusargs("case=%s", case_name))
      fail("no +case= given");
    case_dir = {case_root, "/", case_name};
    if (errors == 0) begin
      read_stim({case_dir, "/stim.txt"});
      read_beams({case_dir, "/beams.txt"});
      read_vis({case_dir, "/vis.txt"});
      read_figures({case_dir, "/figures.txt"});
      read_phases({case_dir, "/phases.txt"});
    end
    if (errors > 0) begin
      $display("BENCH FAIL case %s not read: %s", case_name, first_error);
      $finish;
    end else begin
      // outputs are judged only once each reset has acted
      check_from = reset_spans[0].start;
      fabric_check_from = fabric_reset_spans[0].start;
      case_ready = 1'b1;

      wait (cycle == end_cycle);
      while (cycle < end_cycle + DRAIN_CYCLES && !(beams_finished() && vis_finished()))
        @(posedge clk);
      quiet_until = cycle + QUIET_CYCLES;
      while (cycle < quiet_until)
        @(posedge clk);
      @(negedge clk);
      #1ps;
      finish_run("");
    end
  end

  initial begin : watchdog
    wait (case_ready);
    #(real'(end_cycle + DRAIN_CYCLES + QUIET_CYCLES + 1000) * period_ns);
    finish_run("watchdog expired");
  end

endmodule
