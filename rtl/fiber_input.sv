//------------------------------------------------------------------------------
// fiber_input.sv: sample input register, pulse and beat tracking
//------------------------------------------------------------------------------

module fiber_input #(
    parameter  int LANES      = 2,
    // A pulse holds at most 2,048 channels of 8 samples
    localparam int INDEX_BITS = (LANES == 1) ? 14 : 13
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,

    // Sample port
    input  logic                   smp_valid,
    input  logic                   smp_pulse,
    input  logic [28*LANES-1:0]    smp_iq,

    // Configuration from the register file
    input  logic [4:0]             cfg_gauge,
    input  logic [1:0]             cfg_average,
    input  logic [9:0]             cfg_pairs,
    input  logic [3:0]             cfg_filter,
    input  logic                   cfg_pending,
    output logic                   cfg_apply,
    output logic                   short_pulse_event,

    // Input register, into the delay line
    output logic                   sample_valid,
    output logic [28*LANES-1:0]    sample_iq,

    // Beats of the current pulse, aligned with the delay line
    output logic                   beat_valid,
    output logic                   beat_start,
    output logic                   beat_config,
    output logic [INDEX_BITS-1:0]  beat_index,
    output logic [4:0]             beat_gauge,
    output logic [1:0]             beat_average,
    output logic [3:0]             beat_filter
);

    // A start is accepted 64 samples after the last accepted one
    localparam int SPACING      = 64 / LANES;
    localparam int SPACING_BITS = (LANES == 1) ? 7 : 6;
    // Last beat under the reset configuration of 1,024 pairs at M = 1
    localparam int RESET_LAST   = 2048 / LANES - 1;

    //--------------------------------------------------------------------------
    // Sample input register
    //--------------------------------------------------------------------------

    logic sample_pulse;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_valid <= 1'b0;
            sample_pulse <= 1'b0;
        end else begin
            sample_valid <= smp_valid;
            sample_pulse <= smp_pulse;
        end
    end

    // Samples are qualified by sample_valid and have no reset
    always_ff @(posedge clk) begin
        sample_iq <= smp_iq;
    end

    //--------------------------------------------------------------------------
    // Pulse acceptance
    //--------------------------------------------------------------------------

    logic [SPACING_BITS-1:0] spacing;
    logic                    spacing_met;
    logic                    accept;

    assign spacing_met       = (spacing == SPACING_BITS'(SPACING));
    assign accept            = sample_valid & sample_pulse & spacing_met;
    assign cfg_apply         = accept & cfg_pending;
    assign short_pulse_event = sample_valid & sample_pulse & ~spacing_met;

    // Beats since the accepted start. It resets to the limit, so that the
    // first start after a reset is accepted.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spacing <= SPACING_BITS'(SPACING);
        end else if (accept) begin
            spacing <= SPACING_BITS'(1);
        end else if (sample_valid && !spacing_met) begin
            spacing <= spacing + 1'b1;
        end
    end

    //--------------------------------------------------------------------------
    // Configuration in use
    //--------------------------------------------------------------------------

    logic [2:0]            pending_shift;
    logic [INDEX_BITS-1:0] pending_mask;
    logic [INDEX_BITS-1:0] pending_last;
    logic [INDEX_BITS-1:0] last_index;

    // Last beat of a pulse: 2 x pairs x M samples, LANES to a beat
    assign pending_shift = 3'(cfg_average) + 3'(2 - LANES);
    assign pending_mask  = ~({INDEX_BITS{1'b1}} << pending_shift);
    assign pending_last  = (INDEX_BITS'(cfg_pairs) << pending_shift) | pending_mask;

    logic config_clk;

    clock_gate u_config_gate (
        .clk       (clk),
        .enable    (cfg_apply),
        .scan_en   (scan_en),
        .gated_clk (config_clk)
    );

    always_ff @(posedge config_clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_gauge   <= 5'd0;
            beat_average <= 2'd0;
            beat_filter  <= 4'd4;
            last_index   <= INDEX_BITS'(RESET_LAST);
        end else begin
            beat_gauge   <= cfg_gauge;
            beat_average <= cfg_average;
            beat_filter  <= cfg_filter;
            last_index   <= pending_last;
        end
    end

    //--------------------------------------------------------------------------
    // Beats of the pulse
    //--------------------------------------------------------------------------

    logic                  active;
    logic                  keep;
    logic [INDEX_BITS-1:0] index_now;
    logic [INDEX_BITS-1:0] last_now;

    assign keep      = sample_valid & (accept | active);
    assign index_now = accept ? '0 : beat_index + 1'b1;
    assign last_now  = cfg_apply ? pending_last : last_index;

    logic beat_clk;

    clock_gate u_beat_gate (
        .clk       (clk),
        .enable    (keep),
        .scan_en   (scan_en),
        .gated_clk (beat_clk)
    );

    always_ff @(posedge beat_clk or negedge rst_n) begin
        if (!rst_n) begin
            active     <= 1'b0;
            beat_index <= '0;
        end else begin
            active     <= (index_now != last_now);
            beat_index <= index_now;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid  <= 1'b0;
            beat_start  <= 1'b0;
            beat_config <= 1'b0;
        end else begin
            beat_valid  <= keep;
            beat_start  <= accept;
            beat_config <= cfg_apply;
        end
    end

endmodule
