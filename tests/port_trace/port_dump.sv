// ============================================================================
// port_dump.sv -- every das_top port at every clk edge
// ============================================================================

`timescale 1ns/1ps

// Each port is read as the edge arrives, before any register acts on it. A
// value is written in hex, or in binary where one of its bits is X or Z, so
// that no bit is lost.
`define PORT_DUMP(name) \
    if (lines == 0) \
      header = {header, $sformatf(" %s:%0d", `"name`", $bits(das_top_tb.dut.name))}; \
    values = {values, " ", $isunknown(das_top_tb.dut.name) ? $sformatf("%b", das_top_tb.dut.name) \
                                                           : $sformatf("%h", das_top_tb.dut.name)};

module port_dump;

  localparam string FILE_NAME = "ports.trace";

  int    file;
  int    cycle = -1;
  int    lines = 0;
  string header = "ports";
  string values;

  initial begin
    file = $fopen(FILE_NAME, "w");
    if (file == 0)
      $fatal(1, "cannot write %s", FILE_NAME);
  end

  // Cycle N starts at the rising edge that samples stimulus line N.
  always @(posedge das_top_tb.dut.clk or negedge das_top_tb.dut.clk) begin
    if (das_top_tb.dut.clk)
      cycle++;
    values = $sformatf("%0d %s %.1f", cycle, das_top_tb.dut.clk ? "r" : "f", $realtime);

    // Clocks and resets
    `PORT_DUMP(clk)
    `PORT_DUMP(rst_n)
    `PORT_DUMP(ring_clk)
    `PORT_DUMP(ring_rst_n)

    // Samples
    `PORT_DUMP(smp0_valid)
    `PORT_DUMP(smp0_pulse)
    `PORT_DUMP(smp0_iq)
    `PORT_DUMP(smp1_valid)
    `PORT_DUMP(smp1_pulse)
    `PORT_DUMP(smp1_iq)
    `PORT_DUMP(smp2_valid)
    `PORT_DUMP(smp2_pulse)
    `PORT_DUMP(smp2_iq)
    `PORT_DUMP(smp3_valid)
    `PORT_DUMP(smp3_pulse)
    `PORT_DUMP(smp3_iq)
    `PORT_DUMP(raw_in)

    // Ring and test inputs
    `PORT_DUMP(ring_in_data)
    `PORT_DUMP(ring_in_frame)
    `PORT_DUMP(scan_en)
    `PORT_DUMP(test_mode)
    `PORT_DUMP(scan_in)

    // Results
    `PORT_DUMP(res0_valid)
    `PORT_DUMP(res0_pulse)
    `PORT_DUMP(res0_phase)
    `PORT_DUMP(res1_valid)
    `PORT_DUMP(res1_pulse)
    `PORT_DUMP(res1_phase)
    `PORT_DUMP(res2_valid)
    `PORT_DUMP(res2_pulse)
    `PORT_DUMP(res2_phase)
    `PORT_DUMP(res3_valid)
    `PORT_DUMP(res3_pulse)
    `PORT_DUMP(res3_phase)
    `PORT_DUMP(raw_out)

    // Ring and scan outputs
    `PORT_DUMP(ring_out_data)
    `PORT_DUMP(ring_out_frame)
    `PORT_DUMP(scan_out)

    if (lines == 0)
      $fwrite(file, "%s\n", header);
    $fwrite(file, "%s\n", values);
    lines++;
  end

  // The count closes the file, so that a cut file can be told from a whole one.
  final begin
    $fwrite(file, "end %0d\n", lines);
    $fclose(file);
  end

endmodule

`undef PORT_DUMP
