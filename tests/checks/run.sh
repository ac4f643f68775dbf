#!/bin/sh
# the own checks (EM, utilization, LVS netlist, layers, GDS comparison, scan
# chains, TopMetal2 spacing), each on a small database or file built here, and
# the bonding table on the committed pad list, must pass as built and fail on a
# spoiled copy
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/checks
out=${1:-$root/build/checks}
lef=$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
status=0
rm -rf "$out"
mkdir -p "$out"

expect() {
    want=$1
    name=$2
    shift 2
    "$@" > "$out/$name.log" 2>&1
    got=$?
    if [ $got -eq $want ]; then
        echo "checks: $name exits $got as it should"
    else
        echo "checks: $name FAILED, exits $got where $want was expected, see $out/$name.log"
        status=1
    fi
}

holds() {
    name=$1
    text=$2
    if ! grep -q -- "$text" "$out/$name.log"; then
        echo "checks: $name FAILED, no '$text' in $out/$name.log"
        status=1
    fi
}

# a grid of follow-pins, stacked via arrays and top straps over eight cells,
# with the current files of PSM
cd "$root"
if ! CHECKS_OUT=$out openroad -no_splash -no_init -exit $here/grid.tcl > $out/grid.log 2>&1 \
        || ! CHECKS_OUT=$out openroad -no_splash -no_init -exit $here/floor.tcl > $out/floor.log 2>&1 \
        || ! CHECKS_OUT=$out openroad -no_splash -no_init -exit $here/pads.tcl > $out/pads.log 2>&1; then
    echo "checks: FAILED, the test databases were not built, see $out/grid.log, $out/floor.log and $out/pads.log"
    exit 1
fi

spoil() {
    rm -rf "$out/$1"
    cp -r "$out/ir" "$out/$1"
}

expect 0 em_as_built scripts/check_em $out/ir $out/grid.odb $lef
holds em_as_built "check_em: passed"

spoil scaled
for net in VDD VSS; do
    awk -F, 'NR == 1 { print; next } { printf "%s,%s,%s,%s,%s,%s,%.3e\n", $1, $2, $3, $4, $5, $6, 3 * $7 }' \
        $out/ir/$net.current.csv > $out/scaled/$net.current.csv
done
expect 1 em_scaled scripts/check_em $out/scaled $out/grid.odb $lef
holds em_scaled "^MISS"

# 232.3 uA along a 0.44 um VDD follow-pin: 1.25 x 232.3 uA / (0.6 x 1 mA/um x 0.44 um) = 1.100
spoil rail
echo "Metal1,44.0000,15.1200,Metal1,50.0000,15.1200,2.323e-04" >> $out/rail/VDD.current.csv
expect 1 em_rail scripts/check_em $out/rail $out/grid.odb $lef
holds em_rail "Metal1 wire (44.0000 15.1200)-(50.0000 15.1200): 2.323e-04 A in 0.440 um, ratio 1.100"

spoil stray
echo "Metal1,5.0000,5.0000,Metal1,6.0000,5.0000,1.000e-06" >> $out/stray/VSS.current.csv
expect 2 em_stray_segment scripts/check_em $out/stray $out/grid.odb $lef
holds em_stray_segment "lies on no supply shape"

spoil via
echo "Metal1,48.0000,15.1200,Metal2,48.0000,15.1200,1.000e-06" >> $out/via/VDD.current.csv
expect 2 em_stray_via scripts/check_em $out/via $out/grid.odb $lef
holds em_stray_via "lies at no array of Via1"

spoil layer
sed -i '2s/^Metal1,\(.*\),Metal1,/Metal9,\1,Metal9,/' $out/layer/VDD.current.csv
expect 2 em_unknown_layer scripts/check_em $out/layer $out/grid.odb $lef

spoil empty
head -n 1 $out/ir/VSS.current.csv > $out/empty/VSS.current.csv
expect 2 em_empty scripts/check_em $out/empty $out/grid.odb $lef

spoil missing
rm $out/missing/VSS.current.csv
expect 2 em_missing scripts/check_em $out/missing $out/grid.odb $lef

