# Bad input of scripts/report_clocks.tcl
# Delays clk_mac by 150 ps at its source, which breaks the skew to clk_core at the crossings.
set_clock_latency -source 150 [get_clocks clk_mac]
