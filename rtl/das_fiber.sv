//------------------------------------------------------------------------------
// das_fiber.sv: one fiber's partition
//------------------------------------------------------------------------------

`ifndef DAS_LANES
`define DAS_LANES 2
`endif

module das_fiber #(
    parameter int LANES = `DAS_LANES
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                ring_clk,
    input  logic                ring_rst_n,

    input  logic                smp_valid,
    input  logic                smp_pulse,
    input  logic [28*LANES-1:0] smp_iq,

    input  logic [7:0]          ring_in_data,
    input  logic                ring_in_frame,
    output logic [7:0]          ring_out_data,
    output logic                ring_out_frame,

    input  logic                scan_en,
    input  logic                test_mode,
    input  logic [1:0]          scan_in,

    output logic                res_valid,
    output logic                res_pulse,
    output logic [31:0]         res_phase,
    output logic [1:0]          scan_out
);

    localparam int INDEX_BITS = (LANES == 1) ? 14 : 13;

    // The chains are stitched in the layout
    assign scan_out = 2'b00;

    //--------------------------------------------------------------------------
    // Resets
    //--------------------------------------------------------------------------

    logic core_rst_n;
    logic ring_sync_rst_n;

    reset_sync u_core_reset_sync (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    reset_sync u_ring_reset_sync (
        .clk       (ring_clk),
        .rst_n     (ring_rst_n),
        .test_mode (test_mode),
        .rst_n_out (ring_sync_rst_n)
    );

    //--------------------------------------------------------------------------
    // Register ring
    //--------------------------------------------------------------------------

    logic       reg_write;
    logic [6:0] reg_address;
    logic [7:0] reg_write_data;
    logic [7:0] reg_read_data;
    logic       cfg_apply;
    logic       short_pulse_event;
    logic [4:0] cfg_gauge;
    logic [1:0] cfg_average;
    logic [9:0] cfg_pairs;
    logic [3:0] cfg_filter;
    logic       cfg_pending;

    ring_node u_ring_node (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_sync_rst_n),
        .ring_in_data   (ring_in_data),
        .ring_in_frame  (ring_in_frame),
        .ring_out_data  (ring_out_data),
        .ring_out_frame (ring_out_frame),
        .reg_write      (reg_write),
        .reg_address    (reg_address),
        .reg_write_data (reg_write_data),
        .reg_read_data  (reg_read_data)
    );

    fiber_regs u_regs (
        .ring_clk          (ring_clk),
        .ring_rst_n        (ring_sync_rst_n),
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .reg_write         (reg_write),
        .reg_address       (reg_address),
        .reg_write_data    (reg_write_data),
        .reg_read_data     (reg_read_data),
        .cfg_apply         (cfg_apply),
        .short_pulse_event (short_pulse_event),
        .cfg_gauge         (cfg_gauge),
        .cfg_average       (cfg_average),
        .cfg_pairs         (cfg_pairs),
        .cfg_filter        (cfg_filter),
        .cfg_pending       (cfg_pending)
    );

    //--------------------------------------------------------------------------
    // Input register and pulse tracking
    //--------------------------------------------------------------------------

    logic                  sample_valid;
    logic [28*LANES-1:0]   sample_iq;
    logic                  beat_valid;
    logic                  beat_start;
    logic                  beat_config;
    logic [INDEX_BITS-1:0] beat_index;
    logic [4:0]            beat_gauge;
    logic [1:0]            beat_average;
    logic [3:0]            beat_filter;

    fiber_input #(
        .LANES (LANES)
    ) u_input (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .smp_valid         (smp_valid),
        .smp_pulse         (smp_pulse),
        .smp_iq            (smp_iq),
        .cfg_gauge         (cfg_gauge),
        .cfg_average       (cfg_average),
        .cfg_pairs         (cfg_pairs),
        .cfg_filter        (cfg_filter),
        .cfg_pending       (cfg_pending),
        .cfg_apply         (cfg_apply),
        .short_pulse_event (short_pulse_event),
        .sample_valid      (sample_valid),
        .sample_iq         (sample_iq),
        .beat_valid        (beat_valid),
        .beat_start        (beat_start),
        .beat_config       (beat_config),
        .beat_index        (beat_index),
        .beat_gauge        (beat_gauge),
        .beat_average      (beat_average),
        .beat_filter       (beat_filter)
    );

    //--------------------------------------------------------------------------
    // Gauge delay
    //--------------------------------------------------------------------------

    logic                  delay_valid;
    logic                  delay_start;
    logic                  delay_config;
    logic [INDEX_BITS-1:0] delay_index;
    logic [1:0]            delay_average;
    logic [3:0]            delay_filter;
    logic [28*LANES-1:0]   delay_new;
    logic [28*LANES-1:0]   delay_old;

    gauge_delay #(
        .LANES (LANES)
    ) u_delay (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .sample_valid  (sample_valid),
        .sample_iq     (sample_iq),
        .beat_valid    (beat_valid),
        .beat_start    (beat_start),
        .beat_config   (beat_config),
        .beat_index    (beat_index),
        .beat_gauge    (beat_gauge),
        .beat_average  (beat_average),
        .beat_filter   (beat_filter),
        .delay_valid   (delay_valid),
        .delay_start   (delay_start),
        .delay_config  (delay_config),
        .delay_index   (delay_index),
        .delay_average (delay_average),
        .delay_filter  (delay_filter),
        .delay_new     (delay_new),
        .delay_old     (delay_old)
    );

    //--------------------------------------------------------------------------
    // Conjugate product
    //--------------------------------------------------------------------------

    logic                  prod_valid;
    logic                  prod_start;
    logic                  prod_config;
    logic [INDEX_BITS-1:0] prod_index;
    logic [1:0]            prod_average;
    logic [3:0]            prod_filter;
    logic [29*LANES-1:0]   prod_re;
    logic [29*LANES-1:0]   prod_im;

    conj_product #(
        .LANES (LANES)
    ) u_product (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .delay_valid   (delay_valid),
        .delay_start   (delay_start),
        .delay_config  (delay_config),
        .delay_index   (delay_index),
        .delay_average (delay_average),
        .delay_filter  (delay_filter),
        .delay_new     (delay_new),
        .delay_old     (delay_old),
        .prod_valid    (prod_valid),
        .prod_start    (prod_start),
        .prod_config   (prod_config),
        .prod_index    (prod_index),
        .prod_average  (prod_average),
        .prod_filter   (prod_filter),
        .prod_re       (prod_re),
        .prod_im       (prod_im)
    );

    //--------------------------------------------------------------------------
    // Averager
    //--------------------------------------------------------------------------

    logic [1:0]          avg_valid;
    logic [9:0]          avg_pair;
    logic                avg_start;
    logic                avg_config;
    logic [3:0]          avg_filter;
    logic [32*LANES-1:0] avg_x;
    logic [32*LANES-1:0] avg_y;

    spatial_avg #(
        .LANES (LANES)
    ) u_average (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .prod_valid   (prod_valid),
        .prod_start   (prod_start),
        .prod_config  (prod_config),
        .prod_index   (prod_index),
        .prod_average (prod_average),
        .prod_filter  (prod_filter),
        .prod_re      (prod_re),
        .prod_im      (prod_im),
        .avg_valid    (avg_valid),
        .avg_pair     (avg_pair),
        .avg_start    (avg_start),
        .avg_config   (avg_config),
        .avg_filter   (avg_filter),
        .avg_x        (avg_x),
        .avg_y        (avg_y)
    );

    //--------------------------------------------------------------------------
    // Arctangent
    //--------------------------------------------------------------------------

    logic [1:0]  chan_valid;
    logic [9:0]  chan_pair;
    logic [31:0] chan_phase;
    logic        chan_start;
    logic        chan_config;
    logic [3:0]  chan_filter;

    cordic_atan #(
        .LANES (LANES)
    ) u_cordic (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .avg_valid   (avg_valid),
        .avg_pair    (avg_pair),
        .avg_start   (avg_start),
        .avg_config  (avg_config),
        .avg_filter  (avg_filter),
        .avg_x       (avg_x),
        .avg_y       (avg_y),
        .chan_valid  (chan_valid),
        .chan_pair   (chan_pair),
        .chan_phase  (chan_phase),
        .chan_start  (chan_start),
        .chan_config (chan_config),
        .chan_filter (chan_filter)
    );

    //--------------------------------------------------------------------------
    // Phase engine and banks
    //--------------------------------------------------------------------------

    logic [3:0]   bank_enable;
    logic [3:0]   bank_write;
    logic [3:0]   bank_read;
    logic [35:0]  bank_address;
    logic [255:0] bank_write_data;
    logic [255:0] bank_read_data;
    logic [1:0]   upd_valid;
    logic [9:0]   upd_pair;
    logic [31:0]  upd_phase;
    logic         upd_start;

    phase_engine u_engine (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .chan_valid      (chan_valid),
        .chan_pair       (chan_pair),
        .chan_phase      (chan_phase),
        .chan_start      (chan_start),
        .chan_config     (chan_config),
        .chan_filter     (chan_filter),
        .bank_enable     (bank_enable),
        .bank_write      (bank_write),
        .bank_read       (bank_read),
        .bank_address    (bank_address),
        .bank_write_data (bank_write_data),
        .bank_read_data  (bank_read_data),
        .upd_valid       (upd_valid),
        .upd_pair        (upd_pair),
        .upd_phase       (upd_phase),
        .upd_start       (upd_start)
    );

    sram_512x64 u_bank0 (
        .clk        (clk),
        .test_mode  (test_mode),
        .enable     (bank_enable[0]),
        .write      (bank_write[0]),
        .read       (bank_read[0]),
        .address    (bank_address[8:0]),
        .write_data (bank_write_data[63:0]),
        .read_data  (bank_read_data[63:0])
    );

    sram_512x64 u_bank1 (
        .clk        (clk),
        .test_mode  (test_mode),
        .enable     (bank_enable[1]),
        .write      (bank_write[1]),
        .read       (bank_read[1]),
        .address    (bank_address[17:9]),
        .write_data (bank_write_data[127:64]),
        .read_data  (bank_read_data[127:64])
    );

    sram_512x64 u_bank2 (
        .clk        (clk),
        .test_mode  (test_mode),
        .enable     (bank_enable[2]),
        .write      (bank_write[2]),
        .read       (bank_read[2]),
        .address    (bank_address[26:18]),
        .write_data (bank_write_data[191:128]),
        .read_data  (bank_read_data[191:128])
    );

    sram_512x64 u_bank3 (
        .clk        (clk),
        .test_mode  (test_mode),
        .enable     (bank_enable[3]),
        .write      (bank_write[3]),
        .read       (bank_read[3]),
        .address    (bank_address[35:27]),
        .write_data (bank_write_data[255:192]),
        .read_data  (bank_read_data[255:192])
    );

    //--------------------------------------------------------------------------
    // Result register
    //--------------------------------------------------------------------------

    fiber_output u_output (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .upd_valid (upd_valid),
        .upd_pair  (upd_pair),
        .upd_phase (upd_phase),
        .upd_start (upd_start),
        .res_valid (res_valid),
        .res_pulse (res_pulse),
        .res_phase (res_phase)
    );

endmodule
