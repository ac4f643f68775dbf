#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${1:-$root/build/ports}
mkdir -p "$build"
build=$(cd "$build" && pwd)
cd "$root"

stdcell="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
sram_models="$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
here=tb/unit/ports

passed=0
failed=0

# compile name top files...
compile() {
    local name=$1 top=$2
    shift 2
    if ! iverilog -g2012 -DFUNCTIONAL -o "$build/$name.vvp" -s "$top" "$@" > "$build/$name.compile.log" 2>&1; then
        echo "FAIL $name: compile, see $build/$name.compile.log"
        failed=$((failed + 1))
        return 1
    fi
}

# run name top [plusargs...]: must print PASS top and no ERROR
run() {
    local name=$1 top=$2
    shift 2
    timeout 900 vvp -n "$build/$name.vvp" "$@" > "$build/$name.log" 2>&1
    if grep -q "^PASS $top" "$build/$name.log" && ! grep -q "ERROR" "$build/$name.log"; then
        echo "PASS $name"
        passed=$((passed + 1))
    else
        echo "FAIL $name, see $build/$name.log"
        grep -m 5 "ERROR" "$build/$name.log"
        failed=$((failed + 1))
    fi
}

# the same with an injected fault: the checks must catch it
run_faulty() {
    local name=$1 top=$2
    shift 2
    timeout 900 vvp -n "$build/$name.vvp" +inject=1 "$@" > "$build/$name.inject.log" 2>&1
    if grep -q "ERROR" "$build/$name.inject.log" || ! grep -q "^PASS $top" "$build/$name.inject.log"; then
        echo "PASS $name fault caught"
        passed=$((passed + 1))
    else
        echo "FAIL $name: injected fault not caught, see $build/$name.inject.log"
        failed=$((failed + 1))
    fi
}

if compile port_ingress tb_port_ingress $here/tb_port_ingress.v rtl/port_ingress.v rtl/sync_cell.v; then
    run port_ingress tb_port_ingress
    run_faulty port_ingress tb_port_ingress
fi

# the crossing with the plain synchronizer and with one that lands bits a
# cycle late at random, in both clock ratios; the ingress FIFO with its
# queue as the core builds it, and alone at 16 and 32 entries
fifo_ingress="-P tb_cdc_fifo.ADDR_BITS=4 -P tb_cdc_fifo.QUEUE_BITS=4 -P tb_cdc_fifo.WR_HALF=17.36 -P tb_cdc_fifo.RD_HALF=4.34"
fifo_ingress_16="-P tb_cdc_fifo.ADDR_BITS=4 -P tb_cdc_fifo.WR_HALF=17.36 -P tb_cdc_fifo.RD_HALF=4.34"
fifo_ingress_32="-P tb_cdc_fifo.ADDR_BITS=5 -P tb_cdc_fifo.WR_HALF=17.36 -P tb_cdc_fifo.RD_HALF=4.34"
fifo_egress="-P tb_cdc_fifo.ADDR_BITS=2 -P tb_cdc_fifo.WR_HALF=4.34 -P tb_cdc_fifo.RD_HALF=17.36"
fifo_files="$here/tb_cdc_fifo.v rtl/cdc_fifo.v rtl/ingress_queue.v"
if compile cdc_ingress tb_cdc_fifo $fifo_ingress $fifo_files rtl/sync_cell.v; then
    run cdc_ingress tb_cdc_fifo
    run_faulty cdc_ingress tb_cdc_fifo
fi
if compile cdc_ingress_16 tb_cdc_fifo $fifo_ingress_16 $fifo_files rtl/sync_cell.v; then
    run cdc_ingress_16 tb_cdc_fifo
fi
if compile cdc_ingress_32 tb_cdc_fifo $fifo_ingress_32 $fifo_files rtl/sync_cell.v; then
    run cdc_ingress_32 tb_cdc_fifo
fi
if compile cdc_egress tb_cdc_fifo $fifo_egress $fifo_files rtl/sync_cell.v; then
    run cdc_egress tb_cdc_fifo
fi
if compile cdc_ingress_jitter tb_cdc_fifo $fifo_ingress $fifo_files $here/sync_cell_jitter.v; then
    for seed in 1 2 3 4; do
        run cdc_ingress_jitter tb_cdc_fifo +seed=$seed
    done
fi
if compile cdc_ingress_16_jitter tb_cdc_fifo $fifo_ingress_16 $fifo_files $here/sync_cell_jitter.v; then
    for seed in 1 2 3 4; do
        run cdc_ingress_16_jitter tb_cdc_fifo +seed=$seed
    done
fi
if compile cdc_egress_jitter tb_cdc_fifo $fifo_egress $fifo_files $here/sync_cell_jitter.v; then
    for seed in 1 2 3 4; do
        run cdc_egress_jitter tb_cdc_fifo +seed=$seed
    done
fi

if compile softbit_path tb_softbit_path $here/tb_softbit_path.v rtl/softbit_fifo.v rtl/cdc_fifo.v \
        rtl/port_egress.v rtl/sram_512x32.v rtl/sync_cell.v $sram_models; then
    run softbit_path tb_softbit_path
    run_faulty softbit_path tb_softbit_path
fi

if compile spi_regs tb_spi_regs $here/tb_spi_regs.v rtl/spi_target.v rtl/reg_file.v rtl/sync_cell.v rtl/reset_sync.v; then
    run spi_regs tb_spi_regs
    run_faulty spi_regs tb_spi_regs
fi

if compile mbist tb_mbist $here/tb_mbist.v rtl/mbist_ctrl.v rtl/mbist_collar.v rtl/reset_ctrl.v \
        rtl/reset_sync.v rtl/sync_cell.v rtl/clock_gate.v rtl/sram_512x64.v rtl/sram_512x32.v \
        $sram_models "$stdcell/sg13g2_stdcell.v" "$stdcell/sg13g2_udp.v"; then
    run mbist tb_mbist
    run_faulty mbist tb_mbist
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