# cells 83.46 um2 (inv_1, buf_8, dfrbpq_1, antennanp) and the 64x64 SRAM
# 50,489.13 um2 over a 960 x 113.4 um core is 46.45%, with fill_2, decap_4
# and a pad left out
expect 1 utilization_default scripts/check_utilization $out/floor.odb
holds utilization_default "core is 960.00 x 113.40 um, the outline is 2500.00 x 1368.00 um"
expect 1 utilization_ceiling scripts/check_utilization $out/floor.odb --die 1200 400 --core 960 113.4 --ceiling 46.0
holds utilization_ceiling "46.45% is above the ceiling of 46.0%"
expect 0 utilization_outline scripts/check_utilization $out/floor.odb --die 1200 400 --core 960 113.4
holds utilization_outline "check_utilization: passed, 46.45% of the core"
# the core may fall short of the outline by one row (3.78 um), not more
expect 0 utilization_row scripts/check_utilization $out/floor.odb --die 1200 400 --core 960 117.1
expect 1 utilization_two_rows scripts/check_utilization $out/floor.odb --die 1200 400 --core 960 117.3
holds utilization_two_rows "core is 960.00 x 113.40 um, the outline is 960.00 x 117.30 um"

# a small pad ring with bond pads, fillers and a diode, its netlist written
# by the script of make views
expect 0 lvs_netlist_written env VIEW_ODB=$out/pads.odb VIEW_OUT=$out/views VIEW_WORK=$out/views/work \
    openroad -no_splash -no_init -exit scripts/views/netlists.tcl
holds lvs_netlist_written "11 instances, empty subcircuits for bondpad_70x70"
netlist=$out/views/pads.cdl
expect 0 lvs_netlist_as_written scripts/check_lvs_netlist $netlist $out/pads.odb
holds lvs_netlist_as_written "check_lvs_netlist: passed, 11 instances and 6 ports of pads"

sed '/^Xu_fill /d' $netlist > $out/lost_instance.cdl
expect 1 lvs_netlist_lost_instance scripts/check_lvs_netlist $out/lost_instance.cdl $out/pads.odb
holds lvs_netlist_lost_instance "instance missing from the netlist: u_fill"

sed '/^\.SUBCKT pads /s/ dout / data_out /' $netlist > $out/renamed_port.cdl
expect 1 lvs_netlist_renamed_port scripts/check_lvs_netlist $out/renamed_port.cdl $out/pads.odb
holds lvs_netlist_renamed_port "port missing from the netlist: dout"

sed '/^\.ENDS pads/,$d' $netlist > $out/cut_short.cdl
expect 1 lvs_netlist_cut_short scripts/check_lvs_netlist $out/cut_short.cdl $out/pads.odb
holds lvs_netlist_cut_short "has no .ENDS"

expect 2 lvs_netlist_missing scripts/check_lvs_netlist $out/none.cdl $out/pads.odb

# two GDS files of one layout, written at other minutes, compare equal; a
# moved edge, a file cut short and a missing file do not
python3 $here/tiny_gds.py $out/tiny_a.gds --date 10
python3 $here/tiny_gds.py $out/tiny_b.gds --date 11
python3 $here/tiny_gds.py $out/tiny_moved.gds --date 10 --x 1002
head -c 100 $out/tiny_a.gds > $out/tiny_cut.gds
expect 0 gds_dates scripts/compare_gds $out/tiny_a.gds $out/tiny_b.gds
holds gds_dates "compare_gds: passed, 13 records equal but for 4 bytes of dates in 2 BGNLIB and BGNSTR records"
expect 1 gds_moved scripts/compare_gds $out/tiny_a.gds $out/tiny_moved.gds
holds gds_moved "record 9 (XY) differs"
expect 2 gds_cut scripts/compare_gds $out/tiny_cut.gds $out/tiny_a.gds
expect 2 gds_missing scripts/compare_gds $out/none.gds $out/tiny_a.gds

