# Bad input of scripts/report_clocks.tcl
# Delays clk_core by 150 ps at its source, which puts its insertion over the limit at FF as well as at SS.
set_clock_latency -source 150 [get_clocks clk_core]
