//------------------------------------------------------------------------------
// ref_subtract.sv: result capture with reference mean subtraction
//------------------------------------------------------------------------------

module ref_subtract (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        res_valid,
    input  logic        res_pulse,
    input  logic [31:0] res_phase,

    input  logic [9:0]  ref_start,
    input  logic [2:0]  ref_window,
    input  logic        ref_enable,

    output logic        out_valid,
    output logic        out_pulse,
    output logic [31:0] out_phase
);

    //--------------------------------------------------------------------------
    // Capture register
    //--------------------------------------------------------------------------

    logic        capture_valid;
    logic        capture_pulse;
    logic [31:0] capture_phase;
    logic [9:0]  window_start;
    logic [2:0]  window_log;
    logic [7:0]  window_round;
    logic        window_enable;

    // The port feeds the capture register directly and the subtraction
    // follows in the output stage, so the path from the partition's result
    // register holds no logic.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_valid <= 1'b0;
            capture_pulse <= 1'b0;
            capture_phase <= 32'h0;
            window_start  <= 10'h000;
            window_log    <= 3'h0;
            window_round  <= 8'h01;
            window_enable <= 1'b0;
        end else begin
            capture_valid <= res_valid;
            capture_pulse <= res_valid & res_pulse;
            capture_phase <= res_phase;
            if (res_valid & res_pulse) begin
                window_start  <= ref_start;
                window_log    <= ref_window;
                window_round  <= 8'h01 << ref_window;
                window_enable <= ref_enable;
            end
        end
    end

    //--------------------------------------------------------------------------
    // Pair count and window
    //--------------------------------------------------------------------------

    logic [9:0]  pair_count;
    logic [9:0]  pair;
    logic [10:0] offset;
    logic [10:0] window_last;
    logic        in_window;
    logic        last_pair;

    assign pair        = capture_pulse ? 10'h000 : pair_count;
    assign offset      = {1'b0, pair} - {1'b0, window_start};
    assign window_last = (11'd1 << window_log) - 11'd1;
    assign in_window   = window_enable & ~offset[10] & ((offset[9:0] >> window_log) == 10'h000);
    assign last_pair   = window_enable & (offset == window_last);

    //--------------------------------------------------------------------------
    // Window sum and mean
    //--------------------------------------------------------------------------

    // The sum starts at 2^W (window_round), which rounds the mean to nearest.
    // Its range is 2^W plus 2^(W+1) results of 16 bits, which fits 24 bits.
    logic signed [23:0] sum;
    logic signed [23:0] sum_base;
    logic signed [23:0] sum_next;
    logic signed [16:0] lane_sum;
    logic signed [15:0] mean;
    logic               complete;

    assign lane_sum = {capture_phase[15], capture_phase[15:0]} + {capture_phase[31], capture_phase[31:16]};
    assign sum_base = capture_pulse ? {16'h0000, window_round} : sum;
    assign sum_next = sum_base + {{7{lane_sum[16]}}, lane_sum};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_count <= 10'h000;
            sum        <= 24'sh000000;
            complete   <= 1'b0;
        end else if (capture_valid) begin
            pair_count <= pair + 10'd1;
            sum        <= in_window ? sum_next : sum_base;
            complete   <= last_pair | (complete & ~capture_pulse);
        end
    end

    // The sum holds still once the window is complete, so the mean is taken
    // from it in the output stage and the add and the shift fall in separate
    // cycles, even for a pair that directly follows the window.
    assign mean = 16'(sum >>> ({1'b0, window_log} + 4'd1));

    //--------------------------------------------------------------------------
    // Subtraction and output register
    //--------------------------------------------------------------------------

    function automatic logic [15:0] saturate (input logic [16:0] value);
        if (value[16] != value[15]) begin
            return value[16] ? 16'h8000 : 16'h7FFF;
        end
        return value[15:0];
    endfunction

    logic        subtract;
    logic [16:0] difference_low;
    logic [16:0] difference_high;

    assign subtract        = capture_valid & ~capture_pulse & complete;
    assign difference_low  = {capture_phase[15], capture_phase[15:0]} - {mean[15], mean};
    assign difference_high = {capture_phase[31], capture_phase[31:16]} - {mean[15], mean};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_pulse <= 1'b0;
            out_phase <= 32'h0;
        end else begin
            out_valid <= capture_valid;
            out_pulse <= capture_pulse;
            if (subtract) begin
                out_phase <= {saturate(difference_high), saturate(difference_low)};
            end else begin
                out_phase <= capture_phase;
            end
        end
    end

endmodule