# the committed bonding table, read back as a pad list, gives the same rows
# in both formats, the origin line aside
same_rows() {
    tail -n +2 "$1" > "$out/rows.expected"
    if ! tail -n +2 "$2" | cmp -s - "$out/rows.expected"; then
        echo "checks: bonding_as_committed FAILED, $2 differs from $1"
        status=1
    fi
}

pads=doc/bonding_table.csv
expect 0 bonding_as_committed scripts/bonding_table --pads $pads --csv $out/bonding.csv --rst $out/bonding.rst
holds bonding_as_committed "bonding_table: passed, 64 pads (south 22, east 15, north 14, west 13)"
same_rows $pads $out/bonding.csv
same_rows doc/bonding_table.rst $out/bonding.rst

grep -v ',rx_data\[3\],' $pads > $out/bonding_removed.in
expect 1 bonding_removed scripts/bonding_table --pads $out/bonding_removed.in --csv $out/bonding_removed.csv
holds bonding_removed "63 pads, 64 expected"
holds bonding_removed "south side has 21 pads, 22 expected"
[ ! -e $out/bonding_removed.csv ] || { echo "checks: bonding_removed FAILED, a table was written"; status=1; }

sed 's/^\([0-9]*\),east,\(VDD,u_pad_vdd_e1\)/\1,north,\2/' $pads > $out/bonding_side.in
expect 1 bonding_side scripts/bonding_table --pads $out/bonding_side.in
holds bonding_side "east side has 14 pads, 15 expected"
holds bonding_side "north side has 15 pads, 14 expected"

sed 's/,VSS,u_pad_vss_w1,/,VDD,u_pad_vss_w1,/' $pads > $out/bonding_supply.in
expect 1 bonding_supply scripts/bonding_table --pads $out/bonding_supply.in
holds bonding_supply "7 VDD pads, 6 expected"
holds bonding_supply "5 VSS pads, 6 expected"

sed 's/,sb_valid,u_pad_sb_valid,sg13g2_IOPadOut16mA,/,sb_valid,u_pad_sb_valid,sg13g2_IOPadOut4mA,/' $pads > $out/bonding_cell.in
expect 1 bonding_cell scripts/bonding_table --pads $out/bonding_cell.in
holds bonding_cell "sb_valid is an output on sg13g2_IOPadOut4mA, not on sg13g2_IOPadOut16mA"

expect 2 bonding_missing scripts/bonding_table --pads $out/no_such_list.csv

# a signal routed up to TopMetal1 beside a TopMetal2 strap, and one spoiled
# copy for each way a signal can reach the supply layers
for case in as_built signal_wire signal_via clock_strap port_off_pad no_supply unrouted; do
    if ! CHECKS_OUT=$out openroad -python -no_splash -no_init -exit $here/layers.py $case > $out/layers_build_$case.log 2>&1; then
        echo "checks: FAILED, the test database layers_$case was not built, see $out/layers_build_$case.log"
        status=1
    fi
done
expect 0 layers_as_built scripts/check_layers $out/layers_as_built.odb
holds layers_as_built "check_layers: passed"
expect 1 layers_signal_wire scripts/check_layers $out/layers_signal_wire.odb
holds layers_signal_wire "MISS signal net moved has a wire on TopMetal2 at (120.000, 50.000)"
expect 1 layers_signal_via scripts/check_layers $out/layers_signal_via.odb
holds layers_signal_via "MISS signal net stack has a via TopVia2EWNS on TopVia2"
expect 1 layers_clock_strap scripts/check_layers $out/layers_clock_strap.odb
holds layers_clock_strap "MISS clock net clk has a special wire on TopMetal2"
expect 1 layers_port_off_pad scripts/check_layers $out/layers_port_off_pad.odb
holds layers_port_off_pad "MISS port rx_data_0 has a pin on TopMetal2 at (200.000, 100.000) off its bondpad_70x70"
expect 2 layers_no_supply scripts/check_layers $out/layers_no_supply.odb
expect 2 layers_unrouted scripts/check_layers $out/layers_unrouted.odb
expect 2 layers_missing scripts/check_layers $out/layers_missing.odb

