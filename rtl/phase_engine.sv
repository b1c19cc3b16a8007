//------------------------------------------------------------------------------
// phase_engine.sv: per-channel unwrap and high-pass over four banks
//------------------------------------------------------------------------------

module phase_engine (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         test_mode,

    input  logic [1:0]   chan_valid,
    input  logic [9:0]   chan_pair,
    input  logic [31:0]  chan_phase,
    input  logic         chan_start,
    input  logic         chan_config,
    input  logic [3:0]   chan_filter,

    output logic [3:0]   bank_enable,
    output logic [3:0]   bank_write,
    output logic [3:0]   bank_read,
    output logic [35:0]  bank_address,
    output logic [255:0] bank_write_data,
    input  logic [255:0] bank_read_data,

    output logic [1:0]   upd_valid,
    output logic [9:0]   upd_pair,
    output logic [31:0]  upd_phase,
    output logic         upd_start
);

    //--------------------------------------------------------------------------
    // Row pipeline
    //--------------------------------------------------------------------------

    // Stages by the edge that loads them: issue (0), access (1), fetch (2),
    // unwrap (3) and high-pass (4). The write and the result follow at edge 5.
    logic [1:0] issue_valid;
    logic [9:0] issue_pair;
    logic       issue_start;
    logic       issue_config;

    logic [1:0] access_valid;
    logic [9:0] access_pair;
    logic       access_start;
    logic       access_config;

    logic [1:0] fetch_write;
    logic [1:0] fetch_result;
    logic [9:0] fetch_pair;
    logic       fetch_start;

    logic [1:0] unwrap_write;
    logic [1:0] unwrap_result;
    logic [9:0] unwrap_pair;
    logic       unwrap_start;

    logic [1:0] highpass_write;
    logic [1:0] highpass_result;
    logic [9:0] highpass_pair;
    logic       highpass_start;

    logic [3:0] filter_next;
    logic [3:0] filter_shift;

    // Pair 0 lives in a register of each slot, not in a bank
    logic chan_home;
    logic access_home;
    logic fetch_home;
    logic due_home;

    assign chan_home   = chan_pair == 10'd0;
    assign access_home = access_pair == 10'd0;
    assign fetch_home  = fetch_pair == 10'd0;
    assign due_home    = highpass_pair == 10'd0;

    // Priming compares against the running mark, not a copy taken at the
    // pulse start. The two agree for every channel, because a pulse writes
    // its channels in order.
    logic [11:0] mark;
    logic [11:0] mark_base;
    logic [1:0]  access_primed;
    logic [11:0] mark_after;

    assign mark_base         = (access_start & access_config) ? 12'd0 : mark;
    assign access_primed[0]  = {1'b0, access_pair, 1'b0} >= mark_base;
    assign access_primed[1]  = {1'b0, access_pair, 1'b1} >= mark_base;
    assign mark_after        = {1'b0, access_pair, 1'b1} + {11'd0, access_valid[1]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_valid     <= 2'b00;
            issue_start     <= 1'b0;
            issue_config    <= 1'b0;
            access_valid    <= 2'b00;
            access_start    <= 1'b0;
            access_config   <= 1'b0;
            fetch_write     <= 2'b00;
            fetch_result    <= 2'b00;
            fetch_start     <= 1'b0;
            unwrap_write    <= 2'b00;
            unwrap_result   <= 2'b00;
            unwrap_start    <= 1'b0;
            highpass_write  <= 2'b00;
            highpass_result <= 2'b00;
            highpass_start  <= 1'b0;
        end else begin
            issue_valid     <= chan_valid;
            issue_start     <= chan_start;
            issue_config    <= chan_config;
            access_valid    <= issue_valid;
            access_start    <= issue_start;
            access_config   <= issue_config;
            fetch_write     <= access_valid;
            fetch_result    <= access_valid & ~access_primed;
            fetch_start     <= access_start;
            unwrap_write    <= fetch_write;
            unwrap_result   <= fetch_result;
            unwrap_start    <= fetch_start;
            highpass_write  <= unwrap_write;
            highpass_result <= unwrap_result;
            highpass_start  <= unwrap_start;
        end
    end

    //--------------------------------------------------------------------------
    // Row stage clocks
    //--------------------------------------------------------------------------

    // The pair and phase of a row are read only behind its valid, write or
    // result bits, so each stage register is clocked only when a row that
    // needs it enters.
    logic issue_clk;
    logic access_clk;
    logic fetch_clk;
    logic unwrap_clk;
    logic highpass_clk;
    logic result_clk;

    clock_gate u_issue_gate (
        .clk       (clk),
        .enable    (|chan_valid),
        .scan_en   (scan_en),
        .gated_clk (issue_clk)
    );

    clock_gate u_access_gate (
        .clk       (clk),
        .enable    (|issue_valid),
        .scan_en   (scan_en),
        .gated_clk (access_clk)
    );

    clock_gate u_fetch_gate (
        .clk       (clk),
        .enable    (|access_valid),
        .scan_en   (scan_en),
        .gated_clk (fetch_clk)
    );

    clock_gate u_unwrap_gate (
        .clk       (clk),
        .enable    (|fetch_write),
        .scan_en   (scan_en),
        .gated_clk (unwrap_clk)
    );

    clock_gate u_highpass_gate (
        .clk       (clk),
        .enable    (|unwrap_write),
        .scan_en   (scan_en),
        .gated_clk (highpass_clk)
    );

    clock_gate u_result_gate (
        .clk       (clk),
        .enable    (|highpass_result),
        .scan_en   (scan_en),
        .gated_clk (result_clk)
    );

    always_ff @(posedge issue_clk) begin
        issue_pair <= chan_pair;
    end

    always_ff @(posedge access_clk) begin
        access_pair <= issue_pair;
    end

    always_ff @(posedge fetch_clk) begin
        fetch_pair <= access_pair;
    end

    always_ff @(posedge unwrap_clk) begin
        unwrap_pair <= fetch_pair;
    end

    always_ff @(posedge highpass_clk) begin
        highpass_pair <= unwrap_pair;
    end

    //--------------------------------------------------------------------------
    // Pulse bookkeeping
    //--------------------------------------------------------------------------

    logic mark_load;
    logic bookkeeping_clk;

    assign mark_load = (access_start & access_config) | (|(access_valid & access_primed));

    clock_gate u_bookkeeping_gate (
        .clk       (clk),
        .enable    (mark_load | chan_start | unwrap_start),
        .scan_en   (scan_en),
        .gated_clk (bookkeeping_clk)
    );

    always_ff @(posedge bookkeeping_clk or negedge rst_n) begin
        if (!rst_n) begin
            mark <= 12'd0;
        end else if (|(access_valid & access_primed)) begin
            mark <= mark_after;
        end else begin
            mark <= mark_base;
        end
    end

    // The filter shift of a pulse waits in filter_next until the pulse's
    // first row reaches the high-pass stage. Pulse starts are at least 32
    // rows apart, so no later start can overwrite it on the way.
    always_ff @(posedge bookkeeping_clk) begin
        if (chan_start) begin
            filter_next <= chan_filter;
        end
        if (unwrap_start) begin
            filter_shift <= filter_next;
        end
    end

    // A change of M at a configuration can bring the read of a channel
    // within L cycles of its previous read. Every channel of such a pulse is
    // primed and its read data unused, so the hazard check below skips it.
    logic priming_pulse;
    logic priming_row;

    assign priming_row = chan_start ? chan_config : priming_pulse;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            priming_pulse <= 1'b0;
        end else begin
            priming_pulse <= priming_row;
        end
    end

    //--------------------------------------------------------------------------
    // Result row
    //--------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            upd_valid <= 2'b00;
            upd_start <= 1'b0;
        end else begin
            upd_valid <= highpass_result;
            upd_start <= highpass_start;
        end
    end

    always_ff @(posedge result_clk) begin
        upd_pair <= highpass_pair;
    end

    //--------------------------------------------------------------------------
    // Slots
    //--------------------------------------------------------------------------

    // Slot s holds channels 2j + s in banks 2s (even j) and 2s + 1 (odd j),
    // except pair 0, whose state word stays in the slot's home register. Every
    // pulse has a pair 0, so each bank serves at most one access fewer than a
    // pulse has beats, and an odd pulse followed at once by the next one
    // still leaves the write buffer a free cycle to retire into.
    for (genvar s = 0; s < 2; s++) begin : slot

        //----------------------------------------------------------------------
        // Phase on its way to the update
        //----------------------------------------------------------------------

        logic [15:0] issue_phase;
        logic [15:0] access_phase;
        logic [15:0] fetch_phase;

        always_ff @(posedge issue_clk) begin
            issue_phase <= chan_phase[16*s +: 16];
        end

        always_ff @(posedge access_clk) begin
            access_phase <= issue_phase;
        end

        always_ff @(posedge fetch_clk) begin
            fetch_phase <= access_phase;
        end

        //----------------------------------------------------------------------
        // Read data at the bank pins
        //----------------------------------------------------------------------

        // A bank output changes only on a read, so each word is taken only in
        // the cycle after its bank was read.
        logic [63:0] read_word [2];
        logic [63:0] home_word;

        for (genvar k = 0; k < 2; k++) begin : read_register
            logic        read_clk;
            logic [63:0] word;

            clock_gate u_gate (
                .clk       (clk),
                .enable    (access_valid[s] & (~access_home | test_mode) & (access_pair[0] == 1'(k))),
                .scan_en   (scan_en),
                .gated_clk (read_clk)
            );

            always_ff @(posedge read_clk) begin
                word <= bank_read_data[64*(2*s+k) +: 64];
            end

            assign read_word[k] = word;
        end

        //----------------------------------------------------------------------
        // Update stage 1: wrapped difference and unwrap
        //----------------------------------------------------------------------

        logic [63:0] fetched_word;
        logic [15:0] stored_phase;
        logic [23:0] stored_offset;
        logic [23:0] stored_state;
        logic [15:0] phase_step;
        logic [23:0] offset_sum;

        // In test mode pair 0 takes the parked word of its bank, as every
        // other channel there does
        always_comb begin
            if (fetch_home & ~test_mode) begin
                fetched_word = home_word;
            end else if (fetch_pair[0]) begin
                fetched_word = read_word[1];
            end else begin
                fetched_word = read_word[0];
            end
        end
        assign stored_phase  = fetched_word[15:0];
        assign stored_offset = fetched_word[39:16];
        assign stored_state  = fetched_word[63:40];
        assign phase_step    = fetch_phase - stored_phase;
        assign offset_sum    = stored_offset + {{8{phase_step[15]}}, phase_step};

        logic [15:0] unwrap_phase;
        logic [23:0] unwrap_offset;
        logic [23:0] unwrap_state;

        // A primed channel and a row without a result carry zero state, so
        // the later stages give S' = 0 for it with no select of their own.
        always_ff @(posedge unwrap_clk) begin
            unwrap_phase  <= fetch_phase;
            unwrap_offset <= fetch_result[s] ? offset_sum : 24'd0;
            unwrap_state  <= fetch_result[s] ? stored_state : 24'd0;
        end

        //----------------------------------------------------------------------
        // Update stage 2: filter output
        //----------------------------------------------------------------------

        logic [15:0] highpass_phase;
        logic [23:0] highpass_offset;
        logic [23:0] highpass_state;
        logic [23:0] highpass_output;

        always_ff @(posedge highpass_clk) begin
            highpass_phase  <= unwrap_phase;
            highpass_offset <= unwrap_offset;
            highpass_state  <= unwrap_state;
            highpass_output <= {unwrap_offset[19:0], 4'h0} - unwrap_state;
        end

        //----------------------------------------------------------------------
        // Update stage 3: filter state and result
        //----------------------------------------------------------------------

        logic [23:0] filter_step;
        logic [23:0] next_state;
        logic [20:0] scaled_output;
        logic        result_high;
        logic        result_low;
        logic [15:0] result_phase;

        assign filter_step    = $signed(highpass_output) >>> filter_shift;
        assign next_state     = highpass_state + filter_step;
        assign scaled_output  = {highpass_output[23], highpass_output[23:4]} + {20'd0, highpass_output[3]};
        assign result_high    = ~scaled_output[20] & (|scaled_output[19:15]);
        assign result_low     = scaled_output[20] & ~(&scaled_output[19:15]);

        always_comb begin
            if (result_high) begin
                result_phase = 16'h7FFF;
            end else if (result_low) begin
                result_phase = 16'h8000;
            end else begin
                result_phase = scaled_output[15:0];
            end
        end

        logic [15:0] result;

        always_ff @(posedge result_clk) begin
            result <= result_phase;
        end

        assign upd_phase[16*s +: 16] = result;

        //----------------------------------------------------------------------
        // Home register of pair 0
        //----------------------------------------------------------------------

        // Test mode parks the home register with the banks
        logic home_clk;

        clock_gate u_home_gate (
            .clk       (clk),
            .enable    (highpass_write[s] & due_home & ~test_mode),
            .scan_en   (scan_en),
            .gated_clk (home_clk)
        );

        always_ff @(posedge home_clk) begin
            home_word <= {next_state, highpass_offset, highpass_phase};
        end

        //----------------------------------------------------------------------
        // Write buffer
        //----------------------------------------------------------------------

        // Per bank the read is served first, then the buffered write, then
        // the write that is due. A due write also waits while the buffered
        // write holds its bank, so writes to one bank retire in order.
        logic        due_valid;
        logic [9:0]  due_pair;
        logic [63:0] due_data;
        logic [1:0]  read_now;

        assign due_valid = highpass_write[s] & ~due_home;
        assign due_pair  = highpass_pair;
        assign due_data  = {next_state, highpass_offset, highpass_phase};
        assign read_now  = {2{chan_valid[s] & ~chan_home}} & {chan_pair[0], ~chan_pair[0]};

        logic        buffer_valid;
        logic [9:0]  buffer_pair;
        logic [63:0] buffer_data;

        logic retire_buffer;
        logic write_due;
        logic keep_buffer;
        logic hold_due;

        assign retire_buffer = buffer_valid & ~read_now[buffer_pair[0]];
        assign write_due     = due_valid & ~read_now[due_pair[0]]
                             & ~(buffer_valid & (buffer_pair[0] == due_pair[0]));
        assign keep_buffer   = buffer_valid & ~retire_buffer;
        assign hold_due      = due_valid & ~write_due;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                buffer_valid <= 1'b0;
            end else begin
                buffer_valid <= keep_buffer | hold_due;
            end
        end

        logic buffer_clk;

        clock_gate u_buffer_gate (
            .clk       (clk),
            .enable    (hold_due),
            .scan_en   (scan_en),
            .gated_clk (buffer_clk)
        );

        always_ff @(posedge buffer_clk) begin
            buffer_pair <= due_pair;
            buffer_data <= due_data;
        end

        // A second waiting write would be lost
        assert property (@(posedge clk) disable iff (!rst_n)
                         !(keep_buffer && hold_due))
            else $error("phase_engine: write buffer of slot %0d overflows", s);

        // A read whose data can reach a result must not meet a pending write
        // of its own channel
        assert property (@(posedge clk) disable iff (!rst_n)
                         !(chan_valid[s] && !priming_row
                           && ((buffer_valid && buffer_pair == chan_pair)
                            || (access_valid[s] && access_pair == chan_pair)
                            || (fetch_write[s] && fetch_pair == chan_pair)
                            || (unwrap_write[s] && unwrap_pair == chan_pair)
                            || (highpass_write[s] && highpass_pair == chan_pair))))
            else $error("phase_engine: slot %0d reads pair %0d with its write pending", s, $sampled(chan_pair));

        //----------------------------------------------------------------------
        // Bank input registers
        //----------------------------------------------------------------------

        for (genvar k = 0; k < 2; k++) begin : bank

            logic take_buffer;
            logic take_due;
            logic selected;

            assign take_buffer = retire_buffer & (buffer_pair[0] == 1'(k));
            assign take_due    = write_due & (due_pair[0] == 1'(k));
            assign selected    = read_now[k] | take_buffer | take_due;

            logic        enable;
            logic        read;
            logic        write;
            logic [8:0]  address;
            logic [63:0] write_data;

            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    enable <= 1'b0;
                    read   <= 1'b0;
                    write  <= 1'b0;
                end else begin
                    enable <= selected;
                    read   <= read_now[k];
                    write  <= take_buffer | take_due;
                end
            end

            // The address follows the bank enable and the data its writes, so
            // both hold while the bank is idle and the data also on reads.
            logic pins_clk;
            logic data_clk;

            clock_gate u_gate (
                .clk       (clk),
                .enable    (selected),
                .scan_en   (scan_en),
                .gated_clk (pins_clk)
            );

            clock_gate u_data_gate (
                .clk       (clk),
                .enable    (take_buffer | take_due),
                .scan_en   (scan_en),
                .gated_clk (data_clk)
            );

            always_ff @(posedge pins_clk) begin
                if (read_now[k]) begin
                    address <= chan_pair[9:1];
                end else if (take_buffer) begin
                    address <= buffer_pair[9:1];
                end else begin
                    address <= due_pair[9:1];
                end
            end

            always_ff @(posedge data_clk) begin
                if (take_buffer) begin
                    write_data <= buffer_data;
                end else begin
                    write_data <= due_data;
                end
            end

            assign bank_enable[2*s+k]               = enable;
            assign bank_read[2*s+k]                 = read;
            assign bank_write[2*s+k]                = write;
            assign bank_address[9*(2*s+k) +: 9]     = address;
            assign bank_write_data[64*(2*s+k) +: 64] = write_data;

        end

    end

endmodule
