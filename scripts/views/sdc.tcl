source [file dirname [info script]]/liberty.tcl
read_db $::env(VIEW_ODB)

# read as the sign-off reads a mode: from the project's root, with the
# committed constraints, and every clock propagated
unset -nocomplain ::env(HORSEFLY_CONSTRAINTS)
cd $::env(VIEW_ROOT)
source constraints/$::env(VIEW_MODE).sdc
set_propagated_clock [all_clocks]

write_sdc -no_timestamp -digits 6 $::env(VIEW_OUT)/[[ord::get_db_block] getName]_$::env(VIEW_MODE).sdc
