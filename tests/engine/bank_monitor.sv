// ============================================================================
// bank_monitor.sv -- no access to the home pair's bank words
// ============================================================================

`timescale 1ns/1ps

// Pair 0 lives in the home registers, so address 0 of banks 0 and 2 must
// never be enabled (Bixbyite-DAS Specification, section 4.1). A breach ends
// the run with the bench's own failing verdict.
`define BANK_WATCH(fiber, bank) \
    if (das_top_tb.dut.fiber.bank.enable && das_top_tb.dut.fiber.bank.address == 9'd0 \
        && !das_top_tb.dut.test_mode) begin \
      $display("BENCH FAIL: bank monitor: %s.%s enabled at address 0 at %.1f ns", \
               `"fiber`", `"bank`", $realtime); \
      $finish; \
    end

module bank_monitor;

  always @(posedge das_top_tb.dut.clk) begin
    `BANK_WATCH(u_fiber0, u_bank0)
    `BANK_WATCH(u_fiber0, u_bank2)
    `BANK_WATCH(u_fiber1, u_bank0)
    `BANK_WATCH(u_fiber1, u_bank2)
    `BANK_WATCH(u_fiber2, u_bank0)
    `BANK_WATCH(u_fiber2, u_bank2)
    `BANK_WATCH(u_fiber3, u_bank0)
    `BANK_WATCH(u_fiber3, u_bank2)
  end

endmodule
