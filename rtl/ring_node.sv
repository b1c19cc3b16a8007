//------------------------------------------------------------------------------
// ring_node.sv: register ring node, two-cycle forwarding
//------------------------------------------------------------------------------

module ring_node (
    input  logic       ring_clk,
    input  logic       ring_rst_n,
    input  logic [7:0] ring_in_data,
    input  logic       ring_in_frame,
    output logic [7:0] ring_out_data,
    output logic       ring_out_frame,
    output logic       reg_write,
    output logic [6:0] reg_address,
    output logic [7:0] reg_write_data,
    input  logic [7:0] reg_read_data
);

    //--------------------------------------------------------------------------
    // Input register
    //--------------------------------------------------------------------------

    logic       line_frame;
    logic       armed;
    logic       in_frame;
    logic [7:0] in_data;

    // line_frame follows the frame bit through a reset as well, so a frame
    // that starts on the first edge out of reset is taken, while the tail of
    // a frame cut by the reset is dropped until the frame bit has been low.
    always_ff @(posedge ring_clk) begin
        line_frame <= ring_in_frame;
    end

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            armed    <= 1'b0;
            in_frame <= 1'b0;
            in_data  <= 8'h00;
        end else begin
            armed    <= armed | ~line_frame;
            in_frame <= ring_in_frame & (armed | ~line_frame);
            in_data  <= ring_in_data;
        end
    end

    //--------------------------------------------------------------------------
    // Frame decode
    //--------------------------------------------------------------------------

    // byte_count is the position of the byte in the input register, and in
    // the first idle cycle the length of the frame that ended (4 for longer).
    logic [2:0] byte_count;
    logic       target;
    logic       write_command;
    logic [6:0] address;
    logic [7:0] write_data;

    logic       hop_byte;
    logic       command_byte;
    logic       data_byte;

    assign hop_byte     = in_frame & (byte_count == 3'd0);
    assign command_byte = in_frame & (byte_count == 3'd1);
    assign data_byte    = in_frame & (byte_count == 3'd2);

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            byte_count    <= 3'd0;
            target        <= 1'b0;
            write_command <= 1'b0;
            address       <= 7'h00;
            write_data    <= 8'h00;
        end else begin
            if (!in_frame) begin
                byte_count <= 3'd0;
            end else if (byte_count != 3'd4) begin
                byte_count <= byte_count + 3'd1;
            end

            if (hop_byte) begin
                target <= (in_data == 8'h00);
            end

            if (command_byte) begin
                write_command <= in_data[7];
                address       <= in_data[6:0];
            end

            if (data_byte) begin
                write_data <= in_data;
            end
        end
    end

    //--------------------------------------------------------------------------
    // Frame error
    //--------------------------------------------------------------------------

    localparam logic [6:0] ADDRESS_STATUS = 7'h05;

    logic frame_error;
    logic length_error;
    logic status_address;
    logic error_clear;

    // In the first idle cycle byte_count is 1, 2 or 4 after a frame of the
    // wrong length, and 0 when no frame has ended.
    assign length_error   = ~in_frame & (byte_count != 3'd0) & (byte_count != 3'd3);
    assign status_address = (address == ADDRESS_STATUS);
    assign error_clear    = reg_write & status_address & write_data[2];

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            frame_error <= 1'b0;
        end else begin
            frame_error <= length_error | (frame_error & ~error_clear);
        end
    end

    //--------------------------------------------------------------------------
    // Output register
    //--------------------------------------------------------------------------

    logic       read_reply;
    logic [7:0] next_data;

    assign read_reply = data_byte & target & ~write_command;

    // STATUS bit 2 is the node's own frame error flag, and reads 0 from the
    // register block.
    always_comb begin
        if (!in_frame) begin
            next_data = 8'h00;
        end else if (hop_byte) begin
            next_data = in_data - 8'd1;
        end else if (read_reply) begin
            next_data = reg_read_data | {5'b00000, status_address & frame_error, 2'b00};
        end else begin
            next_data = in_data;
        end
    end

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ring_out_frame <= 1'b0;
            ring_out_data  <= 8'h00;
        end else begin
            ring_out_frame <= in_frame;
            ring_out_data  <= next_data;
        end
    end

    //--------------------------------------------------------------------------
    // Register access
    //--------------------------------------------------------------------------

    // A write is done in the first idle cycle, once the frame is known to
    // have had exactly three bytes.
    assign reg_write      = ~in_frame & (byte_count == 3'd3) & target & write_command;
    assign reg_address    = address;
    assign reg_write_data = write_data;

endmodule
