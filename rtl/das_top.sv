//------------------------------------------------------------------------------
// das_top.sv: Bixbyite-DAS top with four fiber partitions
//------------------------------------------------------------------------------

// A hardened partition takes no parameter from the top, so the top and its
// partitions share the lane count of the build
`ifndef DAS_LANES
`define DAS_LANES 2
`endif

module das_top #(
    parameter int LANES = `DAS_LANES
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                ring_clk,
    input  logic                ring_rst_n,
    input  logic                smp0_valid,
    input  logic                smp0_pulse,
    input  logic [28*LANES-1:0] smp0_iq,
    input  logic                smp1_valid,
    input  logic                smp1_pulse,
    input  logic [28*LANES-1:0] smp1_iq,
    input  logic                smp2_valid,
    input  logic                smp2_pulse,
    input  logic [28*LANES-1:0] smp2_iq,
    input  logic                smp3_valid,
    input  logic                smp3_pulse,
    input  logic [28*LANES-1:0] smp3_iq,
    input  logic [231:0]        raw_in,
    input  logic [7:0]          ring_in_data,
    input  logic                ring_in_frame,
    input  logic                scan_en,
    input  logic                test_mode,
    input  logic [9:0]          scan_in,
    output logic                res0_valid,
    output logic                res0_pulse,
    output logic [31:0]         res0_phase,
    output logic                res1_valid,
    output logic                res1_pulse,
    output logic [31:0]         res1_phase,
    output logic                res2_valid,
    output logic                res2_pulse,
    output logic [31:0]         res2_phase,
    output logic                res3_valid,
    output logic                res3_pulse,
    output logic [31:0]         res3_phase,
    output logic [231:0]        raw_out,
    output logic [7:0]          ring_out_data,
    output logic                ring_out_frame,
    output logic [9:0]          scan_out
);

    //--------------------------------------------------------------------------
    // Reset synchronizers
    //--------------------------------------------------------------------------

    logic core_rst_n;
    logic top_ring_rst_n;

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
        .rst_n_out (top_ring_rst_n)
    );

    //--------------------------------------------------------------------------
    // Raw-sample bus stations
    //--------------------------------------------------------------------------

    // The stations belong to the bus owner, so no reset of this block reaches
    // them and they hold no enable.
    logic [231:0] raw_station_a;
    logic [231:0] raw_station_b;

    always_ff @(posedge clk) begin
        raw_station_a <= raw_in;
        raw_station_b <= raw_station_a;
    end

    assign raw_out = raw_station_b;

    //--------------------------------------------------------------------------
    // Reference windows in the core domain
    //--------------------------------------------------------------------------

    logic [3:0][9:0] ref_start;
    logic [3:0][2:0] ref_window;
    logic [3:0]      ref_enable;

    //--------------------------------------------------------------------------
    // Fiber 0
    //--------------------------------------------------------------------------

    logic                sample0_valid;
    logic                sample0_pulse;
    logic [28*LANES-1:0] sample0_iq;
    logic                result0_valid;
    logic                result0_pulse;
    logic [31:0]         result0_phase;
    logic [7:0]          fiber0_ring_data;
    logic                fiber0_ring_frame;

    sample_register #(
        .LANES (LANES)
    ) u_sample0 (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .in_valid  (smp0_valid),
        .in_pulse  (smp0_pulse),
        .in_iq     (smp0_iq),
        .out_valid (sample0_valid),
        .out_pulse (sample0_pulse),
        .out_iq    (sample0_iq)
    );

    das_fiber u_fiber0 (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .smp_valid      (sample0_valid),
        .smp_pulse      (sample0_pulse),
        .smp_iq         (sample0_iq),
        .ring_in_data   (ring_in_data),
        .ring_in_frame  (ring_in_frame),
        .ring_out_data  (fiber0_ring_data),
        .ring_out_frame (fiber0_ring_frame),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[1:0]),
        .res_valid      (result0_valid),
        .res_pulse      (result0_pulse),
        .res_phase      (result0_phase),
        .scan_out       (scan_out[1:0])
    );

    ref_subtract u_result0 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .res_valid  (result0_valid),
        .res_pulse  (result0_pulse),
        .res_phase  (result0_phase),
        .ref_start  (ref_start[0]),
        .ref_window (ref_window[0]),
        .ref_enable (ref_enable[0]),
        .out_valid  (res0_valid),
        .out_pulse  (res0_pulse),
        .out_phase  (res0_phase)
    );

    //--------------------------------------------------------------------------
    // Fiber 1
    //--------------------------------------------------------------------------

    logic                sample1_valid;
    logic                sample1_pulse;
    logic [28*LANES-1:0] sample1_iq;
    logic                result1_valid;
    logic                result1_pulse;
    logic [31:0]         result1_phase;
    logic [7:0]          fiber1_ring_data;
    logic                fiber1_ring_frame;

    sample_register #(
        .LANES (LANES)
    ) u_sample1 (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .in_valid  (smp1_valid),
        .in_pulse  (smp1_pulse),
        .in_iq     (smp1_iq),
        .out_valid (sample1_valid),
        .out_pulse (sample1_pulse),
        .out_iq    (sample1_iq)
    );

    das_fiber u_fiber1 (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .smp_valid      (sample1_valid),
        .smp_pulse      (sample1_pulse),
        .smp_iq         (sample1_iq),
        .ring_in_data   (fiber0_ring_data),
        .ring_in_frame  (fiber0_ring_frame),
        .ring_out_data  (fiber1_ring_data),
        .ring_out_frame (fiber1_ring_frame),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[3:2]),
        .res_valid      (result1_valid),
        .res_pulse      (result1_pulse),
        .res_phase      (result1_phase),
        .scan_out       (scan_out[3:2])
    );

    ref_subtract u_result1 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .res_valid  (result1_valid),
        .res_pulse  (result1_pulse),
        .res_phase  (result1_phase),
        .ref_start  (ref_start[1]),
        .ref_window (ref_window[1]),
        .ref_enable (ref_enable[1]),
        .out_valid  (res1_valid),
        .out_pulse  (res1_pulse),
        .out_phase  (res1_phase)
    );

    //--------------------------------------------------------------------------
    // Fiber 2
    //--------------------------------------------------------------------------

    logic                sample2_valid;
    logic                sample2_pulse;
    logic [28*LANES-1:0] sample2_iq;
    logic                result2_valid;
    logic                result2_pulse;
    logic [31:0]         result2_phase;
    logic [7:0]          fiber2_ring_data;
    logic                fiber2_ring_frame;

    sample_register #(
        .LANES (LANES)
    ) u_sample2 (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .in_valid  (smp2_valid),
        .in_pulse  (smp2_pulse),
        .in_iq     (smp2_iq),
        .out_valid (sample2_valid),
        .out_pulse (sample2_pulse),
        .out_iq    (sample2_iq)
    );

    das_fiber u_fiber2 (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .smp_valid      (sample2_valid),
        .smp_pulse      (sample2_pulse),
        .smp_iq         (sample2_iq),
        .ring_in_data   (fiber1_ring_data),
        .ring_in_frame  (fiber1_ring_frame),
        .ring_out_data  (fiber2_ring_data),
        .ring_out_frame (fiber2_ring_frame),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[5:4]),
        .res_valid      (result2_valid),
        .res_pulse      (result2_pulse),
        .res_phase      (result2_phase),
        .scan_out       (scan_out[5:4])
    );

    ref_subtract u_result2 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .res_valid  (result2_valid),
        .res_pulse  (result2_pulse),
        .res_phase  (result2_phase),
        .ref_start  (ref_start[2]),
        .ref_window (ref_window[2]),
        .ref_enable (ref_enable[2]),
        .out_valid  (res2_valid),
        .out_pulse  (res2_pulse),
        .out_phase  (res2_phase)
    );

    //--------------------------------------------------------------------------
    // Fiber 3
    //--------------------------------------------------------------------------

    logic                sample3_valid;
    logic                sample3_pulse;
    logic [28*LANES-1:0] sample3_iq;
    logic                result3_valid;
    logic                result3_pulse;
    logic [31:0]         result3_phase;
    logic [7:0]          fiber3_ring_data;
    logic                fiber3_ring_frame;

    sample_register #(
        .LANES (LANES)
    ) u_sample3 (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .in_valid  (smp3_valid),
        .in_pulse  (smp3_pulse),
        .in_iq     (smp3_iq),
        .out_valid (sample3_valid),
        .out_pulse (sample3_pulse),
        .out_iq    (sample3_iq)
    );

    das_fiber u_fiber3 (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .smp_valid      (sample3_valid),
        .smp_pulse      (sample3_pulse),
        .smp_iq         (sample3_iq),
        .ring_in_data   (fiber2_ring_data),
        .ring_in_frame  (fiber2_ring_frame),
        .ring_out_data  (fiber3_ring_data),
        .ring_out_frame (fiber3_ring_frame),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[7:6]),
        .res_valid      (result3_valid),
        .res_pulse      (result3_pulse),
        .res_phase      (result3_phase),
        .scan_out       (scan_out[7:6])
    );

    ref_subtract u_result3 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .res_valid  (result3_valid),
        .res_pulse  (result3_pulse),
        .res_phase  (result3_phase),
        .ref_start  (ref_start[3]),
        .ref_window (ref_window[3]),
        .ref_enable (ref_enable[3]),
        .out_valid  (res3_valid),
        .out_pulse  (res3_pulse),
        .out_phase  (res3_phase)
    );

    //--------------------------------------------------------------------------
    // Top ring node
    //--------------------------------------------------------------------------

    logic       reg_write;
    logic [6:0] reg_address;
    logic [7:0] reg_write_data;
    logic [7:0] reg_read_data;

    ring_node u_ring_node (
        .ring_clk       (ring_clk),
        .ring_rst_n     (top_ring_rst_n),
        .ring_in_data   (fiber3_ring_data),
        .ring_in_frame  (fiber3_ring_frame),
        .ring_out_data  (ring_out_data),
        .ring_out_frame (ring_out_frame),
        .reg_write      (reg_write),
        .reg_address    (reg_address),
        .reg_write_data (reg_write_data),
        .reg_read_data  (reg_read_data)
    );

    top_regs u_top_regs (
        .ring_clk        (ring_clk),
        .ring_rst_n      (top_ring_rst_n),
        .clk             (clk),
        .rst_n           (core_rst_n),
        .reg_write       (reg_write),
        .reg_address     (reg_address),
        .reg_write_data  (reg_write_data),
        .reg_read_data   (reg_read_data),
        .core_ref_start  (ref_start),
        .core_ref_window (ref_window),
        .core_ref_enable (ref_enable)
    );

    //--------------------------------------------------------------------------
    // Scan
    //--------------------------------------------------------------------------

    // Chains 8 and 9 hold the top's own flops and are stitched in the layout
    assign scan_out[9:8] = 2'b00;

    // A top whose LANES differs from its partitions' must not elaborate
    // quietly: build both with DAS_LANES
    initial assert (LANES == `DAS_LANES)
        else $error("das_top: LANES is %0d, but the partitions have %0d lanes (DAS_LANES)", LANES, `DAS_LANES);

endmodule
