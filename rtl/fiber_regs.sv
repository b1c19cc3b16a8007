//------------------------------------------------------------------------------
// fiber_regs.sv: partition registers and their transfer to clk
//------------------------------------------------------------------------------

module fiber_regs (
    input  logic       ring_clk,
    input  logic       ring_rst_n,
    input  logic       clk,
    input  logic       rst_n,
    input  logic       scan_en,

    input  logic       reg_write,
    input  logic [6:0] reg_address,
    input  logic [7:0] reg_write_data,
    output logic [7:0] reg_read_data,

    input  logic       cfg_apply,
    input  logic       short_pulse_event,
    output logic [4:0] cfg_gauge,
    output logic [1:0] cfg_average,
    output logic [9:0] cfg_pairs,
    output logic [3:0] cfg_filter,
    output logic       cfg_pending
);

    //--------------------------------------------------------------------------
    // Addresses and reset values
    //--------------------------------------------------------------------------

    localparam logic [6:0] ADDRESS_GAUGE    = 7'h00;
    localparam logic [6:0] ADDRESS_AVERAGE  = 7'h01;
    localparam logic [6:0] ADDRESS_PAIRS_LO = 7'h02;
    localparam logic [6:0] ADDRESS_PAIRS_HI = 7'h03;
    localparam logic [6:0] ADDRESS_FILTER   = 7'h04;
    localparam logic [6:0] ADDRESS_STATUS   = 7'h05;
    localparam logic [6:0] ADDRESS_ID       = 7'h07;

    localparam logic [4:0] RESET_GAUGE      = 5'h00;
    localparam logic [1:0] RESET_AVERAGE    = 2'h0;
    localparam logic [9:0] RESET_PAIRS      = 10'h3FF;
    localparam logic [3:0] RESET_FILTER     = 4'h4;
    localparam logic [7:0] NODE_ID          = 8'hD1;

    //--------------------------------------------------------------------------
    // Ring-side registers
    //--------------------------------------------------------------------------

    logic [4:0] gauge;
    logic [1:0] average;
    logic [9:0] pairs;
    logic [3:0] filter;

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            gauge   <= RESET_GAUGE;
            average <= RESET_AVERAGE;
            pairs   <= RESET_PAIRS;
            filter  <= RESET_FILTER;
        end else if (reg_write) begin
            case (reg_address)
                ADDRESS_GAUGE:    gauge       <= reg_write_data[4:0];
                ADDRESS_AVERAGE:  average     <= reg_write_data[1:0];
                ADDRESS_PAIRS_LO: pairs[7:0]  <= reg_write_data;
                ADDRESS_PAIRS_HI: pairs[9:8]  <= reg_write_data[1:0];
                ADDRESS_FILTER:   filter      <= reg_write_data[3:0];
                default:          ;
            endcase
        end
    end

    //--------------------------------------------------------------------------
    // Ring side of the handshake
    //--------------------------------------------------------------------------

    logic        config_write;
    logic        out_of_reset;
    logic        pending;
    logic        request;
    logic        acknowledge_sync;
    logic        want_sync;
    logic        start;
    logic [20:0] hold;
    logic        request_sync;
    logic        acknowledge;
    logic        want;
    logic        capture;

    assign config_write = reg_write & (reg_address <= ADDRESS_FILTER);

    // want is taken as a level, so a second core reset that comes before the
    // ring side has seen want fall still gets its copy.
    assign start = (pending | want_sync) & ~request & ~acknowledge_sync;

    // pending is raised in the first cycle after a ring reset, not by the
    // reset itself, so that no transfer can start while the node is in reset.
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            out_of_reset <= 1'b0;
            pending      <= 1'b0;
            request      <= 1'b0;
        end else begin
            out_of_reset <= 1'b1;
            pending      <= ~out_of_reset | config_write | (pending & ~start);
            if (start) begin
                request <= 1'b1;
            end else if (acknowledge_sync) begin
                request <= 1'b0;
            end
        end
    end

    // The holding register has no reset. A ring reset that met a transfer in
    // flight would otherwise change it under a core capture.
    always_ff @(posedge ring_clk) begin
        if (start) begin
            hold <= {filter, pairs, average, gauge};
        end
    end

    sync_2ff u_acknowledge_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (acknowledge),
        .q     (acknowledge_sync)
    );

    sync_2ff u_want_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (want),
        .q     (want_sync)
    );

    //--------------------------------------------------------------------------
    // Core side of the handshake
    //--------------------------------------------------------------------------

    sync_2ff u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request),
        .q     (request_sync)
    );

    assign capture = request_sync & ~acknowledge;

    // want asks the ring side for a fresh copy after a core reset
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acknowledge <= 1'b0;
            want        <= 1'b1;
            cfg_pending <= 1'b0;
        end else begin
            acknowledge <= request_sync;
            if (capture) begin
                want <= 1'b0;
            end
            cfg_pending <= capture | (cfg_pending & ~cfg_apply);
        end
    end

    // The copy is clocked only by the synchronized request, which is what
    // qualifies the crossing from hold.
    logic capture_clk;

    clock_gate u_capture_gate (
        .clk       (clk),
        .enable    (capture),
        .scan_en   (scan_en),
        .gated_clk (capture_clk)
    );

    always_ff @(posedge capture_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_gauge   <= RESET_GAUGE;
            cfg_average <= RESET_AVERAGE;
            cfg_pairs   <= RESET_PAIRS;
            cfg_filter  <= RESET_FILTER;
        end else begin
            {cfg_filter, cfg_pairs, cfg_average, cfg_gauge} <= hold;
        end
    end

    //--------------------------------------------------------------------------
    // Status
    //--------------------------------------------------------------------------

    logic short_pulse;
    logic short_pulse_sync;
    logic busy;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            short_pulse <= 1'b0;
        end else begin
            short_pulse <= short_pulse_event | (short_pulse & ~cfg_apply);
        end
    end

    sync_2ff u_short_pulse_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (short_pulse),
        .q     (short_pulse_sync)
    );

    assign busy = pending | want_sync | request;

    //--------------------------------------------------------------------------
    // Read data
    //--------------------------------------------------------------------------

    always_comb begin
        case (reg_address)
            ADDRESS_GAUGE:    reg_read_data = {3'b000, gauge};
            ADDRESS_AVERAGE:  reg_read_data = {6'b000000, average};
            ADDRESS_PAIRS_LO: reg_read_data = pairs[7:0];
            ADDRESS_PAIRS_HI: reg_read_data = {6'b000000, pairs[9:8]};
            ADDRESS_FILTER:   reg_read_data = {4'b0000, filter};
            ADDRESS_STATUS:   reg_read_data = {6'b000000, busy, short_pulse_sync};
            ADDRESS_ID:       reg_read_data = NODE_ID;
            default:          reg_read_data = 8'h00;
        endcase
    end

endmodule
