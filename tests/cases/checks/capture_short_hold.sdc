# Bad input of scripts/report_capture.tcl
# A hold uncertainty of 100 ps on scan_clk, which takes every capture path with less hold slack than that below 0.
set_clock_uncertainty -hold 100 [get_clocks scan_clk]
