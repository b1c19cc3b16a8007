//------------------------------------------------------------------------------
// fiber_output.sv: pairs channel results into result beats
//------------------------------------------------------------------------------

module fiber_output (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic [1:0]  upd_valid,
    input  logic [9:0]  upd_pair,
    input  logic [31:0] upd_phase,
    input  logic        upd_start,

    output logic        res_valid,
    output logic        res_pulse,
    output logic [31:0] res_phase
);

    //--------------------------------------------------------------------------
    // Phase clock
    //--------------------------------------------------------------------------

    // Both phase registers load only with a result
    logic phase_clk;

    clock_gate u_phase_gate (
        .clk       (clk),
        .enable    (|upd_valid),
        .scan_en   (scan_en),
        .gated_clk (phase_clk)
    );

    //--------------------------------------------------------------------------
    // Held lane 0
    //--------------------------------------------------------------------------

    // At M of 2 or more the even channel of a pair comes first and waits here
    // for its partner. A pulse start or the next even result drops it.
    logic        held_valid;
    logic [15:0] held_phase;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_valid <= 1'b0;
        end else begin
            held_valid <= (upd_valid == 2'b01) | (held_valid & ~upd_start & (upd_valid == 2'b00));
        end
    end

    always_ff @(posedge phase_clk) begin
        if (upd_valid[0]) begin
            held_phase <= upd_phase[15:0];
        end
    end

    //--------------------------------------------------------------------------
    // Result register
    //--------------------------------------------------------------------------

    logic        beat;
    logic [15:0] even_phase;

    assign beat       = upd_valid[1] & (upd_valid[0] | (held_valid & ~upd_start));
    assign even_phase = upd_valid[0] ? upd_phase[15:0] : held_phase;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            res_valid <= 1'b0;
            res_pulse <= 1'b0;
        end else begin
            res_valid <= beat;
            res_pulse <= beat & (upd_pair == 10'd0);
        end
    end

    always_ff @(posedge phase_clk or negedge rst_n) begin
        if (!rst_n) begin
            res_phase <= 32'h0;
        end else if (beat) begin
            res_phase <= {upd_phase[31:16], even_phase};
        end
    end

endmodule
