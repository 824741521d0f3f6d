s/^create_clock -name clk -period 10000 /create_clock -name clk -period 400 /