# eight chains of three flops over three clock domains, with a lockup latch
# at each boundary, and one spoiled copy for each way a chain can break the
# rule; 24 scan flops bound a chain to 3
for case in as_built no_latch latch_clock three_domains over_bound stray_latch reset_low no_clock_pad; do
    if ! CHECKS_OUT=$out CHECKS_CASE=$case openroad -no_splash -no_init -exit $here/scan.tcl > $out/scan_build_$case.log 2>&1; then
        echo "checks: FAILED, the test database scan_$case was not built, see $out/scan_build_$case.log"
        status=1
    fi
done
expect 0 chains_as_built scripts/check_chains $out/scan_as_built.odb
holds chains_as_built "scan chain 0: 3 flops, core_clk 2 then port_clk 1, latch u_chain0_lockup_3"
holds chains_as_built "scan chain 2: 3 flops, spi_sck 1 then core_clk 2, latch u_chain2_lockup_2"
holds chains_as_built "check_chains: clean"
expect 1 chains_no_latch scripts/check_chains $out/scan_no_latch.odb
holds chains_no_latch "MISS  scan chain 0 has no lockup latch between u_chain0_flop_2 (core_clk) and u_chain0_flop_3 (port_clk)"
expect 1 chains_latch_clock scripts/check_chains $out/scan_latch_clock.odb
holds chains_latch_clock "MISS  lockup latch u_chain0_lockup_3 on scan chain 0 has GATE_N on port_clk_n (port_clk), not on core_clk_buf, the clock of u_chain0_flop_2"
expect 1 chains_three_domains scripts/check_chains $out/scan_three_domains.odb
holds chains_three_domains "MISS  scan chain 0 runs through 3 clock domains, core_clk, port_clk, spi_sck"
expect 1 chains_over_bound scripts/check_chains $out/scan_over_bound.odb
holds chains_over_bound "MISS  scan chain 0 holds 4 flops, above the bound of 3"
expect 1 chains_stray_latch scripts/check_chains $out/scan_stray_latch.odb
holds chains_stray_latch "MISS  latch u_chain1_lockup_2 on scan chain 1 is not at a domain boundary"
expect 1 chains_reset_low scripts/check_chains $out/scan_reset_low.odb
holds chains_reset_low "MISS  lockup latch u_chain0_lockup_3 on scan chain 0 has RESET_B on tie_lo, not on an sg13g2_tiehi"
expect 2 chains_no_clock_pad scripts/check_chains $out/scan_no_clock_pad.odb
holds chains_no_clock_pad "no pad instance u_pad_spi_sck"
expect 2 chains_missing scripts/check_chains $out/none.odb

# two TopMetal2 bars 15 um wide: 5 um apart over 100 um, 3 um apart over
# 40 um (a run of 50 um or less), 3 um apart over 100 um (TM2.bR), and bars
# on TopMetal1 alone
bars() {
    klayout -zz -r $here/tm2_bars.py -rd output=$out/tm2_$1.gds -rd gap=$2 -rd run=$3 ${4:+-rd layer=$4}
}
bars apart 5 100
bars short 3 40
bars close 3 100
bars none 3 100 126
expect 0 tm2_wide_apart scripts/check_tm2_wide $out/tm2_apart.gds $out/tm2_wide_apart
holds tm2_wide_apart "check_tm2_wide: passed"
expect 0 tm2_wide_short scripts/check_tm2_wide $out/tm2_short.gds $out/tm2_wide_short
expect 1 tm2_wide_close scripts/check_tm2_wide $out/tm2_close.gds $out/tm2_wide_close
holds tm2_wide_close "MISS 2 Metal7 > 5.0um with runlength > 50.0um spacing to unrelated m7 < 5 (TM2.bR)"
holds tm2_wide_close "at 0 13 100 15 um"
expect 2 tm2_wide_no_topmetal2 scripts/check_tm2_wide $out/tm2_none.gds $out/tm2_wide_none
holds tm2_wide_no_topmetal2 "no TopMetal2 shape"
expect 2 tm2_wide_missing scripts/check_tm2_wide $out/none.gds $out/tm2_wide_missing

[ $status -eq 0 ] && echo "checks: all passed" || echo "checks: FAILED"
exit $status
