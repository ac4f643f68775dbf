set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_verilog [file dirname [info script]]/grid.v
link_design grid
initialize_floorplan -die_area {0 0 80 60} -core_area {10 10 70 50} -site CoreSite

# one cell to a row
set block [ord::get_db_block]
set rows [$block getRows]
set index 0
foreach inst [$block getInsts] {
    set row [lindex $rows $index]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {15360 + 5760 * $index}] [lindex [$row getOrigin] 1]
    $inst setPlacementStatus PLACED
    incr index
}

# grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name grid -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid grid -layer TopMetal1 -width 10.0 -pitch 30.0 -offset 8.0
add_pdn_stripe -grid grid -layer TopMetal2 -width 10.0 -pitch 30.0 -offset 4.0
add_pdn_connect -grid grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid grid -layers {TopMetal1 TopMetal2}
pdngen

# currents at 50 uW a cell
foreach inst [$block getInsts] {
    psm::set_inst_power $inst [sta::cmd_scene] 5e-5
}
set_pdnsim_net_voltage -net VDD -voltage 1.2
set_pdnsim_net_voltage -net VSS -voltage 0
set out $::env(CHECKS_OUT)
file mkdir $out/ir
foreach net {VDD VSS} {
    analyze_power_grid -net $net -enable_em -em_outfile $out/ir/$net.current.csv
}
write_db $out/grid.odb
