// ============================================================================
// das_top_tb.sv -- self-checking testbench of das_top
// ============================================================================

`timescale 1ns/1ps

module das_top_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int  FIBERS       = 4;
  localparam int  NODES        = 5;
  localparam int  TOP_NODE     = 4;
  localparam int  RING_DELAY   = 2 * NODES;
  localparam int  DRAIN_LINES  = 3000;
  localparam int  ERRORS_SHOWN = 20;
  localparam int  ERROR_TAIL   = 100;
  localparam int  SETTLE_LINES = 32;
  localparam int  TEST_DRAIN   = 64;
  localparam real RING_PERIOD  = 40.2;

  // Ring edges start off the 200 ps grid on which every clk event lies, so
  // that no ring edge ever meets a clk edge or a line change in the same step.
  localparam real RING_START   = 13.37;

  typedef struct packed {
    logic        pulse;
    logic [31:0] phase;
    int          line;
  } beat_t;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;
  logic [3:0]   smp_valid = '0;
  logic [3:0]   smp_pulse = '0;
  logic [55:0]  smp_iq [FIBERS] = '{default: '0};
  logic [231:0] raw_in = '0;
  logic [7:0]   ring_in_data = '0;
  logic         ring_in_frame = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [9:0]   scan_in = '0;

  logic [3:0]   res_valid;
  logic [3:0]   res_pulse;
  logic [31:0]  res_phase [FIBERS];
  logic [231:0] raw_out;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;
  logic [9:0]   scan_out;

  das_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .smp0_valid     (smp_valid[0]),
    .smp0_pulse     (smp_pulse[0]),
    .smp0_iq        (smp_iq[0]),
    .smp1_valid     (smp_valid[1]),
    .smp1_pulse     (smp_pulse[1]),
    .smp1_iq        (smp_iq[1]),
    .smp2_valid     (smp_valid[2]),
    .smp2_pulse     (smp_pulse[2]),
    .smp2_iq        (smp_iq[2]),
    .smp3_valid     (smp_valid[3]),
    .smp3_pulse     (smp_pulse[3]),
    .smp3_iq        (smp_iq[3]),
    .raw_in         (raw_in),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .res0_valid     (res_valid[0]),
    .res0_pulse     (res_pulse[0]),
    .res0_phase     (res_phase[0]),
    .res1_valid     (res_valid[1]),
    .res1_pulse     (res_pulse[1]),
    .res1_phase     (res_phase[1]),
    .res2_valid     (res_valid[2]),
    .res2_pulse     (res_pulse[2]),
    .res2_phase     (res_phase[2]),
    .res3_valid     (res_valid[3]),
    .res3_pulse     (res_pulse[3]),
    .res3_phase     (res_phase[3]),
    .raw_out        (raw_out),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================

  real    clk_period = 8.0;
  string  case_name = "";
  string  case_dir = "";
  string  test_name = "";
  string  own_tests [$];
  bit     own_run = 1'b0;
  bit     measure = 1'b0;
  int     case_lines = 0;
  int     stimulus_file = 0;

  // A case replayed inside an own test starts at line case_base. Its files
  // give lines from 0, so every line read is moved by case_base.
  int     case_base = 0;
  bit     replaying = 1'b0;
  bit     files_ready = 1'b0;

  int     applied_line = -1;
  longint ring_count = 0;

  int     errors = 0;
  string  first_error = "";
  bit     finished = 1'b0;

  // ==========================================================================
  // Errors and verdict
  // ==========================================================================

  function automatic void fail(input string text);
    if (errors < ERRORS_SHOWN)
      $display("ERROR at line %0d, %.1f ns: %s", applied_line, $realtime, text);
    if (errors == 0)
      first_error = text;
    errors++;
    if (errors >= ERRORS_SHOWN)
      finish_run();
  endfunction

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("ring frames: %0d sent to return, %0d returned, %0d dropped by a ring reset", ring_sent, ring_received,
             ring_dropped);
    for (int fiber = 0; fiber < FIBERS; fiber++)
      $display("fiber %0d: %0d of %0d beats judged, %0d ignored around test mode", fiber, beats_seen[fiber],
               expected_count[fiber], beats_ignored[fiber]);
    if (errors == 0 && measure)
      print_figure();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, the first: %s", errors, first_error);
    $finish;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    wait (files_ready);
    forever begin
      #(clk_period / 2.0) clk = 1'b1;
      #(clk_period / 2.0) clk = 1'b0;
    end
  end

  initial begin
    #(RING_START);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0) ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  always @(posedge ring_clk)
    ring_count <= ring_count + 1;

  // ==========================================================================
  // Case files
  // ==========================================================================

  // Comment lines (# or //) and blank lines carry no data. The carriage
  // return is given by its code, because \r is no escape of the standard and
  // the simulator reads it as the letter r.
  function automatic bit data_line(inout string text);
    while (text.len() > 0 && (text[text.len() - 1] == "\n" || text[text.len() - 1] == 8'd13
                              || text[text.len() - 1] == " " || text[text.len() - 1] == "\t"))
      text = text.substr(0, text.len() - 2);
    while (text.len() > 0 && (text[0] == " " || text[0] == "\t"))
      text = text.substr(1, text.len() - 1);
    if (text.len() == 0 || text[0] == "#")
      return 1'b0;
    return !(text.len() >= 2 && text[0] == "/" && text[1] == "/");
  endfunction

  function automatic int open_case_file(input string name);
    int handle;
    handle = $fopen({case_dir, "/", name}, "r");
    if (handle == 0)
      fail($sformatf("cannot open %s/%s", case_dir, name));
    return handle;
  endfunction

  task automatic read_case_settings();
    int    handle;
    int    value;
    bit    have_lines;
    string text;
    have_lines = 1'b0;
    handle = open_case_file("case.txt");
    if (handle == 0)
      return;
    while ($fgets(text, handle) > 0) begin
      if (!data_line(text))
        continue;
      if ($sscanf(text, "lines=%d", value) == 1) begin
        case_lines = value;
        have_lines = 1'b1;
      end else if ($sscanf(text, "measure=%d", value) == 1) begin
        measure = value != 0;
      end else if (text.len() >= 6 && text.substr(0, 5) == "about=") begin
        $display("case %s: %s", case_name, text.substr(6, text.len() - 1));
      end
    end
    $fclose(handle);
    if (!have_lines)
      fail("case.txt gives no lines=");
  endtask

  // Expected beats of each fiber, in order
  beat_t expected [FIBERS][$];
  int    expected_count [FIBERS] = '{default: 0};

  task automatic read_expected();
    int          handle;
    int          pulse;
    int          line;
    int          number;
    logic [31:0] phase;
    string       text;
    for (int fiber = 0; fiber < FIBERS; fiber++) begin
      handle = open_case_file($sformatf("expect_f%0d.txt", fiber));
      if (handle == 0)
        continue;
      number = 0;
      while ($fgets(text, handle) > 0) begin
        if (!data_line(text))
          continue;
        number++;
        if ($sscanf(text, "%d %h %d", pulse, phase, line) != 3 || pulse > 1 || pulse < 0) begin
          fail($sformatf("expect_f%0d.txt beat %0d unreadable: %s", fiber, number, text));
          break;
        end
        expected[fiber].push_back('{pulse[0], phase, case_base + line});
        expected_count[fiber]++;
      end
      $fclose(handle);
    end
  endtask

  // Ring commands of the case
  int          command_line [$];
  logic [7:0]  command_hop [$];
  logic [6:0]  command_address [$];
  logic [7:0]  command_data [$];
  bit          command_write [$];

  task automatic read_ring_commands();
    int         handle;
    int         line;
    int         number;
    logic [7:0] hop;
    logic [7:0] address;
    logic [7:0] data;
    byte        kind;
    string      text;
    handle = open_case_file("ring.txt");
    if (handle == 0)
      return;
    number = 0;
    while ($fgets(text, handle) > 0) begin
      if (!data_line(text))
        continue;
      number++;
      if ($sscanf(text, "%d %h %h %h %c", line, hop, address, data, kind) != 5
          || (kind != "w" && kind != "r") || address > 8'h7F) begin
        fail($sformatf("ring.txt command %0d unreadable: %s", number, text));
        break;
      end
      command_line.push_back(case_base + line);
      command_hop.push_back(hop);
      command_address.push_back(address[6:0]);
      command_data.push_back(data);
      command_write.push_back(kind == "w");
    end
    $fclose(handle);
  endtask

  // One stimulus line a call; lines past the case are idle.
  function automatic logic [235:0] stimulus_line(input int line);
    string        text;
    logic [235:0] bits;
    bits = '0;
    if (stimulus_file == 0)
      return bits;
    if (line >= case_lines) begin
      while ($fgets(text, stimulus_file) > 0)
        if (data_line(text)) begin
          fail($sformatf("stimulus.hex has more than the %0d lines of case.txt", case_lines));
          break;
        end
      $fclose(stimulus_file);
      stimulus_file = 0;
      return bits;
    end
    forever begin
      if ($fgets(text, stimulus_file) <= 0) begin
        fail($sformatf("stimulus.hex ends before line %0d of %0d", line, case_lines));
        $fclose(stimulus_file);
        stimulus_file = 0;
        return '0;
      end
      if (data_line(text))
        break;
    end
    if (text.len() != 59 || $sscanf(text, "%h", bits) != 1 || bits[235] || bits[234] && !own_run)
      fail($sformatf("stimulus.hex line %0d is not 59 hex digits with bit 235%s at 0: %s", line,
                     own_run ? "" : " and 234", text));
    return bits;
  endfunction

  // ==========================================================================
  // Line driver
  // ==========================================================================

  // Inputs of the testbench's own runs, set by their sequences
  bit           hold_core_reset = 1'b0;
  bit           hold_ring_reset = 1'b0;
  bit           hold_test_mode = 1'b0;
  logic [231:0] test_samples = '0;

  logic [231:0] raw_history [3] = '{default: '0};

  function automatic logic [63:0] mix(input logic [63:0] seed);
    logic [63:0] value;
    value = seed + 64'h9E37_79B9_7F4A_7C15;
    value = (value ^ (value >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    value = (value ^ (value >> 27)) * 64'h94D0_49BB_1331_11EB;
    return value ^ (value >> 31);
  endfunction

  function automatic logic [231:0] raw_pattern(input int line);
    logic [255:0] bits;
    for (int part = 0; part < 4; part++)
      bits[64 * part +: 64] = mix({30'd0, line[31:0], part[1:0]});
    return bits[231:0];
  endfunction

  task automatic apply_line(input int line, input logic [235:0] bits);
    for (int fiber = 0; fiber < FIBERS; fiber++) begin
      smp_iq[fiber]    = bits[58 * fiber +: 56];
      smp_pulse[fiber] = bits[58 * fiber + 56];
      smp_valid[fiber] = bits[58 * fiber + 57];
    end
    rst_n      = !bits[232];
    ring_rst_n = !bits[233];
    test_mode  = bits[234];
    raw_in     = raw_pattern(line);
    raw_history[line % 3] = raw_in;
  endtask

  // Line i is applied a quarter period after edge i - 1 and sampled at edge i.
  initial begin
    wait (files_ready);
    forever begin
      if (applied_line >= 0) begin
        @(posedge clk);
        #(clk_period / 4.0);
      end
      if (own_run && !(replaying && applied_line + 1 >= case_base))
        apply_line(applied_line + 1, {1'b0, hold_test_mode, hold_ring_reset, hold_core_reset, test_samples});
      else
        apply_line(applied_line + 1, stimulus_line(applied_line + 1 - case_base));
      applied_line++;
    end
  end

  // ==========================================================================
  // Core checks at each edge
  // ==========================================================================

  // Outputs are sampled at the falling edge and credited to the next rising
  // edge, after a reset asserted for that line has already acted.
  bit          core_reset_seen = 1'b0;
  bit          latency_known = 1'b0;
  int          latency = 0;
  int          beats_seen [FIBERS] = '{default: 0};

  // Results are not defined while test_mode is high and until the datapath
  // has drained after it falls.
  int          test_mode_line = -TEST_DRAIN - 1;
  int          beats_ignored [FIBERS] = '{default: 0};

  // Throughput window
  int          window_beats [FIBERS] = '{default: 0};
  int          window_cycles [FIBERS] = '{default: 0};
  int          burst_first [FIBERS] = '{default: -1};
  int          burst_last [FIBERS] = '{default: -1};

  function automatic string beat_text(input logic pulse, input logic [31:0] phase);
    return $sformatf("pulse %0d phase %08h", pulse, phase);
  endfunction

  function automatic void check_raw(input int sample_edge);
    logic [231:0] sent;
    if (sample_edge < 2)
      return;
    sent = raw_history[(sample_edge - 2) % 3];
    if (raw_out !== sent)
      fail($sformatf("raw_out at edge %0d is not raw_in of line %0d: bits %h differ",
                     sample_edge, sample_edge - 2, raw_out ^ sent));
  endfunction

  function automatic void count_beat(input int fiber, input int sample_edge, input logic pulse);
    if (pulse || burst_first[fiber] < 0) begin
      close_burst(fiber);
      burst_first[fiber] = sample_edge;
    end
    burst_last[fiber] = sample_edge;
    window_beats[fiber]++;
  endfunction

  function automatic void close_burst(input int fiber);
    if (burst_first[fiber] >= 0)
      window_cycles[fiber] += burst_last[fiber] - burst_first[fiber] + 1;
    burst_first[fiber] = -1;
  endfunction

  function automatic void check_beat(input int fiber, input int sample_edge);
    beat_t want;
    int    index;
    index = beats_seen[fiber];
    if (expected[fiber].size() == 0) begin
      fail($sformatf("fiber %0d: unexpected beat %0d at edge %0d (%s), all %0d expected beats have come",
                     fiber, index, sample_edge, beat_text(res_pulse[fiber], res_phase[fiber]),
                     expected_count[fiber]));
      return;
    end
    want = expected[fiber][0];
    if (latency_known && sample_edge < want.line + latency) begin
      fail($sformatf("fiber %0d: unexpected beat at edge %0d (%s); the next expected beat %0d (line %0d) is due at edge %0d",
                     fiber, sample_edge, beat_text(res_pulse[fiber], res_phase[fiber]), index, want.line,
                     want.line + latency));
      return;
    end
    void'(expected[fiber].pop_front());
    beats_seen[fiber]++;
    if (!latency_known) begin
      latency_known = 1'b1;
      latency = sample_edge - want.line;
      $display("latency %0d cycles, from the first beat (fiber %0d, line %0d)", latency, fiber, want.line);
      if (latency <= 0)
        fail($sformatf("fiber %0d: first beat at edge %0d is not later than its line %0d",
                       fiber, sample_edge, want.line));
    end
    if (sample_edge - want.line != latency)
      fail($sformatf("fiber %0d beat %0d (line %0d): came at edge %0d, latency %0d, not %0d (%s)",
                     fiber, index, want.line, sample_edge, sample_edge - want.line, latency,
                     beat_text(res_pulse[fiber], res_phase[fiber])));
    else if (res_pulse[fiber] !== want.pulse || res_phase[fiber] !== want.phase)
      fail($sformatf("fiber %0d beat %0d (line %0d) at edge %0d: expected %s, got %s",
                     fiber, index, want.line, sample_edge, beat_text(want.pulse, want.phase),
                     beat_text(res_pulse[fiber], res_phase[fiber])));
    count_beat(fiber, sample_edge, res_pulse[fiber]);
  endfunction

  function automatic void check_missing(input int fiber, input int sample_edge);
    beat_t want;
    if (expected[fiber].size() == 0)
      return;
    want = expected[fiber][0];
    if (latency_known && sample_edge > want.line + latency
        || !latency_known && sample_edge > want.line + DRAIN_LINES) begin
      fail($sformatf("fiber %0d beat %0d (line %0d, %s) did not come by edge %0d",
                     fiber, beats_seen[fiber], want.line, beat_text(want.pulse, want.phase), sample_edge));
      void'(expected[fiber].pop_front());
      beats_seen[fiber]++;
    end
  endfunction

  always @(negedge clk) begin
    if (files_ready && applied_line >= 0 && !finished) begin
      check_raw(applied_line);
      if (!rst_n)
        core_reset_seen = 1'b1;
      if (test_mode)
        test_mode_line = applied_line;
      if (core_reset_seen) begin
        for (int fiber = 0; fiber < FIBERS; fiber++) begin
          if (!rst_n) begin
            if (res_valid[fiber])
              fail($sformatf("fiber %0d: res%0d_valid high at edge %0d during a core reset",
                             fiber, fiber, applied_line));
            close_burst(fiber);
          end else if (applied_line <= test_mode_line + TEST_DRAIN) begin
            if (res_valid[fiber])
              beats_ignored[fiber]++;
          end else if (res_valid[fiber]) begin
            check_beat(fiber, applied_line);
          end else begin
            check_missing(fiber, applied_line);
          end
        end
      end
    end
  end

  // ==========================================================================
  // Ring transport
  // ==========================================================================

  // Every frame sent leaves an expectation: its bytes at ring_out, a mask of
  // the bits judged, and the ring edge at which its first byte entered.
  logic [7:0]  ring_bytes [$];
  logic [7:0]  ring_masks [$];
  int          ring_lengths [$];
  longint      ring_edges [$];
  string       ring_labels [$];
  int          ring_sent = 0;
  int          ring_received = 0;
  int          ring_judged = 0;
  bit          ring_sending = 1'b0;

  localparam int KEPT        = 0;
  localparam int UNDER_RESET = 1;
  localparam int CUT         = 2;

  // Edge k of the last ring reset release is the first ring edge that
  // samples ring_rst_n high. The first byte accepted is the one at edge k + 2.
  bit     ring_reset_pending = 1'b0;
  longint ring_release_edge = 0;
  int     ring_dropped = 0;

  always @(negedge ring_rst_n)
    ring_reset_pending = 1'b1;

  always @(posedge ring_clk)
    if (ring_rst_n && ring_reset_pending) begin
      ring_reset_pending = 1'b0;
      ring_release_edge  = ring_count + 1;
    end

  task automatic send_frame(input logic [7:0] frame [$], input logic [7:0] out [$],
                            input logic [7:0] mask [$], input int fate, input string label);
    longint arrival;
    ring_sending = 1'b1;
    for (int index = 0; index < frame.size(); index++) begin
      @(posedge ring_clk);
      #(RING_PERIOD / 4.0);
      arrival = ring_count + 1;
      if (fate == KEPT && (!ring_rst_n || ring_reset_pending || arrival < ring_release_edge + 2))
        fail($sformatf("%s: byte %0d reaches the ring at edge %0d, before the ring accepts bytes (edge %0d)",
                       label, index, arrival, ring_release_edge + 2));
      if (fate == UNDER_RESET && ring_rst_n)
        fail($sformatf("%s: byte %0d is sent after the ring reset ends, so its outcome is not defined", label, index));
      if (index == 0 && fate != KEPT)
        ring_dropped++;
      if (index == 0 && fate == KEPT) begin
        foreach (out[byte_index]) begin
          ring_bytes.push_back(out[byte_index]);
          ring_masks.push_back(mask[byte_index]);
        end
        ring_lengths.push_back(out.size());
        ring_edges.push_back(ring_count + 1);
        ring_labels.push_back(label);
        ring_sent++;
      end
      ring_in_frame = 1'b1;
      ring_in_data  = frame[index];
    end
    @(posedge ring_clk);
    #(RING_PERIOD / 4.0);
    if (fate == UNDER_RESET && ring_rst_n)
      fail($sformatf("%s: the ring reset ends before the frame does, so its outcome is not defined", label));
    ring_in_frame = 1'b0;
    ring_in_data  = 8'h00;
    ring_sending  = 1'b0;
  endtask

  function automatic string bytes_text(input logic [7:0] frame [$]);
    string text;
    text = "";
    foreach (frame[index]) begin
      if (index > 0)
        text = {text, " "};
      text = {text, $sformatf("%02h", frame[index])};
    end
    return text;
  endfunction

  bit          ring_reset_seen = 1'b0;
  bit          ring_in_progress = 1'b0;
  longint      ring_out_edge = 0;
  logic [7:0]  ring_collected [$];

  function automatic void compare_frame();
    logic [7:0] want [$];
    logic [7:0] mask [$];
    int         length;
    longint     entered;
    string      label;
    bit         differs;
    if (ring_lengths.size() == 0) begin
      fail($sformatf("unexpected frame at ring_out, ring edge %0d: %s", ring_out_edge, bytes_text(ring_collected)));
      return;
    end
    length  = ring_lengths.pop_front();
    entered = ring_edges.pop_front();
    label   = ring_labels.pop_front();
    for (int index = 0; index < length; index++) begin
      want.push_back(ring_bytes.pop_front());
      mask.push_back(ring_masks.pop_front());
    end
    ring_received++;
    ring_judged++;
    differs = ring_collected.size() != length;
    for (int index = 0; index < length && !differs; index++)
      differs = ((ring_collected[index] ^ want[index]) & mask[index]) != 0;
    if (differs)
      fail($sformatf("ring frame %0d (%s): expected %s, got %s", ring_judged, label,
                     bytes_text(want), bytes_text(ring_collected)));
    else if (ring_out_edge - entered != RING_DELAY)
      fail($sformatf("ring frame %0d (%s): left %0d ring cycles after it entered, not %0d", ring_judged,
                     label, ring_out_edge - entered, RING_DELAY));
  endfunction

  always @(negedge ring_clk) begin
    if (files_ready && !finished) begin
      if (!ring_rst_n)
        ring_reset_seen = 1'b1;
      if (ring_reset_seen) begin
        if (!ring_rst_n && ring_out_frame)
          fail("ring_out_frame high during a ring reset");
        if (!ring_out_frame && ring_out_data != 8'h00)
          fail($sformatf("ring_out_data %02h between frames, not 00", ring_out_data));
        if (ring_out_frame) begin
          if (!ring_in_progress) begin
            ring_out_edge = ring_count + 1;
            ring_collected.delete();
          end
          ring_collected.push_back(ring_out_data);
        end else if (ring_in_progress) begin
          compare_frame();
        end
        ring_in_progress = ring_out_frame;
        if (!ring_in_progress && ring_edges.size() > 0 && ring_count + 1 > ring_edges[0] + 2 * RING_DELAY) begin
          fail($sformatf("ring frame %0d (%s) did not come back", ring_judged + 1, ring_labels[0]));
          for (int index = 0; index < ring_lengths[0]; index++) begin
            void'(ring_bytes.pop_front());
            void'(ring_masks.pop_front());
          end
          void'(ring_lengths.pop_front());
          void'(ring_edges.pop_front());
          void'(ring_labels.pop_front());
          ring_judged++;
        end
      end
    end
  end

  function automatic bit ring_quiet();
    return !ring_sending && !ring_in_progress && ring_lengths.size() == 0;
  endfunction

  // ==========================================================================
  // Ring commands of a case
  // ==========================================================================

  // A read goes out with the complement of the value expected back, so a
  // target that leaves byte 2 alone cannot pass. A frame sent while the ring
  // is in reset must not come back.
  int commands_sent = 0;

  task automatic send_case_commands();
    logic [7:0] frame [$];
    logic [7:0] out [$];
    logic [7:0] mask [$];
    int         fate;
    for (int index = 0; index < command_line.size(); index++) begin
      wait (applied_line >= command_line[index]);
      if (!ring_reset_seen)
        fail($sformatf("ring.txt command %0d at line %0d is sent before the first ring reset",
                       index + 1, command_line[index] - case_base));
      fate = ring_rst_n ? KEPT : UNDER_RESET;
      frame = '{command_hop[index], {command_write[index], command_address[index]},
                command_write[index] || command_hop[index] >= NODES ? command_data[index] : ~command_data[index]};
      out  = '{command_hop[index] - 8'(NODES), frame[1], command_data[index]};
      mask = '{8'hFF, 8'hFF, 8'hFF};
      send_frame(frame, out, mask, fate,
                 $sformatf("ring.txt line %0d: %s", command_line[index] - case_base, bytes_text(frame)));
      commands_sent++;
    end
  endtask

  // ==========================================================================
  // Register model of the ring run
  // ==========================================================================

  logic [7:0] register_value [NODES][128];
  logic [7:0] status_value [NODES] = '{default: '0};
  logic [7:0] status_mask [NODES] = '{default: 8'hFF};
  bit         frame_error [NODES] = '{default: 1'b0};

  function automatic logic [7:0] register_mask(input int node, input int address);
    if (node < TOP_NODE) begin
      case (address)
        0:       return 8'h1F;
        1:       return 8'h03;
        2:       return 8'hFF;
        3:       return 8'h03;
        4:       return 8'h0F;
        default: return 8'h00;
      endcase
    end
    if (address >= 'h10 && address < 'h20) begin
      case (address % 4)
        0:       return 8'hFF;
        1:       return 8'h03;
        2:       return 8'h87;
        default: return 8'h00;
      endcase
    end
    return 8'h00;
  endfunction

  function automatic logic [7:0] register_reset(input int node, input int address);
    if (node < TOP_NODE && address == 2)
      return 8'hFF;
    if (node < TOP_NODE && address == 3)
      return 8'h03;
    if (node < TOP_NODE && address == 4)
      return 8'h04;
    return 8'h00;
  endfunction

  function automatic logic [7:0] read_value(input int node, input int address);
    if (address == 5)
      return status_value[node] | {5'b00000, frame_error[node], 2'b00};
    if (address == 7)
      return node == TOP_NODE ? 8'hD0 : 8'hD1;
    return register_value[node][address] & register_mask(node, address);
  endfunction

  task automatic reset_registers();
    for (int node = 0; node < NODES; node++)
      for (int address = 0; address < 128; address++)
        register_value[node][address] = register_reset(node, address);
    frame_error = '{default: 1'b0};
  endtask

  // The model follows every frame as the target would, in the order sent.
  // A frame of the wrong length raises FRAME_ERROR at every node it passes,
  // once it has ended, so a read inside it still returns the flag as it was.
  task automatic ring_frame(input logic [7:0] frame [$], input string label, input bit dropped = 1'b0);
    logic [7:0] out [$];
    logic [7:0] mask [$];
    int         node;
    int         address;
    out = frame;
    foreach (frame[index])
      mask.push_back(8'hFF);
    out[0] = frame[0] - 8'(NODES);
    node   = frame[0];
    if (!dropped && frame.size() >= 2 && node < NODES) begin
      address = frame[1][6:0];
      if (!frame[1][7] && frame.size() >= 3) begin
        out[2]  = read_value(node, address);
        mask[2] = address == 5 ? status_mask[node] : 8'hFF;
      end
      if (frame[1][7] && frame.size() == 3 && register_mask(node, address) != 0)
        register_value[node][address] = frame[2];
      if (frame[1][7] && frame.size() == 3 && address == 5 && frame[2][2])
        frame_error[node] = 1'b0;
    end
    if (!dropped && frame.size() != 3)
      frame_error = '{default: 1'b1};
    send_frame(frame, out, mask, dropped ? CUT : KEPT, label);
  endtask

  task automatic ring_read(input int node, input int address);
    ring_frame('{8'(node), 8'(address), 8'h5A ^ 8'(address)},
               $sformatf("read node %0d address %02h", node, address));
  endtask

  task automatic ring_write(input int node, input int address, input logic [7:0] data);
    ring_frame('{8'(node), 8'h80 | 8'(address), data},
               $sformatf("write node %0d address %02h data %02h", node, address, data));
  endtask

  task automatic read_node(input int node);
    for (int address = 0; address < 8; address++)
      ring_read(node, address);
    if (node == TOP_NODE)
      for (int address = 'h10; address < 'h20; address++)
        ring_read(node, address);
    ring_read(node, 'h7F);
  endtask

  task automatic read_all_nodes();
    for (int node = 0; node < NODES; node++)
      read_node(node);
  endtask

  task automatic write_node(input int node, input int round);
    logic [7:0] data;
    for (int address = 0; address < 128; address++) begin
      if (register_mask(node, address) == 0)
        continue;
      case (round)
        0:       data = 8'hFF;
        1:       data = 8'h00;
        default: data = 8'h35 + 8'(37 * node) + 8'(11 * address);
      endcase
      ring_write(node, address, data);
    end
  endtask

  task automatic wait_ring_quiet();
    while (!ring_quiet())
      @(posedge ring_clk);
  endtask

  task automatic ring_wait(input int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  task automatic core_lines(input int count);
    int target;
    target = applied_line + count;
    wait (applied_line >= target);
  endtask

  task automatic clear_status();
    status_value = '{default: '0};
    status_mask  = '{default: 8'hFF};
  endtask

  // ==========================================================================
  // Ring run
  // ==========================================================================

  // Two pulse starts 10 beats apart on fibers 1 and 3; the second is ignored
  // and sets SHORT_PULSE. The first pulse after reset only primes, so no beat
  // may come out.
  task automatic short_pulses();
    logic [55:0] iq;
    logic [63:0] noise;
    for (int beat = 0; beat < 40; beat++) begin
      test_samples = '0;
      for (int fiber = 1; fiber < FIBERS; fiber += 2) begin
        noise = mix(64'(beat * 4 + fiber));
        iq = noise[55:0];
        test_samples[58 * fiber +: 58] = {1'b1, beat == 0 || beat == 10, iq};
      end
      core_lines(1);
    end
    test_samples = '0;
    core_lines(1);
  endtask

  task automatic ring_reset_lines(input int count);
    hold_ring_reset = 1'b1;
    core_lines(count);
    hold_ring_reset = 1'b0;
    wait (ring_rst_n);
  endtask

  task automatic ring_sequence();
    logic [7:0] long_frame [$];

    // Start, both domains in reset
    reset_registers();
    hold_core_reset = 1'b1;
    hold_ring_reset = 1'b1;
    core_lines(12);
    hold_core_reset = 1'b0;
    hold_ring_reset = 1'b0;
    ring_wait(60);

    // ID, STATUS and reset values of every node
    for (int node = 0; node < NODES; node++) begin
      ring_read(node, 7);
      ring_read(node, 5);
    end
    read_all_nodes();

    // SHORT_PULSE on fibers 1 and 3
    short_pulses();
    ring_wait(10);
    status_value[1] = 8'h01;
    status_value[3] = 8'h01;
    for (int node = 0; node < NODES; node++)
      ring_read(node, 5);
    wait_ring_quiet();

    // BUSY held by a core reset, which also clears SHORT_PULSE
    hold_core_reset = 1'b1;
    ring_wait(4);
    ring_write(1, 0, 8'h07);
    ring_write(TOP_NODE, 'h1A, 8'h83);
    status_value = '{default: 8'h00};
    status_mask  = '{default: 8'h01};
    status_value[1] = 8'h02;
    status_value[TOP_NODE] = 8'h02;
    status_mask[1] = 8'hFF;
    status_mask[TOP_NODE] = 8'hFF;
    for (int node = 0; node < NODES; node++)
      ring_read(node, 5);
    wait_ring_quiet();
    hold_core_reset = 1'b0;
    ring_wait(60);
    clear_status();
    for (int node = 0; node < NODES; node++)
      ring_read(node, 5);

    // Every writable register: all ones, all zeros, a pattern
    for (int round = 0; round < 3; round++) begin
      for (int node = 0; node < NODES; node++)
        write_node(node, round);
      ring_wait(60);
      read_all_nodes();
    end

    // Frames of 1, 2 and more than 3 bytes change nothing
    ring_frame('{8'h00}, "one byte, hop 0");
    ring_frame('{8'h04}, "one byte, hop 4");
    ring_frame('{8'h02, 8'h80}, "two bytes, write to node 2");
    ring_frame('{8'h03, 8'h07}, "two bytes, read of node 3");
    ring_frame('{8'h01, 8'h81, 8'h00, 8'h00}, "four bytes, write to node 1");
    ring_frame('{8'h04, 8'h90, 8'h11, 8'h22, 8'h33, 8'h44}, "six bytes, write to the top node");
    ring_frame('{8'h02, 8'h07, 8'h00, 8'hA5, 8'h5A}, "five bytes, read of node 2");
    ring_frame('{8'h04, 8'h12, 8'h00, 8'hC3}, "four bytes, read of the top node");
    long_frame = '{8'h00, 8'h84, 8'h0F};
    for (int index = 3; index < 16; index++)
      long_frame.push_back(8'(index * 13));
    ring_frame(long_frame, "sixteen bytes, write to node 0");

    // Two frames with no idle cycle form one
    ring_frame('{8'h03, 8'h84, 8'h00, 8'h03, 8'h84, 8'h01}, "write after write, no gap");
    ring_frame('{8'h00, 8'h02, 8'h00, 8'h00, 8'h02, 8'h00}, "read after read, no gap");
    ring_frame('{8'h04, 8'h15, 8'h00, 8'h04, 8'h95, 8'h00}, "read after write, no gap");

    // Hop counts that no node takes
    ring_frame('{8'h05, 8'h80, 8'h1E}, "write with hop 5");
    ring_frame('{8'hFF, 8'h84, 8'h0E}, "write with hop FF");
    ring_frame('{8'h05, 8'h07, 8'h3C}, "read with hop 5");
    ring_frame('{8'h85, 8'h90, 8'hEE}, "write with hop 85");
    ring_frame('{8'h08, 8'h07, 8'h00}, "read with hop 08");
    ring_frame('{8'h80, 8'h12, 8'h00}, "read with hop 80");
    ring_frame('{8'h0C, 8'h84, 8'h0C}, "write with hop 0C");

    // Read-only and unmapped addresses
    for (int node = 0; node < NODES; node++) begin
      ring_write(node, 5, 8'hFF);
      ring_write(node, 7, 8'h00);
      ring_write(node, 6, 8'hFF);
      ring_write(node, 'h7F, 8'hFF);
    end
    ring_write(TOP_NODE, 'h00, 8'hFF);
    ring_write(TOP_NODE, 'h13, 8'hFF);
    ring_write(TOP_NODE, 'h20, 8'hFF);
    ring_write(0, 'h10, 8'hFF);
    ring_wait(60);
    read_all_nodes();
    wait_ring_quiet();

    // Ring reset with a write in flight: the write is dropped
    fork
      ring_frame('{8'h04, 8'h9C, 8'h3C}, "write dropped by a ring reset", 1'b1);
      begin
        ring_wait(5);
        ring_reset_lines(20);
      end
    join
    reset_registers();

    // First byte at the first edge at which the ring leaves reset (edge k + 2)
    @(posedge ring_clk);
    ring_write(0, 0, 8'h15);
    wait_ring_quiet();
    ring_wait(60);
    read_all_nodes();
    wait_ring_quiet();

    // Ring reset that ends in mid-frame: the rest of that frame is ignored
    long_frame = '{8'h02, 8'h82};
    for (int index = 2; index < 24; index++)
      long_frame.push_back(8'h90 ^ 8'(index));
    fork
      ring_frame(long_frame, "frame across a ring reset", 1'b1);
      begin
        ring_wait(4);
        ring_reset_lines(20);
      end
    join
    reset_registers();
    ring_write(2, 2, 8'h21);
    ring_wait(60);
    read_all_nodes();
    wait_ring_quiet();
  endtask

  // ==========================================================================
  // Test mode run
  // ==========================================================================

  localparam int TEST_PAIRS    = 32;
  localparam int REST_SEED     = 7;
  localparam int SHORT_SEED    = 11;
  localparam int RELEASE_BEATS = 44;

  // Every fiber gets 32 pairs at M = 1 and its own gauge length.
  task automatic configure_fibers();
    for (int fiber = 0; fiber < FIBERS; fiber++) begin
      ring_write(fiber, 0, 8'(10 * fiber));
      ring_write(fiber, 1, 8'h00);
      ring_write(fiber, 2, 8'(TEST_PAIRS - 1));
      ring_write(fiber, 3, 8'h00);
    end
    ring_wait(60);
    read_all_nodes();
    wait_ring_quiet();
  endtask

  // One pulse on every fiber, with samples drawn from the seed. A pulse of
  // the rest seed repeats the same phases, so a channel primed by one gives 0
  // in every later one (Specification, section 3.5).
  task automatic test_pulse(input int seed, input bit expect_beats, input bit second_flag = 1'b0,
                            input int beats = TEST_PAIRS);
    logic [63:0] noise;
    int          start;
    start = applied_line + 1;
    if (expect_beats)
      for (int fiber = 0; fiber < FIBERS; fiber++)
        for (int pair = 0; pair < TEST_PAIRS; pair++) begin
          expected[fiber].push_back('{pair == 0, 32'h0, start + pair});
          expected_count[fiber]++;
        end
    for (int beat = 0; beat < beats; beat++) begin
      test_samples = '0;
      for (int fiber = 0; fiber < FIBERS; fiber++) begin
        noise = mix(64'(seed) << 32 | 64'(beat * FIBERS + fiber));
        test_samples[58 * fiber +: 58] = {1'b1, beat == 0 || second_flag && beat == 10, noise[55:0]};
      end
      core_lines(1);
    end
    test_samples = '0;
    core_lines(4);
  endtask

  task automatic wait_beats();
    while (beats_pending())
      @(negedge clk);
    core_lines(TEST_DRAIN);
  endtask

  // test_mode changes only on a drained datapath.
  task automatic set_test_mode(input bit value);
    core_lines(TEST_DRAIN);
    hold_test_mode = value;
    core_lines(TEST_DRAIN);
  endtask

  task automatic read_status(input logic [7:0] fibers_value);
    ring_wait(60);
    clear_status();
    for (int fiber = 0; fiber < FIBERS; fiber++)
      status_value[fiber] = fibers_value;
    for (int node = 0; node < NODES; node++)
      ring_read(node, 5);
    wait_ring_quiet();
  endtask

  // A core reset of 12 lines. With a pulse, its first beat is on the line
  // that releases the reset and a second flag follows 10 beats later. The
  // pulse runs 34 beats past the second flag, so the next start is never
  // short whichever of the two flags was taken.
  task automatic core_reset_pulse(input bit with_pulse);
    hold_core_reset = 1'b1;
    core_lines(12);
    hold_core_reset = 1'b0;
    if (with_pulse)
      test_pulse(SHORT_SEED, 1'b0, 1'b1, RELEASE_BEATS);
  endtask

  // The model's case runs from line case_base, with its own resets, ring
  // commands and test_mode, and every beat outside test mode is judged
  // against its expect files. Its writes are followed in the register model.
  task automatic replay_case(input string name);
    wait_ring_quiet();
    case_name = name;
    case_dir  = {"tests/cases/", name};
    case_base = applied_line + 2;
    commands_sent = 0;
    command_line.delete();
    command_hop.delete();
    command_address.delete();
    command_data.delete();
    command_write.delete();
    read_case_settings();
    read_expected();
    read_ring_commands();
    stimulus_file = open_case_file("stimulus.hex");
    if (errors != 0)
      return;
    replaying = 1'b1;
    fork
      send_case_commands();
    join_none
    wait (applied_line >= case_base + case_lines - 1);

    // Own inputs from the next line on, idle and out of reset
    hold_core_reset = 1'b0;
    hold_ring_reset = 1'b0;
    hold_test_mode  = 1'b0;
    test_samples    = '0;
    replaying       = 1'b0;
    void'(stimulus_line(case_lines));

    while ((beats_pending() || !ring_quiet() || commands_sent < command_line.size()) && !finished)
      @(negedge clk);
    reset_registers();
    foreach (command_line[index])
      if (command_write[index] && command_hop[index] < NODES
          && register_mask(command_hop[index], command_address[index]) != 0)
        register_value[command_hop[index]][command_address[index]] = command_data[index];
  endtask

  task automatic test_mode_sequence();

    // Parked banks and the moving mark, from the model. The case ends with
    // SHORT_PULSE set on every fiber.
    replay_case("test_mode");
    clear_status();
    for (int fiber = 0; fiber < FIBERS; fiber++)
      status_value[fiber] = 8'h01;

    // M = 1 again, then a core reset in test mode clears SHORT_PULSE
    configure_fibers();
    set_test_mode(1'b1);
    core_reset_pulse(1'b0);
    read_status(8'h00);

    // The next pulse primes again under the fresh copy.
    set_test_mode(1'b0);
    test_pulse(REST_SEED, 1'b0);
    test_pulse(REST_SEED, 1'b1);
    wait_beats();

    // In test mode the start on the release line is taken, so the flag 10
    // beats later is short. In function mode the first sample taken is two
    // lines after the release, the second flag starts the pulse and nothing
    // is short.
    set_test_mode(1'b1);
    core_reset_pulse(1'b1);
    read_status(8'h01);
    set_test_mode(1'b0);
    core_reset_pulse(1'b1);
    read_status(8'h00);

    // The configuration is written again, so the next start primes whatever
    // the release pulses left.
    configure_fibers();
    test_pulse(REST_SEED, 1'b0);
    test_pulse(REST_SEED, 1'b1);
    wait_beats();

    // Ring reset in test mode: every register back to its reset value. No
    // frame is sent within 60 ring cycles of the release, so the two edges
    // that the bypass saves change nothing.
    set_test_mode(1'b1);
    for (int node = 0; node < NODES; node++)
      write_node(node, 2);
    ring_wait(60);
    read_all_nodes();
    wait_ring_quiet();
    ring_wait(4);
    ring_reset_lines(20);
    reset_registers();
    ring_wait(60);
    read_all_nodes();
    wait_ring_quiet();

    // Function mode again: configure, prime and check
    set_test_mode(1'b0);
    configure_fibers();
    test_pulse(REST_SEED, 1'b0);
    test_pulse(REST_SEED, 1'b1);
    wait_beats();
  endtask

  // ==========================================================================
  // Frame error run
  // ==========================================================================

  // Frames are queued by functions and sent by send_plan, so that ring_frame
  // has few callers. Verilator copies a task that waits into every place that
  // calls it, and a call for each frame added minutes to the build.
  logic [7:0] plan_bytes [$];
  int         plan_lengths [$];
  string      plan_labels [$];

  function automatic void plan_frame(input logic [7:0] frame [$], input string label);
    foreach (frame[index])
      plan_bytes.push_back(frame[index]);
    plan_lengths.push_back(frame.size());
    plan_labels.push_back(label);
  endfunction

  function automatic void plan_read(input int node, input int address);
    plan_frame('{8'(node), 8'(address), 8'h5A ^ 8'(address)},
               $sformatf("read node %0d address %02h", node, address));
  endfunction

  function automatic void plan_write(input int node, input int address, input logic [7:0] data);
    plan_frame('{8'(node), 8'h80 | 8'(address), data},
               $sformatf("write node %0d address %02h data %02h", node, address, data));
  endfunction

  function automatic void plan_every_status();
    for (int node = 0; node < NODES; node++)
      plan_read(node, 5);
  endfunction

  function automatic void plan_clear();
    for (int node = 0; node < NODES; node++)
      plan_write(node, 5, 8'h04);
    plan_every_status();
  endfunction

  function automatic void plan_wrong_length(input logic [7:0] frame [$], input string label);
    plan_frame(frame, label);
    plan_every_status();
    plan_clear();
  endfunction

  task automatic send_plan();
    logic [7:0] frame [$];
    while (plan_lengths.size() > 0) begin
      frame.delete();
      repeat (plan_lengths[0])
        frame.push_back(plan_bytes.pop_front());
      void'(plan_lengths.pop_front());
      ring_frame(frame, plan_labels.pop_front());
    end
  endtask

  // BUSY is not judged while the reset values or the fresh copy go to the
  // core domain.
  task automatic judge_busy_later();
    send_plan();
    wait_ring_quiet();
    ring_wait(60);
    clear_status();
    plan_every_status();
    send_plan();
  endtask

  // The ring reset is held for 24 ring cycles, so the frame cut by it ends
  // while it lasts and the first frame after it goes out on edge k + 2.
  task automatic ring_reset_first(input logic [7:0] first [$], input string label);
    logic [7:0] long_frame [$];
    plan_frame('{8'h02, 8'h85, 8'h04, 8'h00, 8'h00}, "five bytes before a ring reset");
    plan_every_status();
    send_plan();
    long_frame = '{8'h01, 8'h85, 8'h04};
    for (int index = 3; index < 12; index++)
      long_frame.push_back(8'hA0 | 8'(index));
    wait_ring_quiet();
    fork
      ring_frame(long_frame, "frame cut by a ring reset", 1'b1);
      begin
        ring_wait(4);
        ring_reset_lines(120);
      end
    join
    reset_registers();
    status_mask = '{default: 8'hFD};
    @(posedge ring_clk);
    plan_frame(first, label);
    plan_every_status();
    judge_busy_later();
    plan_clear();
    send_plan();
  endtask

  // Reads of one node run back to back across the core reset, so that one is
  // in flight on the first ring edge after its release.
  task automatic core_reset_reads(input int node);
    plan_frame('{8'h03, 8'h05}, "two bytes before a core reset");
    plan_every_status();
    send_plan();
    wait_ring_quiet();
    status_mask = '{default: 8'hFD};
    for (int count = 0; count < 24; count++)
      plan_read(node, 5);
    fork
      send_plan();
      begin
        ring_wait(6);
        hold_core_reset = 1'b1;
        core_lines(40);
        hold_core_reset = 1'b0;
        wait (rst_n);
      end
    join
    plan_every_status();
    judge_busy_later();
    plan_clear();
    send_plan();
  endtask

  task automatic frame_error_sequence();
    logic [7:0] long_frame [$];
    logic [7:0] first [$];
    string      label;
    int         first_nodes [2] = '{1, TOP_NODE};

    // Start, both domains in reset
    reset_registers();
    clear_status();
    hold_core_reset = 1'b1;
    hold_ring_reset = 1'b1;
    core_lines(12);
    hold_core_reset = 1'b0;
    hold_ring_reset = 1'b0;
    ring_wait(60);
    plan_every_status();

    // Every wrong length, read and cleared at each node
    plan_wrong_length('{8'h01}, "one byte, hop 1");
    plan_wrong_length('{8'h04}, "one byte, hop 4");
    plan_wrong_length('{8'h04, 8'h05}, "two bytes, read of the top node's STATUS");
    plan_wrong_length('{8'h00, 8'h85}, "two bytes, write to node 0's STATUS");
    plan_wrong_length('{8'h02, 8'h85, 8'h04, 8'h00}, "four bytes, clear at node 2");
    plan_wrong_length('{8'h04, 8'h85, 8'h04, 8'h04, 8'h04}, "five bytes, clear at the top node");
    plan_wrong_length('{8'h03, 8'h05, 8'h00, 8'h00, 8'h00}, "five bytes, read of node 3's STATUS");
    long_frame = '{8'h01, 8'h07, 8'h00};
    for (int index = 3; index < 16; index++)
      long_frame.push_back(8'(index * 29));
    plan_wrong_length(long_frame, "sixteen bytes, read of node 1");

    // Two frames with no idle cycle form one of six bytes
    plan_wrong_length('{8'h01, 8'h85, 8'h04, 8'h04, 8'h85, 8'h04}, "clear after clear, no gap");
    plan_wrong_length('{8'h00, 8'h05, 8'h00, 8'h04, 8'h05, 8'h00}, "read after read, no gap");
    plan_wrong_length('{8'h02, 8'h00, 8'h00, 8'h02, 8'h80}, "three bytes and two, no gap");

    // Hop counts that no node takes
    plan_wrong_length('{8'h05}, "one byte, hop 5");
    plan_wrong_length('{8'h05, 8'h85}, "two bytes, hop 5");
    plan_wrong_length('{8'h09, 8'h85, 8'h04, 8'h00}, "four bytes, hop 9");
    plan_wrong_length('{8'hFF, 8'h05, 8'h00, 8'h00, 8'h00}, "five bytes, hop FF");
    plan_frame('{8'h05, 8'h05, 8'h00}, "read with hop 5");
    plan_frame('{8'h85, 8'h85, 8'h00}, "write with hop 85");
    plan_every_status();

    // Writes that leave the flag set
    plan_frame('{8'h02}, "one byte, hop 2");
    for (int node = 0; node < NODES; node++) begin
      plan_write(node, 5, 8'hFB);
      plan_write(node, 5, 8'h00);
      plan_write(node, 6, 8'h04);
      plan_write(node, 7, 8'h04);
      plan_write(node, 'h7F, 8'hFF);
      plan_write(node, 'h45, 8'h04);
    end
    plan_frame('{8'h05, 8'h85, 8'h04}, "clear with hop 5");
    plan_frame('{8'h09, 8'h85, 8'h04}, "clear with hop 9");
    plan_frame('{8'hFF, 8'h85, 8'h04}, "clear with hop FF");
    plan_every_status();

    // One node cleared at a time
    for (int node = NODES - 1; node >= 0; node--) begin
      plan_write(node, 5, 8'h04);
      plan_every_status();
    end

    // A clear and a frame of the wrong length back to back, in both orders
    for (int node = 0; node < NODES; node++) begin
      plan_frame('{8'h04}, "one byte, hop 4");
      plan_write(node, 5, 8'hFF);
      plan_every_status();
      plan_write(node, 5, 8'h04);
      plan_frame('{8'h00}, "one byte, hop 0");
      plan_every_status();
      plan_clear();
    end
    send_plan();

    // Ring reset in mid-traffic clears every flag. The first frame after it
    // reads STATUS of a partition node, then of the top node, and last is a
    // frame of 2 bytes, which sets the flag again.
    for (int pass = 0; pass < 3; pass++) begin
      if (pass < 2) begin
        first = '{8'(first_nodes[pass]), 8'h05, 8'h5F};
        label = $sformatf("read of node %0d first after a ring reset", first_nodes[pass]);
      end else begin
        first = '{8'h02, 8'h05};
        label = "two bytes first after a ring reset";
      end
      ring_reset_first(first, label);
    end

    // A frame whose first byte comes on edge k + 1 is cut, and its tail must
    // neither set the flag nor write.
    plan_frame('{8'h04, 8'h04, 8'h00, 8'h00}, "four bytes before a ring reset");
    plan_every_status();
    send_plan();
    wait_ring_quiet();
    ring_reset_lines(20);
    reset_registers();
    status_mask = '{default: 8'hFD};
    ring_frame('{8'h00, 8'h80, 8'h15}, "write cut by the end of a ring reset", 1'b1);
    plan_every_status();
    plan_read(0, 0);
    judge_busy_later();

    // Core reset in mid-traffic keeps every flag
    foreach (first_nodes[index])
      core_reset_reads(first_nodes[index]);
    wait_ring_quiet();
  endtask

  // ==========================================================================
  // Throughput figure
  // ==========================================================================

  // The measured window of a fiber is each of its result bursts, from the beat
  // with resN_pulse to the last beat before the next one. Each beat carries two
  // channels, so the figure is twice the beats over the cycles the bursts span.
  function automatic void print_figure();
    real lowest;
    real rate;
    lowest = 0.0;
    for (int fiber = 0; fiber < FIBERS; fiber++) begin
      close_burst(fiber);
      rate = window_cycles[fiber] > 0 ? 2.0 * window_beats[fiber] / window_cycles[fiber] : 0.0;
      $display("fiber %0d: %0d channels in %0d cycles", fiber, 2 * window_beats[fiber], window_cycles[fiber]);
      if (fiber == 0 || rate < lowest)
        lowest = rate;
    end
    $display("FIGURE fiber_channels_per_cycle %.4f", lowest);
  endfunction

  // ==========================================================================
  // Run
  // ==========================================================================

  function automatic bit beats_pending();
    for (int fiber = 0; fiber < FIBERS; fiber++)
      if (expected[fiber].size() != 0)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic end_checks();
    for (int fiber = 0; fiber < FIBERS; fiber++)
      if (expected[fiber].size() != 0)
        fail($sformatf("fiber %0d: %0d of %0d expected beats never came", fiber,
                       expected[fiber].size(), expected_count[fiber]));
    if (ring_lengths.size() != 0 || ring_in_progress)
      fail($sformatf("%0d ring frames did not come back", ring_lengths.size()));
    if (!core_reset_seen)
      fail("the core was never reset, so no result was judged");
    if (!ring_reset_seen)
      fail("the ring was never reset, so ring_out was not judged");
  endtask

  task automatic run_case();
    int settle;
    fork
      send_case_commands();
    join_none
    wait (applied_line >= case_lines);
    while ((beats_pending() || !ring_quiet() || commands_sent < command_line.size())
           && applied_line < case_lines + DRAIN_LINES && !finished)
      @(negedge clk);
    settle = case_lines + (latency_known ? latency : 0);
    settle = (settle > applied_line ? settle : applied_line) + SETTLE_LINES;
    wait (applied_line >= settle);
  endtask

  // Own tests run one after the other in a single run.
  task automatic run_own();
    foreach (own_tests[index]) begin
      $display("test %s", own_tests[index]);
      case (own_tests[index])
        "ring":      ring_sequence();
        "test_mode": test_mode_sequence();
        default:     frame_error_sequence();
      endcase
      wait_ring_quiet();
      core_lines(SETTLE_LINES);
    end
  endtask

  function automatic void split_tests(input string text);
    int first;
    first = 0;
    for (int index = 0; index <= text.len(); index++)
      if (index == text.len() || text[index] == ",") begin
        own_tests.push_back(text.substr(first, index - 1));
        first = index + 1;
      end
    foreach (own_tests[index])
      if (own_tests[index] != "ring" && own_tests[index] != "test_mode" && own_tests[index] != "frame_error")
        fail($sformatf("unknown test %s: give ring, test_mode or frame_error, separated by commas",
                       own_tests[index]));
  endfunction

  function automatic real own_limit();
    real limit;
    limit = 0.0;
    foreach (own_tests[index])
      limit += own_tests[index] == "ring" ? 400_000.0 : 200_000.0;
    return limit;
  endfunction

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    if ($value$plusargs("test=%s", test_name)) begin
      split_tests(test_name);
      own_run = 1'b1;
      hold_core_reset = 1'b1;
      hold_ring_reset = 1'b1;
    end else if ($value$plusargs("case=%s", case_name)) begin
      case_dir = {"tests/cases/", case_name};
      read_case_settings();
      read_expected();
      read_ring_commands();
      stimulus_file = open_case_file("stimulus.hex");
    end else begin
      fail("no run chosen: give +case=NAME or +test=ring,test_mode,frame_error");
      finish_run();
    end
    if (errors != 0)
      finish_run();
    files_ready = 1'b1;
    if (own_run)
      run_own();
    else
      run_case();
    end_checks();
    finish_run();
  end

  // First error: a few more cycles for context, then stop
  initial begin
    wait (errors > 0);
    repeat (ERROR_TAIL) @(posedge clk);
    finish_run();
  end

  // Watchdog
  initial begin
    real limit;
    wait (files_ready);
    limit = own_run ? own_limit() : (case_lines + DRAIN_LINES + 1000) * clk_period;
    #(limit);
    fail($sformatf("watchdog: no verdict after %.0f ns", limit));
    finish_run();
  end

endmodule
