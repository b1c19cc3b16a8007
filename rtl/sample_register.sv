//------------------------------------------------------------------------------
// sample_register.sv: west-column register of one sample port
//------------------------------------------------------------------------------

module sample_register #(
    parameter int LANES = 2
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                in_valid,
    input  logic                in_pulse,
    input  logic [28*LANES-1:0] in_iq,
    output logic                out_valid,
    output logic                out_pulse,
    output logic [28*LANES-1:0] out_iq
);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_pulse <= 1'b0;
        end else begin
            out_valid <= in_valid;
            out_pulse <= in_pulse;
        end
    end

    // Samples need no reset, because valid qualifies them
    always_ff @(posedge clk) begin
        out_iq <= in_iq;
    end

endmodule
