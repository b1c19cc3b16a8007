//------------------------------------------------------------------------------
// conj_product.sv: sample times conjugate of its delayed copy
//------------------------------------------------------------------------------

module conj_product #(
    parameter  int LANES      = 2,
    // A pulse holds at most 2,048 channels of 8 samples
    localparam int INDEX_BITS = (LANES == 1) ? 14 : 13
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,

    // Sample and delayed copy
    input  logic                   delay_valid,
    input  logic                   delay_start,
    input  logic                   delay_config,
    input  logic [INDEX_BITS-1:0]  delay_index,
    input  logic [1:0]             delay_average,
    input  logic [3:0]             delay_filter,
    input  logic [28*LANES-1:0]    delay_new,
    input  logic [28*LANES-1:0]    delay_old,

    // Products, re and im of lane l at [29l+28:29l]
    output logic                   prod_valid,
    output logic                   prod_start,
    output logic                   prod_config,
    output logic [INDEX_BITS-1:0]  prod_index,
    output logic [1:0]             prod_average,
    output logic [3:0]             prod_filter,
    output logic [29*LANES-1:0]    prod_re,
    output logic [29*LANES-1:0]    prod_im
);

    //--------------------------------------------------------------------------
    // Metadata
    //--------------------------------------------------------------------------

    logic                  term_valid;
    logic                  term_start;
    logic                  term_config;
    logic [INDEX_BITS-1:0] term_index;
    logic [1:0]            term_average;
    logic [3:0]            term_filter;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            term_valid   <= 1'b0;
            term_start   <= 1'b0;
            term_config  <= 1'b0;
            prod_valid   <= 1'b0;
            prod_start   <= 1'b0;
            prod_config  <= 1'b0;
        end else begin
            term_valid   <= delay_valid;
            term_start   <= delay_start;
            term_config  <= delay_config;
            prod_valid   <= term_valid;
            prod_start   <= term_start;
            prod_config  <= term_config;
        end
    end

    // Index, average and filter ride the product clocks. A start or a
    // configuration here always comes with a valid beat, and the averager
    // reads them only then.
    logic term_clk;
    logic prod_clk;

    always_ff @(posedge term_clk or negedge rst_n) begin
        if (!rst_n) begin
            term_index   <= '0;
            term_average <= '0;
            term_filter  <= '0;
        end else begin
            term_index   <= delay_index;
            term_average <= delay_average;
            term_filter  <= delay_filter;
        end
    end

    always_ff @(posedge prod_clk or negedge rst_n) begin
        if (!rst_n) begin
            prod_index   <= '0;
            prod_average <= '0;
            prod_filter  <= '0;
        end else begin
            prod_index   <= term_index;
            prod_average <= term_average;
            prod_filter  <= term_filter;
        end
    end

    //--------------------------------------------------------------------------
    // Products
    //--------------------------------------------------------------------------

    clock_gate u_term_gate (
        .clk       (clk),
        .enable    (delay_valid),
        .scan_en   (scan_en),
        .gated_clk (term_clk)
    );

    clock_gate u_prod_gate (
        .clk       (clk),
        .enable    (term_valid),
        .scan_en   (scan_en),
        .gated_clk (prod_clk)
    );

    // Terms and parts are qualified by term_valid and prod_valid and have no
    // reset. Every part is exact in 29 bits.
    for (genvar lane = 0; lane < LANES; lane++) begin : lane_product
        logic signed [13:0] i_new;
        logic signed [13:0] q_new;
        logic signed [13:0] i_old;
        logic signed [13:0] q_old;
        logic signed [27:0] term_ii;
        logic signed [27:0] term_qq;
        logic signed [27:0] term_qi;
        logic signed [27:0] term_iq;

        assign i_new = delay_new[28*lane +: 14];
        assign q_new = delay_new[28*lane + 14 +: 14];
        assign i_old = delay_old[28*lane +: 14];
        assign q_old = delay_old[28*lane + 14 +: 14];

        always_ff @(posedge term_clk) begin
            term_ii <= i_new * i_old;
            term_qq <= q_new * q_old;
            term_qi <= q_new * i_old;
            term_iq <= i_new * q_old;
        end

        always_ff @(posedge prod_clk) begin
            prod_re[29*lane +: 29] <= 29'(term_ii) + 29'(term_qq);
            prod_im[29*lane +: 29] <= 29'(term_qi) - 29'(term_iq);
        end
    end

endmodule
