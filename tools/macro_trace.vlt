`verilator_config
// waveform for the macro power count: the nine macro instances only
tracing_off -scope "mre_tb.*"
tracing_on -scope "mre_tb.dut.*u_macro.*"
