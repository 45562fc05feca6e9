// ---------------------------------------------------------------------------
// idle_toggles.vlt  Traced scopes of the toggle count
// ---------------------------------------------------------------------------

`verilator_config

tracing_off -scope "*"
tracing_on  -scope "idle_toggles_tb.configured"
tracing_on  -scope "idle_toggles_tb.bench.dut.gen_link*.u_lane.gen_engine*.u_engine.*"
tracing_on  -scope "idle_toggles_tb.bench.dut.gen_link*.u_lane.u_derotator.*"
