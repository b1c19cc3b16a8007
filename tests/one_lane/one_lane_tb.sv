// ============================================================================
// one_lane_tb.sv -- das_top at one lane, quarter-turn pulses
// ============================================================================

`timescale 1ns/1ps

module one_lane_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int  FIBERS        = 4;
  localparam int  NODES         = 5;
  localparam int  TOP_NODE      = 4;
  localparam int  ERRORS_SHOWN  = 20;
  localparam real CLK_PERIOD    = 8.0;
  localparam real RING_PERIOD   = 40.0;
  localparam real WATCHDOG_NS   = 500_000.0;

  // Ring edges fall on odd nanoseconds and clk edges on multiples of 4, so
  // the two clocks never share a time step.
  localparam real RING_START    = 13.0;

  // Partition registers
  localparam int  GAUGE_LENGTH  = 1;
  localparam int  AVERAGE_LOG   = 0;
  localparam int  PAIRS         = 2;
  localparam int  FILTER_SHIFT  = 0;
  localparam int  AVERAGE       = 1 << AVERAGE_LOG;
  localparam int  CHANNELS      = 2 * PAIRS;
  localparam int  PULSE_SAMPLES = CHANNELS * AVERAGE;

  // Pulses
  localparam int  PULSE_BEATS   = 64;
  localparam int  MIN_SPACING   = 64;
  localparam int  FIRST_PULSES  = 8;
  localparam int  SECOND_PULSES = 6;
  localparam int  LARGE         = 8000;
  localparam int  SMALL         = 100;

  // Early flag, on fibers 1 and 3 only
  localparam int         EARLY_PULSE  = FIRST_PULSES + 2;
  localparam int         EARLY_BEAT   = 33;
  localparam logic [3:0] EARLY_FIBERS = 4'b1010;

  // Waits
  localparam int  BUSY_POLLS    = 40;
  localparam int  RING_TIMEOUT  = 40;
  localparam int  BEAT_TIMEOUT  = 400;
  localparam int  DRAIN_CYCLES  = 500;

  // Arctangent step angles, 2^-20 turn
  localparam int  ANGLE [16] = '{131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
                                 652, 326, 163, 81, 41, 20, 10, 5};

  // Pairs from the second pulse on, lane 0 in the low half. Channel 1 turns
  // a quarter turn a pulse and channel 2 turns back by one, while channels 0
  // and 3 keep a fixed phase and give 0.
  localparam logic [31:0] PAIR_0_PHASE = 32'h4000_0000;
  localparam logic [31:0] PAIR_1_PHASE = 32'h0000_C000;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [3:0]   smp_valid = '0;
  logic [3:0]   smp_pulse = '0;
  logic [27:0]  smp_iq [FIBERS] = '{default: '0};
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

  das_top #(.LANES(1)) dut (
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
  // Clocks
  // ==========================================================================

  int edge_count = 0;

  initial
    forever #(CLK_PERIOD / 2.0) clk = !clk;

  initial begin
    #(RING_START);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0) ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  always @(posedge clk)
    edge_count <= edge_count + 1;

  // ==========================================================================
  // Errors and verdict
  // ==========================================================================

  int    errors = 0;
  string first_error = "";
  bit    finished = 1'b0;

  function automatic void fail(input string text);
    if (errors < ERRORS_SHOWN)
      $display("ERROR at edge %0d, %.1f ns: %s", edge_count, $realtime, text);
    if (errors == 0)
      first_error = text;
    errors++;
  endfunction

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: the run did not end within %.0f ns", WATCHDOG_NS));
    finish_run();
  end

  // ==========================================================================
  // Reference
  // ==========================================================================

  typedef struct {
    logic        pulse;
    logic [31:0] phase;
    int          start;
    int          pulse_index;
    int          pair;
  } beat_t;

  beat_t       expected [FIBERS][$];
  int          expected_count [FIBERS] = '{default: 0};

  bit          running [FIBERS] = '{default: 1'b0};
  bit          config_pending [FIBERS] = '{default: 1'b1};
  bit          short_pulse [FIBERS] = '{default: 1'b0};
  int          sample_index [FIBERS] = '{default: 0};
  int          start_edge [FIBERS] = '{default: 0};
  int          pulse_number [FIBERS] = '{default: -1};
  int          mark [FIBERS] = '{default: 0};
  int          mark_in_force [FIBERS] = '{default: 0};

  int          sample_i [FIBERS][PULSE_SAMPLES];
  int          sample_q [FIBERS][PULSE_SAMPLES];
  logic [15:0] state_p [FIBERS][CHANNELS];
  logic [23:0] state_o [FIBERS][CHANNELS];
  logic [23:0] state_s [FIBERS][CHANNELS];
  bit          has_result [FIBERS][CHANNELS];
  logic [15:0] result [FIBERS][CHANNELS];

  function automatic logic [15:0] arctangent(input int x_in, input int y_in);
    logic signed [33:0] x;
    logic signed [33:0] y;
    logic signed [33:0] x_next;
    logic signed [33:0] y_next;
    logic        [19:0] z;
    x = x_in;
    y = y_in;
    if (x < 0) begin
      x = -x;
      y = -y;
      z = 20'h80000;
    end else begin
      z = '0;
    end
    for (int step = 0; step < 16; step++) begin
      if (y >= 0) begin
        x_next = x + (y >>> step);
        y_next = y - (x >>> step);
        z      = z + 20'(ANGLE[step]);
      end else begin
        x_next = x - (y >>> step);
        y_next = y + (x >>> step);
        z      = z - 20'(ANGLE[step]);
      end
      x = x_next;
      y = y_next;
    end
    z = z + 20'd8;
    return z[19:4];
  endfunction

  // Phase engine update of one channel
  function automatic void update_channel(input int fiber, input int channel, input logic [15:0] phase);
    logic [15:0]        difference;
    logic [23:0]        unwrapped;
    logic [23:0]        filtered;
    logic signed [24:0] rounded;
    int                 output_value;
    if (channel >= mark_in_force[fiber]) begin
      state_p[fiber][channel]    = phase;
      state_o[fiber][channel]    = '0;
      state_s[fiber][channel]    = '0;
      has_result[fiber][channel] = 1'b0;
    end else begin
      difference   = phase - state_p[fiber][channel];
      unwrapped    = state_o[fiber][channel] + {{8{difference[15]}}, difference};
      filtered     = {unwrapped[19:0], 4'b0000} - state_s[fiber][channel];
      rounded      = $signed(filtered);
      rounded      = rounded + 25'sd8;
      output_value = rounded >>> 4;
      if (output_value > 32767)
        output_value = 32767;
      if (output_value < -32768)
        output_value = -32768;
      state_p[fiber][channel]    = phase;
      state_o[fiber][channel]    = unwrapped;
      state_s[fiber][channel]    = state_s[fiber][channel] + 24'($signed(filtered) >>> FILTER_SHIFT);
      has_result[fiber][channel] = 1'b1;
      result[fiber][channel]     = 16'(output_value);
    end
    if (channel + 1 > mark[fiber])
      mark[fiber] = channel + 1;
  endfunction

  function automatic void complete_channel(input int fiber, input int channel);
    int          x;
    int          y;
    int          now_i;
    int          now_q;
    int          old_i;
    int          old_q;
    int          index;
    beat_t       beat;
    x = 0;
    y = 0;
    for (int offset = 0; offset < AVERAGE; offset++) begin
      index = channel * AVERAGE + offset;
      now_i = sample_i[fiber][index];
      now_q = sample_q[fiber][index];
      old_i = index >= GAUGE_LENGTH ? sample_i[fiber][index - GAUGE_LENGTH] : 0;
      old_q = index >= GAUGE_LENGTH ? sample_q[fiber][index - GAUGE_LENGTH] : 0;
      x += now_i * old_i + now_q * old_q;
      y += now_q * old_i - now_i * old_q;
    end
    update_channel(fiber, channel, arctangent(x, y));

    if (channel % 2 == 1 && has_result[fiber][channel - 1] && has_result[fiber][channel]) begin
      beat.pair        = channel / 2;
      beat.pulse       = beat.pair == 0;
      beat.phase       = {result[fiber][channel], result[fiber][channel - 1]};
      beat.start       = start_edge[fiber];
      beat.pulse_index = pulse_number[fiber];
      if (beat.phase !== (beat.pair == 0 ? PAIR_0_PHASE : PAIR_1_PHASE))
        fail($sformatf("reference: fiber %0d pulse %0d pair %0d gives %08h, not %08h", fiber, beat.pulse_index,
                       beat.pair, beat.phase, beat.pair == 0 ? PAIR_0_PHASE : PAIR_1_PHASE));
      expected[fiber].push_back(beat);
      expected_count[fiber]++;
    end
  endfunction

  // One beat of one fiber, sampled at edge sample_edge
  function automatic void reference_beat(input int fiber, input bit pulse, input int i, input int q,
                                         input int sample_edge, input int index);
    int n;
    if (pulse && (!running[fiber] || sample_index[fiber] >= MIN_SPACING)) begin
      running[fiber]       = 1'b1;
      sample_index[fiber]  = 0;
      start_edge[fiber]    = sample_edge;
      pulse_number[fiber]  = index;
      if (config_pending[fiber]) begin
        config_pending[fiber] = 1'b0;
        mark[fiber]           = 0;
        short_pulse[fiber]    = 1'b0;
      end
      mark_in_force[fiber] = mark[fiber];
      has_result[fiber]    = '{default: 1'b0};
    end else if (pulse && running[fiber]) begin
      short_pulse[fiber] = 1'b1;
    end
    if (!running[fiber])
      return;

    n = sample_index[fiber];
    sample_index[fiber]++;
    if (n >= PULSE_SAMPLES)
      return;
    sample_i[fiber][n] = i;
    sample_q[fiber][n] = q;
    if ((n + 1) % AVERAGE == 0)
      complete_channel(fiber, n / AVERAGE);
  endfunction

  // ==========================================================================
  // Samples
  // ==========================================================================

  function automatic logic [27:0] pack_sample(input int i, input int q);
    return {14'(q), 14'(i)};
  endfunction

  task automatic drive_pulses(input int first, input int count);
    bit flag;
    int i;
    int q;
    for (int index = first; index < first + count; index++) begin
      for (int beat = 0; beat < PULSE_BEATS; beat++) begin
        @(posedge clk);
        #(CLK_PERIOD / 4.0);
        for (int fiber = 0; fiber < FIBERS; fiber++) begin
          flag = beat == 0 || index == EARLY_PULSE && beat == EARLY_BEAT && EARLY_FIBERS[fiber];
          case (beat)
            0: begin
              i = LARGE;
              q = 0;
            end
            1: begin
              case (index % 4)
                0:       begin i = LARGE;  q = 0;      end
                1:       begin i = 0;      q = LARGE;  end
                2:       begin i = -LARGE; q = 0;      end
                default: begin i = 0;      q = -LARGE; end
              endcase
            end
            default: begin
              i = SMALL;
              q = 0;
            end
          endcase
          smp_valid[fiber] = 1'b1;
          smp_pulse[fiber] = flag;
          smp_iq[fiber]    = pack_sample(i, q);
          reference_beat(fiber, flag, i, q, edge_count + 1, index);
        end
      end
    end
    @(posedge clk);
    #(CLK_PERIOD / 4.0);
    smp_valid = '0;
    smp_pulse = '0;
    smp_iq    = '{default: '0};
  endtask

  // ==========================================================================
  // Result checks
  // ==========================================================================

  // A pair must leave the same number of cycles after its pulse start in
  // every pulse and on every fiber. The first beat of each pair sets it.
  int pair_offset [PAIRS] = '{default: -1};
  int beats_seen [FIBERS] = '{default: 0};

  function automatic string beat_text(input logic pulse, input logic [31:0] phase);
    return $sformatf("pulse %b phase %08h (%0d, %0d)", pulse, phase, $signed(phase[15:0]), $signed(phase[31:16]));
  endfunction

  function automatic void check_beat(input int fiber, input int sample_edge);
    beat_t want;
    if (expected[fiber].size() == 0) begin
      fail($sformatf("fiber %0d: unexpected beat (%s) after all %0d expected", fiber,
                     beat_text(res_pulse[fiber], res_phase[fiber]), expected_count[fiber]));
      return;
    end
    want = expected[fiber][0];
    if (sample_edge <= want.start
        || pair_offset[want.pair] >= 0 && sample_edge < want.start + pair_offset[want.pair]) begin
      fail($sformatf("fiber %0d: unexpected beat (%s) before pulse %0d pair %0d is due", fiber,
                     beat_text(res_pulse[fiber], res_phase[fiber]), want.pulse_index, want.pair));
      return;
    end
    void'(expected[fiber].pop_front());
    beats_seen[fiber]++;
    if (pair_offset[want.pair] < 0) begin
      pair_offset[want.pair] = sample_edge - want.start;
      $display("pair %0d leaves %0d cycles after its pulse start (fiber %0d, pulse %0d)", want.pair,
               pair_offset[want.pair], fiber, want.pulse_index);
    end
    if (res_pulse[fiber] !== want.pulse || res_phase[fiber] !== want.phase)
      fail($sformatf("fiber %0d pulse %0d pair %0d: expected %s, got %s", fiber, want.pulse_index, want.pair,
                     beat_text(want.pulse, want.phase), beat_text(res_pulse[fiber], res_phase[fiber])));
  endfunction

  function automatic void check_missing(input int fiber, input int sample_edge);
    beat_t want;
    int    due;
    if (expected[fiber].size() == 0)
      return;
    want = expected[fiber][0];
    due  = pair_offset[want.pair] >= 0 ? want.start + pair_offset[want.pair] : want.start + BEAT_TIMEOUT;
    if (sample_edge >= due) begin
      fail($sformatf("fiber %0d pulse %0d pair %0d (%s) did not come", fiber, want.pulse_index, want.pair,
                     beat_text(want.pulse, want.phase)));
      void'(expected[fiber].pop_front());
    end
  endfunction

  // Outputs are sampled at the falling edge and credited to the rising edge
  // before it.
  always @(negedge clk) begin
    if (!finished) begin
      for (int fiber = 0; fiber < FIBERS; fiber++) begin
        if (res_valid[fiber] === 1'b1 && !rst_n)
          fail($sformatf("fiber %0d: res%0d_valid high during a core reset", fiber, fiber));
        else if (res_valid[fiber] === 1'b1)
          check_beat(fiber, edge_count);
        else if (res_valid[fiber] !== 1'b0)
          fail($sformatf("fiber %0d: res%0d_valid is %b", fiber, fiber, res_valid[fiber]));
        else
          check_missing(fiber, edge_count);
      end
    end
  end

  // ==========================================================================
  // Ring
  // ==========================================================================

  task automatic ring_command(input int node, input bit write, input int address, input logic [7:0] data,
                              output logic [7:0] value);
    logic [7:0] frame [3];
    logic [7:0] back [$];
    int         waited;
    frame = '{8'(node), {write, 7'(address)}, data};
    for (int index = 0; index < 3; index++) begin
      @(posedge ring_clk);
      #(RING_PERIOD / 4.0);
      ring_in_frame = 1'b1;
      ring_in_data  = frame[index];
    end
    @(posedge ring_clk);
    #(RING_PERIOD / 4.0);
    ring_in_frame = 1'b0;
    ring_in_data  = 8'h00;

    waited = 0;
    forever begin
      @(negedge ring_clk);
      if (ring_out_frame === 1'b1)
        back.push_back(ring_out_data);
      else if (back.size() > 0 || ++waited > RING_TIMEOUT)
        break;
    end
    value = 'x;
    if (back.size() != 3)
      fail($sformatf("ring: %s of node %0d address %02h came back with %0d bytes, not 3",
                     write ? "write" : "read", node, address, back.size()));
    else if (back[0] !== frame[0] - 8'(NODES) || back[1] !== frame[1] || write && back[2] !== data)
      fail($sformatf("ring: %s of node %0d address %02h came back as %02h %02h %02h",
                     write ? "write" : "read", node, address, back[0], back[1], back[2]));
    else
      value = back[2];
  endtask

  task automatic ring_write(input int node, input int address, input logic [7:0] data);
    logic [7:0] value;
    ring_command(node, 1'b1, address, data, value);
  endtask

  task automatic ring_expect(input int node, input int address, input logic [7:0] want, input string name);
    logic [7:0] value;
    ring_command(node, 1'b0, address, ~want, value);
    if (value !== want)
      fail($sformatf("node %0d %s reads %02h, not %02h", node, name, value, want));
  endtask

  task automatic configure_node(input int node);
    logic [9:0] pairs_field;
    pairs_field = 10'(PAIRS - 1);
    ring_write(node, 8'h00, 8'(GAUGE_LENGTH - 1));
    ring_write(node, 8'h01, 8'(AVERAGE_LOG));
    ring_write(node, 8'h02, pairs_field[7:0]);
    ring_write(node, 8'h03, {6'b0, pairs_field[9:8]});
    ring_write(node, 8'h04, 8'(FILTER_SHIFT));
    ring_expect(node, 8'h00, 8'(GAUGE_LENGTH - 1), "GAUGE");
    ring_expect(node, 8'h01, 8'(AVERAGE_LOG), "AVERAGE");
    ring_expect(node, 8'h02, pairs_field[7:0], "PAIRS_LO");
    ring_expect(node, 8'h03, {6'b0, pairs_field[9:8]}, "PAIRS_HI");
    ring_expect(node, 8'h04, 8'(FILTER_SHIFT), "FILTER");
  endtask

  task automatic wait_not_busy();
    logic [7:0] value;
    for (int node = 0; node < NODES; node++) begin
      for (int poll = 0; ; poll++) begin
        ring_command(node, 1'b0, 8'h05, 8'h00, value);
        if (value[1] === 1'b0)
          break;
        if (poll == BUSY_POLLS) begin
          fail($sformatf("node %0d: STATUS.BUSY still %b after %0d reads", node, value[1], BUSY_POLLS));
          break;
        end
      end
    end
  endtask

  task automatic check_status(input string when);
    repeat (8) @(posedge ring_clk);
    for (int node = 0; node < NODES; node++)
      ring_expect(node, 8'h05, node < TOP_NODE ? {7'b0, short_pulse[node]} : 8'h00,
                  $sformatf("STATUS %s", when));
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    for (int fiber = 0; fiber < FIBERS; fiber++) begin
      $display("fiber %0d: %0d of %0d beats checked, SHORT_PULSE %b", fiber, beats_seen[fiber],
               expected_count[fiber], short_pulse[fiber]);
      if (beats_seen[fiber] != expected_count[fiber])
        fail($sformatf("fiber %0d: %0d of %0d beats came", fiber, beats_seen[fiber], expected_count[fiber]));
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, the first: %s", errors, first_error);
    $finish;
  endfunction

  initial begin
    // Both domains in reset
    repeat (4) @(posedge ring_clk);
    #(RING_PERIOD / 4.0);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    repeat (8) @(posedge ring_clk);

    // Ring check and configuration
    for (int node = 0; node < NODES; node++)
      ring_expect(node, 8'h07, node == TOP_NODE ? 8'hD0 : 8'hD1, "ID");
    for (int node = 0; node < TOP_NODE; node++)
      configure_node(node);
    wait_not_busy();

    // Quarter turns on every fiber
    drive_pulses(0, FIRST_PULSES);
    repeat (DRAIN_CYCLES) @(posedge clk);
    check_status("after the first pulses");

    // Early flag 33 beats into a pulse, ignored
    drive_pulses(FIRST_PULSES, SECOND_PULSES);
    repeat (DRAIN_CYCLES) @(posedge clk);
    check_status("after the early flag");

    finish_run();
  end

endmodule
