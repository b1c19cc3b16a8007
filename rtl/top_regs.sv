//------------------------------------------------------------------------------
// top_regs.sv: top node reference registers and their transfer to clk
//------------------------------------------------------------------------------

module top_regs (
    input  logic            ring_clk,
    input  logic            ring_rst_n,
    input  logic            clk,
    input  logic            rst_n,

    input  logic            reg_write,
    input  logic [6:0]      reg_address,
    input  logic [7:0]      reg_write_data,
    output logic [7:0]      reg_read_data,

    output logic [3:0][9:0] core_ref_start,
    output logic [3:0][2:0] core_ref_window,
    output logic [3:0]      core_ref_enable
);

    //--------------------------------------------------------------------------
    // Addresses
    //--------------------------------------------------------------------------

    // Fiber N owns 0x10 + 4N to 0x13 + 4N, of which the last is unmapped
    localparam logic [2:0] PAGE_REF       = 3'h1;
    localparam logic [1:0] FIELD_START_LO = 2'h0;
    localparam logic [1:0] FIELD_START_HI = 2'h1;
    localparam logic [1:0] FIELD_CTRL     = 2'h2;
    localparam logic [6:0] ADDRESS_STATUS = 7'h05;
    localparam logic [6:0] ADDRESS_ID     = 7'h07;
    localparam logic [7:0] NODE_ID        = 8'hD0;

    logic       ref_page;
    logic [1:0] fiber;
    logic [1:0] field;

    assign ref_page = (reg_address[6:4] == PAGE_REF);
    assign fiber    = reg_address[3:2];
    assign field    = reg_address[1:0];

    //--------------------------------------------------------------------------
    // Ring-side registers
    //--------------------------------------------------------------------------

    logic [3:0][9:0] ref_start;
    logic [3:0][2:0] ref_window;
    logic [3:0]      ref_enable;
    logic            ref_write;

    assign ref_write = reg_write & ref_page & (field != 2'h3);

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ref_start  <= '0;
            ref_window <= '0;
            ref_enable <= '0;
        end else if (ref_write) begin
            case (field)
                FIELD_START_LO: ref_start[fiber][7:0] <= reg_write_data;
                FIELD_START_HI: ref_start[fiber][9:8] <= reg_write_data[1:0];
                FIELD_CTRL: begin
                    ref_window[fiber] <= reg_write_data[2:0];
                    ref_enable[fiber] <= reg_write_data[7];
                end
                default: ;
            endcase
        end
    end

    //--------------------------------------------------------------------------
    // Ring side of the handshake
    //--------------------------------------------------------------------------

    logic        out_of_reset;
    logic        pending;
    logic        request;
    logic        acknowledge_sync;
    logic        want_sync;
    logic        start;
    logic [55:0] hold;
    logic        request_sync;
    logic        acknowledge;
    logic        want;
    logic        capture;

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
            pending      <= ~out_of_reset | ref_write | (pending & ~start);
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
            hold <= {ref_enable, ref_window, ref_start};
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
            acknowledge     <= 1'b0;
            want            <= 1'b1;
            core_ref_start  <= '0;
            core_ref_window <= '0;
            core_ref_enable <= '0;
        end else begin
            acknowledge <= request_sync;
            if (capture) begin
                want <= 1'b0;
                {core_ref_enable, core_ref_window, core_ref_start} <= hold;
            end
        end
    end

    //--------------------------------------------------------------------------
    // Read data
    //--------------------------------------------------------------------------

    logic busy;

    assign busy = pending | want_sync | request;

    always_comb begin
        reg_read_data = 8'h00;
        if (ref_page) begin
            case (field)
                FIELD_START_LO: reg_read_data = ref_start[fiber][7:0];
                FIELD_START_HI: reg_read_data = {6'b000000, ref_start[fiber][9:8]};
                FIELD_CTRL:     reg_read_data = {ref_enable[fiber], 4'b0000, ref_window[fiber]};
                default:        reg_read_data = 8'h00;
            endcase
        end else if (reg_address == ADDRESS_STATUS) begin
            reg_read_data = {6'b000000, busy, 1'b0};
        end else if (reg_address == ADDRESS_ID) begin
            reg_read_data = NODE_ID;
        end
    end

endmodule
