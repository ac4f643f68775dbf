#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${1:-$root/build/ports}
lib="$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
mkdir -p "$build"
build=$(cd "$build" && pwd)
cd "$root"

# count name top parameters files...
count() {
    local name=$1 top=$2 params=$3
    shift 3
    yosys -q -l "$build/cells_$name.log" -p "read_liberty -lib $lib; read_verilog -sv $*; $params
        synth -flatten -top $top; dfflibmap -liberty $lib; abc -liberty $lib; stat" > /dev/null
    awk -v name="$name" '/cells$/ { total = $1 } /_df|_sdf|_dl/ { flops += $1 } END { print name, total, "cells,", flops, "flops and latches" }' "$build/cells_$name.log"
}

count reset_ctrl reset_ctrl "" rtl/reset_ctrl.v rtl/reset_sync.v rtl/sync_cell.v
count port_ingress port_ingress "" rtl/port_ingress.v rtl/sync_cell.v
count ingress_fifo cdc_fifo "chparam -set WIDTH 50 -set ADDR_BITS 4 cdc_fifo;" rtl/cdc_fifo.v rtl/sync_cell.v
count ingress_queue ingress_queue "chparam -set WIDTH 50 -set ADDR_BITS 4 ingress_queue;" rtl/ingress_queue.v
count egress_fifo cdc_fifo "chparam -set WIDTH 34 -set ADDR_BITS 2 cdc_fifo;" rtl/cdc_fifo.v rtl/sync_cell.v
count softbit_fifo softbit_fifo "" rtl/softbit_fifo.v
count port_egress port_egress "" rtl/port_egress.v
count spi_target spi_target "" rtl/spi_target.v rtl/sync_cell.v
count reg_file reg_file "" rtl/reg_file.v rtl/sync_cell.v
count mbist_ctrl mbist_ctrl "" rtl/mbist_ctrl.v rtl/clock_gate.v
