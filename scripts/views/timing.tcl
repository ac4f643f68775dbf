source [file dirname [info script]]/liberty.tcl
read_db $::env(VIEW_ODB)
set design [[ord::get_db_block] getName]

# functional constraints from the run-time copy without set_driving_cell,
# since write_timing_model would count the driving cell into every arc
set ::env(HORSEFLY_CONSTRAINTS) $::env(VIEW_CONSTRAINTS)
source $::env(VIEW_CONSTRAINTS)/func.sdc

# as the sign-off times the layout
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $::env(VIEW_SPEF)

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(VIEW_OUT)/${design}_$corner.lib
