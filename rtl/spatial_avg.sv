//------------------------------------------------------------------------------
// spatial_avg.sv: window sums of products into channels
//------------------------------------------------------------------------------

module spatial_avg #(
    parameter  int LANES      = 2,
    // A pulse holds at most 2,048 channels of 8 samples
    localparam int INDEX_BITS = (LANES == 1) ? 14 : 13
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,

    // Products
    input  logic                   prod_valid,
    input  logic                   prod_start,
    input  logic                   prod_config,
    input  logic [INDEX_BITS-1:0]  prod_index,
    input  logic [1:0]             prod_average,
    input  logic [3:0]             prod_filter,
    input  logic [29*LANES-1:0]    prod_re,
    input  logic [29*LANES-1:0]    prod_im,

    // Channels, slot c mod 2 valid in avg_valid
    output logic [1:0]             avg_valid,
    output logic [9:0]             avg_pair,
    output logic                   avg_start,
    output logic                   avg_config,
    output logic [3:0]             avg_filter,
    output logic [32*LANES-1:0]    avg_x,
    output logic [32*LANES-1:0]    avg_y
);

    //--------------------------------------------------------------------------
    // Window position
    //--------------------------------------------------------------------------

    // A window of M samples spans M / LANES beats. At LANES = 2 and M = 1
    // each lane is a window of its own.
    logic                  single;
    logic [1:0]            window_bits;
    logic [2:0]            window_mask;
    logic                  window_first;
    logic                  window_last;
    logic                  slot;
    logic [2:0]            pair_shift;
    logic [9:0]            pair_index;

    assign single      = (LANES == 2) && (prod_average == 2'd0);
    assign window_bits = (LANES == 2) ? prod_average - 2'(!single) : prod_average;
    assign window_mask = ~(3'b111 << window_bits);

    assign window_first = (prod_index[2:0] & window_mask) == 3'd0;
    assign window_last  = (prod_index[2:0] & window_mask) == window_mask;
    assign slot         = prod_index[{2'b00, window_bits}];

    // Channel c = 2 x pair + slot
    assign pair_shift = 3'(prod_average) + 3'(2 - LANES);
    assign pair_index = 10'(prod_index >> pair_shift);

    //--------------------------------------------------------------------------
    // Sums
    //--------------------------------------------------------------------------

    // Each lane register is also the running sum of its window, which
    // restarts at every pulse start because index 0 begins a window. The sums
    // are qualified by avg_valid and have no reset.
    logic [LANES-1:0] load;

    for (genvar lane = 0; lane < LANES; lane++) begin : lane_sum
        logic               lane_clk;
        logic signed [31:0] base_x;
        logic signed [31:0] base_y;
        logic signed [31:0] other_re;
        logic signed [31:0] other_im;
        logic signed [31:0] sum_x;
        logic signed [31:0] sum_y;

        if (LANES == 1) begin : one_lane
            assign load[lane] = prod_valid;
            assign other_re = '0;
            assign other_im = '0;
        end else begin : two_lanes
            assign load[lane] = prod_valid & (single | (slot == 1'(lane)));
            assign other_re = single ? 32'sd0 : 32'(signed'(prod_re[29*(1-lane) +: 29]));
            assign other_im = single ? 32'sd0 : 32'(signed'(prod_im[29*(1-lane) +: 29]));
        end

        assign base_x = (single | window_first) ? 32'sd0 : sum_x;
        assign base_y = (single | window_first) ? 32'sd0 : sum_y;

        clock_gate u_gate (
            .clk       (clk),
            .enable    (load[lane]),
            .scan_en   (scan_en),
            .gated_clk (lane_clk)
        );

        always_ff @(posedge lane_clk) begin
            sum_x <= base_x + 32'(signed'(prod_re[29*lane +: 29])) + other_re;
            sum_y <= base_y + 32'(signed'(prod_im[29*lane +: 29])) + other_im;
        end

        assign avg_x[32*lane +: 32] = sum_x;
        assign avg_y[32*lane +: 32] = sum_y;
    end

    //--------------------------------------------------------------------------
    // Channel metadata
    //--------------------------------------------------------------------------

    logic [1:0] channel_valid;

    always_comb begin
        channel_valid = 2'b00;
        if (prod_valid && single) begin
            channel_valid = 2'b11;
        end else if (prod_valid && window_last) begin
            channel_valid[slot] = 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            avg_valid  <= '0;
            avg_start  <= 1'b0;
            avg_config <= 1'b0;
        end else begin
            avg_valid  <= channel_valid;
            avg_start  <= prod_start;
            avg_config <= prod_config;
        end
    end

    // The arctangent takes the pair and the filter only with a valid channel
    // or a start.
    logic tag_clk;

    clock_gate u_tag_gate (
        .clk       (clk),
        .enable    (|channel_valid | prod_start),
        .scan_en   (scan_en),
        .gated_clk (tag_clk)
    );

    always_ff @(posedge tag_clk or negedge rst_n) begin
        if (!rst_n) begin
            avg_pair   <= '0;
            avg_filter <= '0;
        end else begin
            avg_pair   <= pair_index;
            avg_filter <= prod_filter;
        end
    end

endmodule
