// ---------------------------------------------------------------------------
// power_trace_tb.sv  Traced top around the bench for power activity
// ---------------------------------------------------------------------------

module power_trace_tb;

  lovage_agc_tb bench ();

  // ---------------------------------------------------------------------------
  // Window figures
  // ---------------------------------------------------------------------------
  // The first time all three links accept samples, which ends the
  // configuration of every run.
  longint configured_ns = -1;

  always @(posedge bench.clk_core) begin
    if (configured_ns < 0 && bench.accepting[0] && bench.accepting[1] && bench.accepting[2])
      configured_ns = longint'($realtime / 1ns);
  end

  // The first search of link 0 runs from its last needed sample to its record,
  // as the bench counts the full-load window.
  final begin
    $display("FIGURE configured_ns %0d", configured_ns);
    if (bench.load_end[0] >= 0) begin
      $display("FIGURE link0_search_from_ns %0d", bench.load_start[0] * bench.core_period_ps / 1000);
      $display("FIGURE link0_search_to_ns %0d", bench.load_end[0] * bench.core_period_ps / 1000);
    end
  end

  // ---------------------------------------------------------------------------
  // Trace of the window
  // ---------------------------------------------------------------------------
  // The trace holds the nets of the device alone, because the build limits
  // its depth. With +trace_stop the run ends with the window.
  initial begin
    string  trace;
    longint from_ns;
    longint to_ns;

    if ($value$plusargs("trace=%s", trace)) begin
      if (!$value$plusargs("trace_from_ns=%d", from_ns) || !$value$plusargs("trace_to_ns=%d", to_ns) ||
          to_ns <= from_ns) begin
        $display("TRACE FAIL no window given");
        $finish;
      end
      #(from_ns * 1ns);
      $dumpfile(trace);
      $dumpvars(1, bench.dut);
      $display("TRACE on at %0d ns", longint'($realtime / 1ns));
      #((to_ns - from_ns) * 1ns);
      $dumpoff;
      $dumpflush;
      $display("TRACE off at %0d ns", longint'($realtime / 1ns));
      if ($test$plusargs("trace_stop"))
        $finish;
    end
  end

endmodule
