//------------------------------------------------------------------------------
// gauge_delay.sv: sample delay line and gauge-delayed copy
//------------------------------------------------------------------------------

module gauge_delay #(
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

    // One beat a row, as far back as lane 0 reads at G = 32
    localparam int ROWS      = 31 / LANES + 2;
    localparam int WIDTH     = 28 * LANES;
    localparam int TURN_BITS = $clog2(2 * ROWS);

    //--------------------------------------------------------------------------
    // Write pointer
    //--------------------------------------------------------------------------

    // One-hot, at row 0 after a reset. The pointer runs on the free clock,
    // because a simulation whose reset is low from the start sees no falling
    // edge, and a gated pointer would then keep its start value.
    logic [ROWS-1:0] write_row;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_row <= ROWS'(1);
        end else if (sample_valid) begin
            write_row <= {write_row[ROWS-2:0], write_row[ROWS-1]};
        end
    end

    //--------------------------------------------------------------------------
    // Rows
    //--------------------------------------------------------------------------

    logic [WIDTH-1:0] line [0:ROWS-1];

    for (genvar row = 0; row < ROWS; row++) begin : rows
        logic             row_clk;
        logic [WIDTH-1:0] row_in;
        logic [WIDTH-1:0] row_q;

        clock_gate u_row_gate (
            .clk       (clk),
            .enable    (sample_valid & write_row[row]),
            .scan_en   (scan_en),
            .gated_clk (row_clk)
        );

        // The samples reach only the row being written, because a stopped
        // flop still pays for every toggle on its D input. The select comes
        // straight from a pointer flop, so the other rows' inputs stay still.
        assign row_in = sample_iq & {WIDTH{write_row[row]}};

        // Reset flops, so that the line never holds an unknown value
        always_ff @(posedge row_clk or negedge rst_n) begin
            if (!rst_n) begin
                row_q <= '0;
            end else begin
                row_q <= row_in;
            end
        end

        assign line[row] = row_q;
    end

    //--------------------------------------------------------------------------
    // Read rows
    //--------------------------------------------------------------------------

    // Sample n = LANES x beat + lane and its copy n - G (G = beat_gauge + 1)
    // lie (LANES - lane + beat_gauge) div LANES beats apart, so the rows
    // gauge_beat and gauge_beat + 1 beats back from the newest hold them all.
    logic [TURN_BITS-1:0] gauge_beat;
    logic [4:0]           gauge_lane;
    logic [2*ROWS-1:0]    pointer_twice;
    logic [ROWS-1:0]      pointer_turned;
    logic [ROWS-1:0]      newest_row;
    logic [ROWS-1:0]      recent_row;
    logic [ROWS-1:0]      older_row;

    assign gauge_beat     = TURN_BITS'(beat_gauge / LANES);
    assign gauge_lane     = 5'(beat_gauge % LANES);
    assign pointer_twice  = {write_row, write_row};
    assign pointer_turned = pointer_twice[gauge_beat +: ROWS];

    for (genvar row = 0; row < ROWS; row++) begin : row_select
        assign newest_row[row] = write_row[(row + 1) % ROWS];
        assign recent_row[row] = pointer_turned[(row + 1) % ROWS];
        assign older_row[row]  = pointer_turned[(row + 2) % ROWS];
    end

    logic [WIDTH-1:0] newest_data;
    logic [WIDTH-1:0] recent_data;
    logic [WIDTH-1:0] older_data;

    always_comb begin
        newest_data = '0;
        recent_data = '0;
        older_data  = '0;
        for (int row = 0; row < ROWS; row++) begin
            newest_data |= line[row] & {WIDTH{newest_row[row]}};
            recent_data |= line[row] & {WIDTH{recent_row[row]}};
            older_data  |= line[row] & {WIDTH{older_row[row]}};
        end
    end

    //--------------------------------------------------------------------------
    // Gauge select
    //--------------------------------------------------------------------------

    // Word k is the sample k places behind the last lane of the recent row
    logic [27:0] window [0:2*LANES-1];

    for (genvar word = 0; word < LANES; word++) begin : window_words
        assign window[word]         = recent_data[28*(LANES-1-word) +: 28];
        assign window[LANES + word] = older_data[28*(LANES-1-word) +: 28];
    end

    logic [28*LANES-1:0] select_new;
    logic [28*LANES-1:0] select_old;

    assign select_new = newest_data;

    // The copy is zero for n < G
    for (genvar lane = 0; lane < LANES; lane++) begin : lane_select
        logic [27:0]         copy;
        logic [INDEX_BITS:0] beat_first;
        logic [INDEX_BITS:0] sample_number;
        logic                early;

        always_comb begin
            copy = '0;
            for (int remainder = 0; remainder < LANES; remainder++) begin
                if (gauge_lane == 5'(remainder)) begin
                    copy = window[LANES - lane + remainder];
                end
            end
        end

        assign beat_first    = (INDEX_BITS + 1)'(LANES) * (INDEX_BITS + 1)'(beat_index);
        assign sample_number = beat_first + (INDEX_BITS + 1)'(lane);
        assign early = (sample_number <= (INDEX_BITS + 1)'(beat_gauge));

        assign select_old[28*lane +: 28] = early ? 28'd0 : copy;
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
