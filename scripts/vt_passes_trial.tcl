# Trial of the ECO round's threshold-voltage passes alone, on a routed database and its extraction
# Runs flow/eco_vt.tcl with the round's child-session timing (corner_libs and time_corners, taken from
# flow/eco.tcl) and writes the swapped database to RESULTS_DIR/vt_trial.odb. It leaves the flow's results alone and
# is not part of the flow; it serves to judge a change of the passes without a whole ECO round. Run through ORFS for
# its settings, with a WORK_HOME of its own:
#   make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=<scratch> run \
#     RUN_SCRIPT=$PWD/scripts/vt_passes_trial.tcl VT_DB=<routed .odb> VT_SPEF=<its .spef>
read_db $::env(VT_DB)
proc note {text} {
  puts "ECO: $text"
}
proc orfs_write_db {file} {
  write_db $file
}

# Take the round's timing procedures from flow/eco.tcl
set handle [open $::env(FLOW_DIR)/eco.tcl]
set lines [split [read $handle] \n]
close $handle
foreach name {corner_libs time_corners} {
  set start [lsearch -glob $lines "proc $name *"]
  if {$start < 0} {
    error "VT trial: no procedure $name in flow/eco.tcl"
  }
  set body ""
  for {set i $start} {$i < [llength $lines]} {incr i} {
    append body [lindex $lines $i] \n
    if {[info complete $body]} {
      break
    }
  }
  eval $body
}

set spef $::env(VT_SPEF)
source $::env(FLOW_DIR)/eco_vt.tcl
write_db $::env(RESULTS_DIR)/vt_trial.odb
