//------------------------------------------------------------------------------
// cordic_atan.sv: pipelined vectoring CORDIC phase, one per lane
//------------------------------------------------------------------------------

module cordic_atan #(
    parameter int LANES = 2
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                scan_en,

    input  logic [1:0]          avg_valid,
    input  logic [9:0]          avg_pair,
    input  logic                avg_start,
    input  logic                avg_config,
    input  logic [3:0]          avg_filter,
    input  logic [32*LANES-1:0] avg_x,
    input  logic [32*LANES-1:0] avg_y,

    output logic [1:0]          chan_valid,
    output logic [9:0]          chan_pair,
    output logic [31:0]         chan_phase,
    output logic                chan_start,
    output logic                chan_config,
    output logic [3:0]          chan_filter
);

    //--------------------------------------------------------------------------
    // Angle table and stage layout
    //--------------------------------------------------------------------------

    // atan(2^-i) in units of 2^-20 turn
    localparam logic [19:0] ANGLE [0:15] = '{
        20'd131072, 20'd77376, 20'd40884, 20'd20753,
        20'd10417,  20'd5213,  20'd2607,  20'd1304,
        20'd652,    20'd326,   20'd163,   20'd81,
        20'd41,     20'd20,    20'd10,    20'd5
    };

    // Stage 0 is the pre-rotation, stage i + 1 follows iteration i and stage
    // 17 holds the rounded phase.
    localparam int LAST = 17;

    // Lowest angle bit that can be set in stage s. Bits below it are known to
    // be zero and get no register.
    function automatic int angle_low(int s);
        int low;
        low = 19;
        for (int i = 0; i < s; i++) begin
            for (int b = 0; b < 20; b++) begin
                if (ANGLE[i][b] && b < low) begin
                    low = b;
                end
            end
        end
        return low;
    endfunction

    //--------------------------------------------------------------------------
    // Channel metadata
    //--------------------------------------------------------------------------

    logic [1:0] stage_valid  [0:LAST-1];
    logic [9:0] stage_pair   [0:LAST-1];
    logic [LAST-1:0] stage_start;
    logic [LAST-1:0] stage_config;
    logic [3:0] stage_filter [0:LAST-1];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int s = 0; s < LAST; s++) begin
                stage_valid[s]  <= '0;
                stage_start[s]  <= 1'b0;
                stage_config[s] <= 1'b0;
            end
            chan_valid  <= '0;
            chan_start  <= 1'b0;
            chan_config <= 1'b0;
        end else begin
            stage_valid[0]  <= avg_valid;
            stage_start[0]  <= avg_start;
            stage_config[0] <= avg_config;
            for (int s = 1; s < LAST; s++) begin
                stage_valid[s]  <= stage_valid[s-1];
                stage_start[s]  <= stage_start[s-1];
                stage_config[s] <= stage_config[s-1];
            end
            chan_valid  <= stage_valid[LAST-1];
            chan_start  <= stage_start[LAST-1];
            chan_config <= stage_config[LAST-1];
        end
    end

    // The phase engine reads the pair only with a valid lane and the filter
    // only with a start, so a stage takes both only when its input carries
    // either. Valid, start and config stay on the free clock, because a start
    // can come without a valid lane and every one of them must clear again.
    for (genvar s = 0; s <= LAST; s++) begin : tag
        logic       load;
        logic       tag_clk;
        logic [9:0] pair_in;
        logic [3:0] filter_in;
        logic [9:0] pair;
        logic [3:0] filter;

        if (s == 0) begin : first
            assign load      = |avg_valid | avg_start;
            assign pair_in   = avg_pair;
            assign filter_in = avg_filter;
        end else begin : later
            assign load      = |stage_valid[s-1] | stage_start[s-1];
            assign pair_in   = stage_pair[s-1];
            assign filter_in = stage_filter[s-1];
        end

        clock_gate u_gate (
            .clk       (clk),
            .enable    (load),
            .scan_en   (scan_en),
            .gated_clk (tag_clk)
        );

        always_ff @(posedge tag_clk or negedge rst_n) begin
            if (!rst_n) begin
                pair   <= '0;
                filter <= '0;
            end else begin
                pair   <= pair_in;
                filter <= filter_in;
            end
        end

        if (s < LAST) begin : inner
            assign stage_pair[s]   = pair;
            assign stage_filter[s] = filter;
        end else begin : output_tags
            assign chan_pair   = pair;
            assign chan_filter = filter;
        end
    end

    //--------------------------------------------------------------------------
    // Lanes
    //--------------------------------------------------------------------------

    // Data registers have no reset: every one is qualified by the stage_valid
    // beside it. Each stage of a lane is clocked only when its lane loads.
    logic [15:0] lane_phase [0:LANES-1];

    for (genvar lane = 0; lane < LANES; lane++) begin : lane_path
        logic        [LAST:0] load;
        logic signed [33:0]   x_at [0:14];
        logic signed [33:0]   y_at [0:15];
        logic        [19:0]   z_at [0:16];

        // Stage enables
        assign load[0] = (LANES == 1) ? |avg_valid : avg_valid[lane];
        for (genvar s = 1; s <= LAST; s++) begin : enable
            assign load[s] = (LANES == 1) ? |stage_valid[s-1] : stage_valid[s-1][lane];
        end

        for (genvar s = 0; s <= LAST; s++) begin : stage
            logic gated_clk;

            clock_gate u_gate (
                .clk       (clk),
                .enable    (load[s]),
                .scan_en   (scan_en),
                .gated_clk (gated_clk)
            );

            if (s == 0) begin : prerotate
                logic signed [33:0] x_in;
                logic signed [33:0] y_in;
                logic               negative;
                logic signed [33:0] x;
                logic signed [33:0] y;
                logic               half;

                assign x_in = 34'(signed'(avg_x[32*lane +: 32]));
                assign y_in = 34'(signed'(avg_y[32*lane +: 32]));
                assign negative = x_in[33];

                // Rotate by half a turn when x < 0
                always_ff @(posedge gated_clk) begin
                    x <= negative ? -x_in : x_in;
                    y <= negative ? -y_in : y_in;
                    half <= negative;
                end

                assign x_at[0] = x;
                assign y_at[0] = y;
                assign z_at[0] = {half, 19'd0};
            end else if (s <= 14) begin : rotate
                localparam int ITERATION = s - 1;
                localparam int LOW = angle_low(s);
                // Iteration 14 reads only x >>> 14, so stage 14 drops the
                // low bits of x.
                localparam int X_LOW = (s == 14) ? 14 : 0;
                logic                   positive;
                logic signed [33:0]     x_next;
                logic signed [33:0]     y_next;
                logic        [19:LOW]   z_next;
                logic        [33:X_LOW] x;
                logic signed [33:0]     y;
                logic        [19:LOW]   z;

                assign positive = ~y_at[s-1][33];
                assign x_next = positive ? x_at[s-1] + (y_at[s-1] >>> ITERATION)
                                         : x_at[s-1] - (y_at[s-1] >>> ITERATION);
                assign y_next = positive ? y_at[s-1] - (x_at[s-1] >>> ITERATION)
                                         : y_at[s-1] + (x_at[s-1] >>> ITERATION);
                // The angle bits below LOW are zero on both sides
                assign z_next = positive ? z_at[s-1][19:LOW] + ANGLE[ITERATION][19:LOW]
                                         : z_at[s-1][19:LOW] - ANGLE[ITERATION][19:LOW];

                always_ff @(posedge gated_clk) begin
                    x <= x_next[33:X_LOW];
                    y <= y_next;
                    z <= z_next;
                end

                assign x_at[s] = 34'(x) << X_LOW;
                assign y_at[s] = y;
                assign z_at[s] = 20'(z) << LOW;
            end else if (s == 15) begin : sign
                // Iteration 14: only the sign of y is needed further on
                logic               positive;
                logic signed [33:0] y_next;
                logic        [19:0] z_next;
                logic               y_negative;
                logic        [19:0] z;

                assign positive = ~y_at[14][33];
                assign y_next = positive ? y_at[14] - (x_at[14] >>> 14)
                                         : y_at[14] + (x_at[14] >>> 14);
                assign z_next = positive ? z_at[14] + ANGLE[14]
                                         : z_at[14] - ANGLE[14];

                always_ff @(posedge gated_clk) begin
                    y_negative <= y_next[33];
                    z <= z_next;
                end

                assign y_at[15] = {y_negative, 33'd0};
                assign z_at[15] = z;
            end else if (s == 16) begin : angle
                // Iteration 15: the angle alone
                logic [19:0] z;

                always_ff @(posedge gated_clk) begin
                    z <= y_at[15][33] ? z_at[15] - ANGLE[15] : z_at[15] + ANGLE[15];
                end

                assign z_at[16] = z;
            end else begin : round
                // Round half up to 2^-16 turn
                logic [15:0] phase;

                always_ff @(posedge gated_clk) begin
                    phase <= z_at[16][19:4] + 16'(z_at[16][3]);
                end

                assign lane_phase[lane] = phase;
            end
        end
    end

    //--------------------------------------------------------------------------
    // Phase output
    //--------------------------------------------------------------------------

    // With one lane its phase serves both slots, and chan_valid picks the slot.
    if (LANES == 1) begin : one_lane
        assign chan_phase = {lane_phase[0], lane_phase[0]};
    end else begin : two_lanes
        assign chan_phase = {lane_phase[1], lane_phase[0]};
    end

endmodule
