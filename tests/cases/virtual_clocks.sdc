# clocks on no port, so that no register is clocked
create_clock -name clk -period 8.474
create_clock -name pclk -period 20.0
create_clock -name test_clk -period 40.0
