// ============================================================================
// delay_line_tb.sv -- delay line against release 1.2's, cycle by cycle
// ============================================================================

`timescale 1ns/1ps

module delay_line_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int  LANES        = 2;
  localparam int  INDEX_BITS   = 13;
  localparam int  GAUGES       = 32;
  localparam int  ERRORS_SHOWN = 10;
  localparam real PERIOD       = 8.0;

  // Beats that every gauge must reach: with both copies taken from the line,
  // and with the copy of lane 0 still zero
  localparam int  FULL_BEATS   = 500;
  localparam int  EARLY_BEATS  = 20;

  // One reset in about this many cycles
  localparam int  RESET_ODDS   = 6000;

  // Partition registers at reset
  localparam logic [9:0] RESET_PAIRS  = 10'd1023;
  localparam logic [3:0] RESET_FILTER = 4'd4;

  int          cycles = 200_000;
  int          seed = 1;
  logic [63:0] random_state;

  // ==========================================================================
  // Partition input and the two delay lines
  // ==========================================================================

  logic                      clk = 1'b0;
  logic                      rst_n = 1'b0;
  logic                      scan_en = 1'b0;
  logic                      smp_valid = 1'b0;
  logic                      smp_pulse = 1'b0;
  logic [28*LANES-1:0]       smp_iq = '0;

  logic [4:0]                cfg_gauge;
  logic [1:0]                cfg_average;
  logic [9:0]                cfg_pairs;
  logic [3:0]                cfg_filter;
  logic                      cfg_pending;
  logic                      cfg_apply;
  logic                      short_pulse_event;

  logic                      sample_valid;
  logic [28*LANES-1:0]       sample_iq;
  logic                      beat_valid;
  logic                      beat_start;
  logic                      beat_config;
  logic [INDEX_BITS-1:0]     beat_index;
  logic [4:0]                beat_gauge;
  logic [1:0]                beat_average;
  logic [3:0]                beat_filter;

  typedef struct packed {
    logic                  valid;
    logic                  start;
    logic                  config_bit;
    logic [INDEX_BITS-1:0] index;
    logic [1:0]            average;
    logic [3:0]            filter;
    logic [28*LANES-1:0]   new_samples;
    logic [28*LANES-1:0]   old_samples;
  } delay_t;

  delay_t expected;
  delay_t actual;

  always #(PERIOD / 2.0) clk = ~clk;

  fiber_input #(
    .LANES (LANES)
  ) u_input (
    .clk               (clk),
    .rst_n             (rst_n),
    .smp_valid         (smp_valid),
    .smp_pulse         (smp_pulse),
    .smp_iq            (smp_iq),
    .cfg_gauge         (cfg_gauge),
    .cfg_average       (cfg_average),
    .cfg_pairs         (cfg_pairs),
    .cfg_filter        (cfg_filter),
    .cfg_pending       (cfg_pending),
    .cfg_apply         (cfg_apply),
    .short_pulse_event (short_pulse_event),
    .sample_valid      (sample_valid),
    .sample_iq         (sample_iq),
    .beat_valid        (beat_valid),
    .beat_start        (beat_start),
    .beat_config       (beat_config),
    .beat_index        (beat_index),
    .beat_gauge        (beat_gauge),
    .beat_average      (beat_average),
    .beat_filter       (beat_filter)
  );

  gauge_delay_reference #(
    .LANES (LANES)
  ) u_reference (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .sample_valid  (sample_valid),
    .sample_iq     (sample_iq),
    .beat_valid    (beat_valid),
    .beat_start    (beat_start),
    .beat_config   (beat_config),
    .beat_index    (beat_index),
    .beat_gauge    (beat_gauge),
    .beat_average  (beat_average),
    .beat_filter   (beat_filter),
    .delay_valid   (expected.valid),
    .delay_start   (expected.start),
    .delay_config  (expected.config_bit),
    .delay_index   (expected.index),
    .delay_average (expected.average),
    .delay_filter  (expected.filter),
    .delay_new     (expected.new_samples),
    .delay_old     (expected.old_samples)
  );

  gauge_delay #(
    .LANES (LANES)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .sample_valid  (sample_valid),
    .sample_iq     (sample_iq),
    .beat_valid    (beat_valid),
    .beat_start    (beat_start),
    .beat_config   (beat_config),
    .beat_index    (beat_index),
    .beat_gauge    (beat_gauge),
    .beat_average  (beat_average),
    .beat_filter   (beat_filter),
    .delay_valid   (actual.valid),
    .delay_start   (actual.start),
    .delay_config  (actual.config_bit),
    .delay_index   (actual.index),
    .delay_average (actual.average),
    .delay_filter  (actual.filter),
    .delay_new     (actual.new_samples),
    .delay_old     (actual.old_samples)
  );

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // xorshift64, so that a seed gives the same run in every simulator
  function automatic int unsigned random_below(input int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return int'(random_state[62:31] % limit);
  endfunction

  function automatic logic [31:0] random_word();
    void'(random_below(2));
    return random_state[63:32];
  endfunction

  // ==========================================================================
  // Configuration copy, as the partition registers hold it
  // ==========================================================================

  logic       capture = 1'b0;
  logic [4:0] next_gauge;
  logic [1:0] next_average;
  logic [9:0] next_pairs;
  logic [3:0] next_filter;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_pending <= 1'b0;
      cfg_gauge   <= '0;
      cfg_average <= '0;
      cfg_pairs   <= RESET_PAIRS;
      cfg_filter  <= RESET_FILTER;
    end else begin
      if (capture) begin
        cfg_gauge   <= next_gauge;
        cfg_average <= next_average;
        cfg_pairs   <= next_pairs;
        cfg_filter  <= next_filter;
      end
      cfg_pending <= capture | (cfg_pending & ~cfg_apply);
    end
  end

  // Mostly short pulses, so that pulse starts and gauge changes are many
  task automatic draw_configuration();
    int size;
    next_gauge   = 5'(random_below(GAUGES));
    next_average = 2'(random_below(4));
    next_filter  = 4'(random_below(16));
    size = random_below(10);
    if (size < 6)
      next_pairs = 10'(random_below(32));
    else if (size < 9)
      next_pairs = 10'(32 + random_below(224));
    else
      next_pairs = 10'(random_below(1024));
  endtask

  // ==========================================================================
  // Traffic
  // ==========================================================================

  int         cycle = 0;
  int         resets = 0;
  int         gap_percent;
  int         flag_percent;
  int         config_percent;
  int         shortest;
  int         longest;
  int         regime_left = 0;
  int         valid_since_flag = 0;
  int         next_flag = 1;
  int         reset_left = 0;

  // A regime holds for a few thousand cycles. Its flag spacing runs from
  // starts that are mostly ignored to pulses far longer than their channels.
  task automatic draw_regime();
    int gaps [6] = '{0, 0, 3, 15, 50, 85};
    int configs [4] = '{0, 25, 60, 100};
    regime_left = 500 + random_below(4000);
    gap_percent = gaps[random_below(6)];
    flag_percent = random_below(3) == 0 ? 20 : 2;
    config_percent = configs[random_below(4)];
    case (random_below(4))
      0: begin shortest = 1;   longest = 40;   end
      1: begin shortest = 32;  longest = 120;  end
      2: begin shortest = 60;  longest = 600;  end
      default: begin shortest = 300; longest = 2500; end
    endcase
  endtask

  // One line, applied at the falling edge
  task automatic drive_line();
    if (regime_left == 0)
      draw_regime();
    regime_left--;

    // Resets assert and release away from the rising edge, as the
    // synchronizer's output does
    if (reset_left > 0) begin
      reset_left--;
      rst_n = reset_left == 0;
    end else if (random_below(RESET_ODDS) == 0) begin
      rst_n = 1'b0;
      reset_left = 1 + random_below(6);
      resets++;
    end

    smp_iq = {random_word(), random_word()};
    smp_valid = random_below(100) >= gap_percent;
    smp_pulse = 1'b0;
    capture = random_below(2000) == 0;
    if (smp_valid) begin
      valid_since_flag++;
      if (valid_since_flag >= next_flag) begin
        smp_pulse = 1'b1;
        valid_since_flag = 0;
        next_flag = shortest + random_below(longest - shortest + 1);
        capture |= random_below(100) < config_percent;
      end
    end else begin
      smp_pulse = random_below(100) < flag_percent;
    end
    if (capture)
      draw_configuration();
  endtask

  // ==========================================================================
  // Comparison
  // ==========================================================================

  int         errors = 0;
  int         errors_valid = 0;
  longint     compared = 0;
  int         beats = 0;
  int         starts = 0;
  int         applied = 0;
  int         gauge_changes = 0;
  int         full [GAUGES];
  int         early [GAUGES];
  logic [4:0] last_gauge = '0;
  logic [4:0] output_gauge = '0;

  // Release 1.2 leaves its output samples unknown until the first beat,
  // because that register has no reset, so only its known bits are compared.
  function automatic bit differs(input logic [63:0] project, input logic [63:0] reference);
    for (int i = 0; i < 64; i++)
      if (!$isunknown(reference[i]) && project[i] !== reference[i])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic string differences();
    string text;
    text = "";
    if (differs(actual.valid, expected.valid))
      text = {text, $sformatf(" delay_valid %b/%b", actual.valid, expected.valid)};
    if (differs(actual.start, expected.start))
      text = {text, $sformatf(" delay_start %b/%b", actual.start, expected.start)};
    if (differs(actual.config_bit, expected.config_bit))
      text = {text, $sformatf(" delay_config %b/%b", actual.config_bit, expected.config_bit)};
    if (differs(actual.index, expected.index))
      text = {text, $sformatf(" delay_index %0d/%0d", actual.index, expected.index)};
    if (differs(actual.average, expected.average))
      text = {text, $sformatf(" delay_average %0d/%0d", actual.average, expected.average)};
    if (differs(actual.filter, expected.filter))
      text = {text, $sformatf(" delay_filter %0d/%0d", actual.filter, expected.filter)};
    if (differs(actual.new_samples, expected.new_samples))
      text = {text, $sformatf(" delay_new %h/%h", actual.new_samples, expected.new_samples)};
    if (differs(actual.old_samples, expected.old_samples))
      text = {text, $sformatf(" delay_old %h/%h", actual.old_samples, expected.old_samples)};
    return text;
  endfunction

  task automatic compare(input string edge_name);
    string text;
    compared++;
    if (actual === expected)
      return;
    text = differences();
    if (text == "")
      return;
    if (errors < ERRORS_SHOWN)
      $display("ERROR cycle %0d, %s edge, G = %0d, rst_n %b (project/release 1.2):%s", cycle, edge_name,
               output_gauge + 1, rst_n, text);
    errors++;
    if (expected.valid === 1'b1)
      errors_valid++;
  endtask

  // Outputs change on the rising edge and on a reset, which comes at the
  // falling edge, so both edges are followed by a comparison.
  initial begin
    forever begin
      @(posedge clk);
      #1 compare("rising");
      @(negedge clk);
      #1 compare("falling");
    end
  end

  // Gauge of the beat at the outputs
  always @(posedge clk)
    if (beat_valid)
      output_gauge <= beat_gauge;

  // Reach of the run, counted at the delay line's input
  always @(negedge clk) begin
    if (rst_n && beat_valid) begin
      beats++;
      if (2 * int'(beat_index) >= int'(beat_gauge) + 1)
        full[beat_gauge]++;
      else
        early[beat_gauge]++;
      if (beat_start) begin
        starts++;
        if (beat_gauge != last_gauge)
          gauge_changes++;
        last_gauge = beat_gauge;
      end
      if (beat_config)
        applied++;
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    string holes;
    int    fewest_full;
    int    fewest_early;
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
    for (int gauge = 0; gauge < GAUGES; gauge++) begin
      full[gauge] = 0;
      early[gauge] = 0;
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (cycle = 0; cycle < cycles && errors < ERRORS_SHOWN; cycle++) begin
      @(negedge clk);
      drive_line();
    end
    repeat (4) @(negedge clk);

    holes = "";
    fewest_full = full[0];
    fewest_early = early[0];
    for (int gauge = 0; gauge < GAUGES; gauge++) begin
      if (full[gauge] < FULL_BEATS || early[gauge] < EARLY_BEATS)
        holes = {holes, $sformatf(" G = %0d (%0d and %0d beats)", gauge + 1, full[gauge], early[gauge])};
      fewest_full = full[gauge] < fewest_full ? full[gauge] : fewest_full;
      fewest_early = early[gauge] < fewest_early ? early[gauge] : fewest_early;
    end

    $display("seed %0d, %0d cycles: %0d beats, %0d pulse starts, %0d configurations applied", seed, cycle, beats,
             starts, applied);
    $display("%0d gauge changes, %0d resets, %0d comparisons", gauge_changes, resets, compared);
    $display("fewest beats of one gauge: %0d with both copies from the line, %0d with a zero copy", fewest_full,
             fewest_early);
    if (errors != 0) begin
      $display("DELAY LINE FAIL: %0d differences, %0d of them with delay_valid high in release 1.2", errors,
               errors_valid);
      $fatal(1, "delay line differs from release 1.2");
    end else if (holes != "") begin
      $display("DELAY LINE FAIL: too few beats for%s", holes);
      $fatal(1, "run too short for every gauge");
    end
    $display("DELAY LINE PASS: every output equal in every cycle, every G from 1 to 32 reached");
    $finish;
  end

endmodule
