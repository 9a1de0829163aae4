# Chapala-MDP functional mode
source /opt/signoff/sdc.tcl
set_units -time ps -capacitance fF

# clk_core
create_clock -name clk_core -period 1111.1 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_mac and clk_fab
# Each divided clock stands on the outputs of its division gate's copies and of the functional gates merged into
# them in the flow, found by name, with its latency counted from the root mux output. Its rising edges are those of
# clk_core at which the gates pass, and its high phase is half a core period.
set root_clock [get_pins -of_objects [get_cells u_clocking.u_root_mux.u_cell] -filter "direction == output"]
foreach {clock edges} {mac {1 2 5} fab {1 2 9}} {
  set gates [concat [get_cells u_clocking.u_${clock}_gate.u_cell*] \
    [get_cells -quiet -filter "ref_name =~ ICG*" clock_${clock}_gate_*]]
  set outputs [get_pins -of_objects $gates -filter "direction == output"]
  # Define the divided clock on every gate copy, with the root mux output as its source
  create_generated_clock -name clk_$clock -source $root_clock -master_clock clk_core -edges $edges $outputs
  # Stop clk_core at the loads of the gates, since the timer passes a master clock through a gate on whose output
  # a generated clock stands. Stopped on the gate outputs themselves, it left the generated clocks no source path.
  set_sense -type clock -stop_propagation -clocks [get_clocks clk_core] \
    [get_pins -of_objects [get_nets -of_objects $outputs] -filter "direction == input"]
}
set_clock_uncertainty -setup 60 [get_clocks clk_mac]
set_clock_uncertainty -hold 8 [get_clocks clk_mac]
set_clock_uncertainty -setup 120 [get_clocks clk_fab]
set_clock_uncertainty -hold 8 [get_clocks clk_fab]

# Merged gates
# A functional gate of a divided clock is merged into the division gate on clk_core, so its enable is captured
# at every core edge. At every core edge but the divided clock's own, the division enable holds the merged enable
# low whatever the functional enable does, so a functional enable launched by the divided clock has that clock's
# whole period, as it had before the merge. Hold is checked at the core edge that launched it.
foreach {clock setup} {mac 2 fab 4} {
  set enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" clock_${clock}_gate_*] \
    -filter "lib_pin_name == ENA"]
  if {[llength $enables]} {
    # Give each merged enable its divided clock's whole period, held by the division enable
    set_multicycle_path -setup $setup -from [get_clocks clk_$clock] -to $enables
    # Check hold at the core edge that launched the enable
    set_multicycle_path -hold -end [expr {$setup - 1}] -from [get_clocks clk_$clock] -to $enables
  }
}

# Mode
# Functional mode: the root mux passes clk_core, the division gates follow their enables, and the scan flops take D.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode: scan shift is off.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the test controller holds scan_clk low, so only clk_core reaches the root mux.
set_case_analysis 0 [get_ports scan_clk]
# Functional mode: the test controller holds the scan inputs low, so the first flop of each chain has no port path.
set_case_analysis 0 [get_ports {scan_in[*]}]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The macros have a typical view only, so they carry twice the derate.
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_128x64 fakeram_256x128 fakeregfile_64x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Ingress
set mac_edge [at_mean_arrival clk_mac]
set ingress_inputs [get_ports {ingress_valid ingress_data[*] ingress_start ingress_end ingress_bytes[*] ingress_venue[*]}]
set_input_delay {*}$mac_edge -max 890 $ingress_inputs
set_input_delay {*}$mac_edge -min 0 $ingress_inputs
set_output_delay {*}$mac_edge -max 890 [get_ports ingress_ready]
set_output_delay {*}$mac_edge -min 0 [get_ports ingress_ready]

# Egress
set egress_outputs [get_ports {egress_valid egress_data[*] egress_count[*]}]
set_input_delay {*}$mac_edge -max 1000 [get_ports egress_ready]
set_input_delay {*}$mac_edge -min 0 [get_ports egress_ready]
set_output_delay {*}$mac_edge -max 1000 $egress_outputs
set_output_delay {*}$mac_edge -min 0 $egress_outputs

# Host
set fab_edge [at_mean_arrival clk_fab]
set host_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set host_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fab_edge -max 2440 $host_inputs
set_input_delay {*}$fab_edge -min 0 $host_inputs
set_output_delay {*}$fab_edge -max 2220 $host_outputs
set_output_delay {*}$fab_edge -min 0 $host_outputs

# Divider sync
set core_edge [at_mean_arrival clk_core]
set_input_delay {*}$core_edge -max 500 [get_ports div_sync]
set_input_delay {*}$core_edge -min 0 [get_ports div_sync]

# Resets
set core_reset_stage [get_pins u_clocking.u_core_reset_sync.stage1_q*/D]
set mac_reset_stage [get_pins u_clocking.u_mac_reset_sync.stage1_q*/D]
set fab_reset_stage [get_pins u_clocking.u_fab_reset_sync.stage1_q*/D]
# rst_core_n is asynchronous and enters through its own two-flop synchronizer, so it is bounded to one core period and has no hold check.
set_max_delay -ignore_clock_latency 1111 -from [get_ports rst_core_n] -to $core_reset_stage
# The synchronizer's first stage may go metastable on any edge, so no hold check applies to rst_core_n.
set_false_path -hold -from [get_ports rst_core_n] -to $core_reset_stage
# rst_mac_n is asynchronous and enters through its own two-flop synchronizer, so it is bounded to one clk_mac period and has no hold check.
set_max_delay -ignore_clock_latency 2222 -from [get_ports rst_mac_n] -to $mac_reset_stage
# The synchronizer's first stage may go metastable on any edge, so no hold check applies to rst_mac_n.
set_false_path -hold -from [get_ports rst_mac_n] -to $mac_reset_stage
# rst_fab_n is asynchronous and enters through its own two-flop synchronizer, so it is bounded to one clk_fab period and has no hold check.
set_max_delay -ignore_clock_latency 4444 -from [get_ports rst_fab_n] -to $fab_reset_stage
# The synchronizer's first stage may go metastable on any edge, so no hold check applies to rst_fab_n.
set_false_path -hold -from [get_ports rst_fab_n] -to $fab_reset_stage
