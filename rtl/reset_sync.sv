//------------------------------------------------------------------------------
// reset_sync.sv: reset synchronizer, asynchronous assert, synchronous release
//------------------------------------------------------------------------------

module reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic rst_n_out
);

    logic release_meta;
    logic release_out;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            release_meta <= 1'b0;
            release_out  <= 1'b0;
        end else begin
            release_meta <= 1'b1;
            release_out  <= release_meta;
        end
    end

    // In test mode the pin drives the reset directly, so that the shift of
    // the chains through these two flops can never reset the domain.
    assign rst_n_out = test_mode ? rst_n : release_out;

endmodule
