// ---------------------------------------------------------------------------
// idle_toggles_tb.sv  Traced top around the bench for the toggle count
// ---------------------------------------------------------------------------

module idle_toggles_tb;

  lovage_agc_tb bench ();

  // ---------------------------------------------------------------------------
  // Window marker
  // ---------------------------------------------------------------------------
  // Rises once both internal resets are low and every link is enabled, which
  // is the last configuration write of a run.
  logic configured = 1'b0;

  always @(posedge bench.clk_core) begin
    if (!bench.dut.rst_core && !bench.dut.rst_fabric && bench.dut.link_config[0].enable &&
        bench.dut.link_config[1].enable && bench.dut.link_config[2].enable)
      configured <= 1'b1;
  end

  initial begin
    string trace;
    if (!$value$plusargs("trace=%s", trace))
      trace = "toggles.vcd";
    $dumpfile(trace);
    $dumpvars(0, idle_toggles_tb);
  end

endmodule
