//------------------------------------------------------------------------------
// gauge_delay_reference.sv: release 1.2's delay line, kept for comparison
//------------------------------------------------------------------------------

module gauge_delay_reference #(
    parameter  int LANES      = 2,
    // A pulse holds at most 2,048 channels of 8 samples
    localparam int INDEX_BITS = (LANES == 1) ? 14 : 13
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,

    // Input register
    input  logic                   sample_valid,
    input  logic [28*LANES-1:0]    sample_iq,

    // Beats of the current pulse
    input  logic                   beat_valid,
    input  logic                   beat_start,
    input  logic                   beat_config,
    input  logic [INDEX_BITS-1:0]  beat_index,
    input  logic [4:0]             beat_gauge,
    input  logic [1:0]             beat_average,
    input  logic [3:0]             beat_filter,

    // Sample and delayed copy
    output logic                   delay_valid,
    output logic                   delay_start,
    output logic                   delay_config,
    output logic [INDEX_BITS-1:0]  delay_index,
    output logic [1:0]             delay_average,
    output logic [3:0]             delay_filter,
    output logic [28*LANES-1:0]    delay_new,
    output logic [28*LANES-1:0]    delay_old
);

    localparam int DEPTH = 32 + LANES;

    //--------------------------------------------------------------------------
    // Delay line
    //--------------------------------------------------------------------------

    // line[0] holds the newest sample, the last lane of the latest beat
    logic        line_clk;
    logic [27:0] line [0:DEPTH-1];

    clock_gate u_line_gate (
        .clk       (clk),
        .enable    (sample_valid),
        .scan_en   (scan_en),
        .gated_clk (line_clk)
    );

    // Reset flops, so that the line never holds an unknown value
    always_ff @(posedge line_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < DEPTH; k++) begin
                line[k] <= '0;
            end
        end else begin
            for (int k = 0; k < LANES; k++) begin
                line[k] <= sample_iq[28*(LANES-1-k) +: 28];
            end
            for (int k = LANES; k < DEPTH; k++) begin
                line[k] <= line[k-LANES];
            end
        end
    end

    //--------------------------------------------------------------------------
    // Gauge select
    //--------------------------------------------------------------------------

    // Sample n = LANES x beat + lane sits at line[LANES - 1 - lane], and its
    // copy n - G at line[LANES - 1 - lane + G]. The copy is zero for n < G.
    logic [28*LANES-1:0] select_new;
    logic [28*LANES-1:0] select_old;

    for (genvar lane = 0; lane < LANES; lane++) begin : lane_select
        logic [27:0]         tap [0:31];
        logic [INDEX_BITS:0] beat_first;
        logic [INDEX_BITS:0] sample_number;
        logic                early;

        for (genvar gauge = 0; gauge < 32; gauge++) begin : taps
            assign tap[gauge] = line[LANES - lane + gauge];
        end

        assign beat_first    = (INDEX_BITS + 1)'(LANES) * (INDEX_BITS + 1)'(beat_index);
        assign sample_number = beat_first + (INDEX_BITS + 1)'(lane);
        assign early = (sample_number <= (INDEX_BITS + 1)'(beat_gauge));

        assign select_new[28*lane +: 28] = line[LANES - 1 - lane];
        assign select_old[28*lane +: 28] = early ? 28'd0 : tap[beat_gauge];
    end

    //--------------------------------------------------------------------------
    // Output register
    //--------------------------------------------------------------------------

    logic output_clk;

    clock_gate u_output_gate (
        .clk       (clk),
        .enable    (beat_valid),
        .scan_en   (scan_en),
        .gated_clk (output_clk)
    );

    // Samples are qualified by delay_valid and have no reset
    always_ff @(posedge output_clk) begin
        delay_new <= select_new;
        delay_old <= select_old;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delay_valid   <= 1'b0;
            delay_start   <= 1'b0;
            delay_config  <= 1'b0;
            delay_index   <= '0;
            delay_average <= '0;
            delay_filter  <= '0;
        end else begin
            delay_valid   <= beat_valid;
            delay_start   <= beat_start;
            delay_config  <= beat_config;
            delay_index   <= beat_index;
            delay_average <= beat_average;
            delay_filter  <= beat_filter;
        end
    end

endmodule
