//------------------------------------------------------------------------------
// phase_engine.sv: per-channel unwrap and high-pass over four banks
//------------------------------------------------------------------------------

module phase_engine (
    input  logic         clk,
    input  logic         rst_n,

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
    logic       access_cancel;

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

    // cancel rule
    logic       repeat_bank;

    assign repeat_bank = |(issue_valid & chan_valid) & (issue_pair[0] == chan_pair[0]);

    // Priming compares against the running mark, not a copy taken at the
    // pulse start. The two agree for every channel, because a pulse writes
    // its channels in order and only its last row can be cancelled.
    logic [11:0] mark;
    logic [11:0] mark_base;
    logic [1:0]  access_primed;
    logic [1:0]  access_written;
    logic [11:0] mark_after;

    assign mark_base         = (access_start & access_config) ? 12'd0 : mark;
    assign access_primed[0]  = {1'b0, access_pair, 1'b0} >= mark_base;
    assign access_primed[1]  = {1'b0, access_pair, 1'b1} >= mark_base;
    assign access_written    = access_valid & ~{2{access_cancel}};
    assign mark_after        = {1'b0, access_pair, 1'b1} + {11'd0, access_valid[1]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_valid     <= 2'b00;
            issue_start     <= 1'b0;
            issue_config    <= 1'b0;
            access_valid    <= 2'b00;
            access_start    <= 1'b0;
            access_config   <= 1'b0;
            access_cancel   <= 1'b0;
            fetch_write     <= 2'b00;
            fetch_result    <= 2'b00;
            fetch_start     <= 1'b0;
            unwrap_write    <= 2'b00;
            unwrap_result   <= 2'b00;
            unwrap_start    <= 1'b0;
            highpass_write  <= 2'b00;
            highpass_result <= 2'b00;
            highpass_start  <= 1'b0;
            mark            <= 12'd0;
        end else begin
            issue_valid     <= chan_valid;
            issue_start     <= chan_start;
            issue_config    <= chan_config;
            access_valid    <= issue_valid;
            access_start    <= issue_start;
            access_config   <= issue_config;
            access_cancel   <= repeat_bank;
            fetch_write     <= access_written;
            fetch_result    <= access_written & ~access_primed;
            fetch_start     <= access_start;
            unwrap_write    <= fetch_write;
            unwrap_result   <= fetch_result;
            unwrap_start    <= fetch_start;
            highpass_write  <= unwrap_write;
            highpass_result <= unwrap_result;
            highpass_start  <= unwrap_start;
            if (|(access_written & access_primed)) begin
                mark <= mark_after;
            end else begin
                mark <= mark_base;
            end
        end
    end

    // The filter shift of a pulse waits in filter_next until the pulse's
    // first row reaches the high-pass stage. Pulse starts are at least 32
    // rows apart, so no later start can overwrite it on the way.
    always_ff @(posedge clk) begin
        issue_pair    <= chan_pair;
        access_pair   <= issue_pair;
        fetch_pair    <= access_pair;
        unwrap_pair   <= fetch_pair;
        highpass_pair <= unwrap_pair;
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

    always_ff @(posedge clk) begin
        upd_pair <= highpass_pair;
    end

    //--------------------------------------------------------------------------
    // Slots
    //--------------------------------------------------------------------------

    // Slot s holds channels 2j + s in banks 2s (even j) and 2s + 1 (odd j).
    for (genvar s = 0; s < 2; s++) begin : slot

        //----------------------------------------------------------------------
        // Phase on its way to the update
        //----------------------------------------------------------------------

        logic [15:0] issue_phase;
        logic [15:0] access_phase;
        logic [15:0] fetch_phase;

        always_ff @(posedge clk) begin
            issue_phase  <= chan_phase[16*s +: 16];
            access_phase <= issue_phase;
            fetch_phase  <= access_phase;
        end

        //----------------------------------------------------------------------
        // Read data at the bank pins
        //----------------------------------------------------------------------

        logic [63:0] read_word [2];

        always_ff @(posedge clk) begin
            read_word[0] <= bank_read_data[64*(2*s) +: 64];
            read_word[1] <= bank_read_data[64*(2*s+1) +: 64];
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

        assign fetched_word  = fetch_pair[0] ? read_word[1] : read_word[0];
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
        always_ff @(posedge clk) begin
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

        always_ff @(posedge clk) begin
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

        always_ff @(posedge clk) begin
            result <= result_phase;
        end

        assign upd_phase[16*s +: 16] = result;

        //----------------------------------------------------------------------
        // Write buffer
        //----------------------------------------------------------------------

        // Entry 0 is the older one. Per bank the read is served first, then
        // the oldest buffered write, then the write that is due.
        logic        due_valid;
        logic [9:0]  due_pair;
        logic [63:0] due_data;
        logic [1:0]  read_now;

        assign due_valid = highpass_write[s];
        assign due_pair  = highpass_pair;
        assign due_data  = {next_state, highpass_offset, highpass_phase};
        assign read_now  = {2{chan_valid[s]}} & {chan_pair[0], ~chan_pair[0]};

        logic [1:0]  buffer_valid;
        logic [9:0]  buffer_pair [2];
        logic [63:0] buffer_data [2];

        logic retire_first;
        logic retire_second;
        logic write_due;
        logic keep_first;
        logic keep_second;
        logic hold_due;

        assign retire_first  = buffer_valid[0] & ~read_now[buffer_pair[0][0]];
        assign retire_second = buffer_valid[1] & ~read_now[buffer_pair[1][0]]
                             & ~(buffer_valid[0] & (buffer_pair[0][0] == buffer_pair[1][0]));
        assign write_due     = due_valid & ~read_now[due_pair[0]]
                             & ~(buffer_valid[0] & (buffer_pair[0][0] == due_pair[0]))
                             & ~(buffer_valid[1] & (buffer_pair[1][0] == due_pair[0]));
        assign keep_first    = buffer_valid[0] & ~retire_first;
        assign keep_second   = buffer_valid[1] & ~retire_second;
        assign hold_due      = due_valid & ~write_due;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                buffer_valid <= 2'b00;
            end else begin
                buffer_valid[0] <= keep_first | keep_second | hold_due;
                buffer_valid[1] <= (keep_first & keep_second) | ((keep_first | keep_second) & hold_due);
            end
        end

        always_ff @(posedge clk) begin
            if (!keep_first) begin
                if (keep_second) begin
                    buffer_pair[0] <= buffer_pair[1];
                    buffer_data[0] <= buffer_data[1];
                end else begin
                    buffer_pair[0] <= due_pair;
                    buffer_data[0] <= due_data;
                end
            end
            if (!(keep_first & keep_second)) begin
                buffer_pair[1] <= due_pair;
                buffer_data[1] <= due_data;
            end
        end

        // A third write would be lost
        assert property (@(posedge clk) disable iff (!rst_n)
                         !(keep_first && keep_second && hold_due))
            else $error("phase_engine: write buffer of slot %0d overflows", s);

        // A read whose data can reach a result must not meet a pending write
        // of its own channel
        assert property (@(posedge clk) disable iff (!rst_n)
                         !(chan_valid[s] && !priming_row
                           && ((buffer_valid[0] && buffer_pair[0] == chan_pair)
                            || (buffer_valid[1] && buffer_pair[1] == chan_pair)
                            || (access_written[s] && access_pair == chan_pair)
                            || (fetch_write[s] && fetch_pair == chan_pair)
                            || (unwrap_write[s] && unwrap_pair == chan_pair)
                            || (highpass_write[s] && highpass_pair == chan_pair))))
            else $error("phase_engine: slot %0d reads pair %0d with its write pending", s, chan_pair);

        //----------------------------------------------------------------------
        // Bank input registers
        //----------------------------------------------------------------------

        for (genvar k = 0; k < 2; k++) begin : bank

            logic take_first;
            logic take_second;
            logic take_due;

            assign take_first  = retire_first & (buffer_pair[0][0] == 1'(k));
            assign take_second = retire_second & (buffer_pair[1][0] == 1'(k));
            assign take_due    = write_due & (due_pair[0] == 1'(k));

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
                    enable <= read_now[k] | take_first | take_second | take_due;
                    read   <= read_now[k];
                    write  <= take_first | take_second | take_due;
                end
            end

            always_ff @(posedge clk) begin
                if (read_now[k]) begin
                    address <= chan_pair[9:1];
                end else if (take_first) begin
                    address <= buffer_pair[0][9:1];
                end else if (take_second) begin
                    address <= buffer_pair[1][9:1];
                end else begin
                    address <= due_pair[9:1];
                end
                if (take_first) begin
                    write_data <= buffer_data[0];
                end else if (take_second) begin
                    write_data <= buffer_data[1];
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
