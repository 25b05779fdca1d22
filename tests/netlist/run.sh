#!/usr/bin/env bash
# ============================================================================
# run.sh : smoke run of the synthesized netlist against the RTL
# ============================================================================
set -u
cd "$(dirname "$0")/../.."
root=$PWD

self_test=0
case ${1:-} in
    "")          ;;
    --self-test) self_test=1 ;;
    *)
        echo "usage: tests/netlist/run.sh [--self-test]"
        exit 2
        ;;
esac

build=$root/build/netlist
json=$root/build/synth/analyzer_top.json
case_file=$root/tests/cases/netlist/smoke.txt
limit=${NETLIST_TIMEOUT:-900}

# ----------------------------------------------------------------------------
# Tools and inputs
# ----------------------------------------------------------------------------
for tool in yosys yosys-config verilator g++ make cmake timeout python3; do
    if ! command -v "$tool" >/dev/null; then
        echo "FAIL tools: $tool not found"
        exit 1
    fi
done
datdir=$(yosys-config --datdir)
cells=$datdir/lattice/cells_sim_ecp5.v
simcells=$datdir/simcells.v
own_models=(tests/netlist/dp16kd.v tests/netlist/trellis_io.v tests/netlist/mult18x18d.v tests/netlist/iddrx2f.v)
for file in "$json" "$case_file" "$cells" "$simcells" "${own_models[@]}" tests/netlist/tb_netlist.cpp \
            tests/netlist/plant.py tests/top/pins.hpp tests/top/bridge.hpp tests/top/sdram_pins.hpp \
            tests/models/sdram_model.hpp rtl/top/analyzer_top.v; do
    if [ ! -f "$file" ]; then
        echo "FAIL inputs: $file missing (the netlist comes from make synth)"
        exit 1
    fi
done
mkdir -p "$build"

# ----------------------------------------------------------------------------
# Simulation models
# ----------------------------------------------------------------------------
# The yosys library with everything it includes covers the fabric cells,
# and with them the I/O-cell registers (IFS1P3DX and the like), which
# synthesis maps to TRELLIS_FF. The models of rtl/sim cover the other
# primitives, except where the library has its own (TRELLIS_DPR16X4, with its
# clock and enable options), and IDDRX2F, whose $random is replaced by a
# repeatable copy for both sides.
library=("$cells")
for include in $(grep -o '`include "[^"]*"' "$cells" | cut -d'"' -f2); do
    library+=("$datdir/lattice/$include")
done
library_modules=$(grep -ho '^\s*module\s\+[A-Za-z0-9_]\+' "${library[@]}" | awk '{print $2}' | sort -u)

rtl_models=()
netlist_models=()
for file in rtl/sim/*.v; do
    module=$(grep -o '^\s*module\s\+[A-Za-z0-9_]\+' "$file" | awk '{print $2}')
    [ "$module" = IDDRX2F ] && continue
    rtl_models+=("$file")
    if ! grep -qx "$module" <<< "$library_modules"; then
        netlist_models+=("$file")
    fi
done

# The bridge inputs must pass one delay model on both sides, and the library
# declares DELAYG only as a black box.
if ! printf '%s\n' "${netlist_models[@]}" | grep -qx rtl/sim/delayg.v; then
    echo "FAIL models: the netlist's DELAYG would not be taken from rtl/sim/delayg.v"
    exit 1
fi

# ----------------------------------------------------------------------------
# Model library
# ----------------------------------------------------------------------------
if ! { cmake -S model -B build/model -DCMAKE_BUILD_TYPE=Release >/dev/null &&
       cmake --build build/model -j 8 --target tomar_model >/dev/null; }; then
    echo "FAIL build: model library"
    exit 1
fi

# ----------------------------------------------------------------------------
# Netlist from the synthesis result
# ----------------------------------------------------------------------------
netlist=$build/analyzer_top.v
if [ ! -f "$netlist" ] || [ "$json" -nt "$netlist" ]; then
    if ! yosys -q -l "$build/write.log" -p "read_json $json; write_verilog -noattr $netlist.new" ||
       ! mv "$netlist.new" "$netlist"; then
        echo "FAIL netlist: yosys could not write $netlist (log in $build/write.log)"
        exit 1
    fi
fi

verilator_flags=(--cc --build -j "$(nproc)" -O2 --timing --timescale 1ps/1ps --pins-inout-enables
                 -Wno-fatal -Wno-lint -Wno-style --top-module analyzer_top)

# Verilated netlist as a library. Our DP16KD and TRELLIS_IO come before the
# yosys library, so Verilator keeps them: the library's DP16KD is a black
# box, and its TRELLIS_IO compares T with z, which Verilator refuses on a
# top-level pin. The netlist's functions run to thousands of lines, so they
# are split and compiled with -O1. Unsplit at -O2, g++ spent more than half
# an hour on one file.
build_netlist() {
    local source=$1 directory=$2
    local start=$SECONDS
    if ! verilator "${verilator_flags[@]}" --prefix Vnetlist -Mdir "$directory" -I"$datdir/lattice" \
            --output-split 5000 --output-split-cfuncs 500 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" \
            "${own_models[@]}" "${netlist_models[@]}" "$cells" "$simcells" "$source" \
            > "$directory.log" 2>&1; then
        tail -n 30 "$directory.log"
        echo "FAIL build: verilator on the netlist (log in $directory.log)"
        return 1
    fi
    # Every module declared twice, with the file Verilator kept and the one
    # it dropped. The library itself reads cells_ff.vh and cells_io.vh twice.
    # A run that Verilator skips, its inputs unchanged, keeps the list of the
    # run before.
    local duplicates ours
    if ! grep -q "Built from [0-9.]* MB sources in 0 modules" "$directory.log"; then
        awk '/Duplicate declaration of module:/ {
                 module = $0; sub(/.*module: \047/, "", module); sub(/\047.*/, "", module)
                 dropped = $2; sub(/:.*/, "", dropped) }
             /Location of original declaration/ && module != "" {
                 kept = $1; sub(/:.*/, "", kept); print module, kept, dropped; module = "" }' \
            "$directory.log" > "$directory.duplicates"
    fi
    if [ ! -f "$directory.duplicates" ]; then
        echo "FAIL build: no list of the modules declared twice, remove $directory and run again"
        return 1
    fi
    duplicates=$(cat "$directory.duplicates")
    ours=$(awk '$2 ~ /^tests\/netlist\// && $3 ~ /^\// { print $1 }' <<< "$duplicates" | sort | tr '\n' ' ')
    if [ "$ours" != "DP16KD TRELLIS_IO " ] ||
       awk -v lib="$datdir/" '$2 !~ /^tests\/netlist\// && (index($2, lib) != 1 || index($3, lib) != 1)' \
           <<< "$duplicates" | grep -q .; then
        echo "$duplicates"
        echo "FAIL build: modules declared twice other than DP16KD and TRELLIS_IO taken from tests/netlist"
        return 1
    fi
    echo "build netlist: $((SECONDS - start)) s"
}

# RTL with the testbench, linked to a netlist library
build_bench() {
    local objects=$1 directory=$2
    local start=$SECONDS
    local rtl
    rtl=$(ls rtl/{common,capture,channel,mask,accum,host,clocking,sdram,top}/*.v)
    # shellcheck disable=SC2086
    if ! verilator "${verilator_flags[@]}" --exe --assert --prefix Vrtl -Mdir "$directory" \
            -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O1" \
            -CFLAGS "-O2 -std=c++17 -I$objects -I$root/model/include -I$root/tests/top" \
            -LDFLAGS "$objects/Vnetlist__ALL.a $root/build/model/libtomar_model.a" \
            tests/netlist/iddrx2f.v "${rtl_models[@]}" $rtl "$root/tests/netlist/tb_netlist.cpp" \
            > "$directory.log" 2>&1; then
        tail -n 30 "$directory.log"
        echo "FAIL build: verilator on the RTL and testbench (log in $directory.log)"
        return 1
    fi
    echo "build bench: $((SECONDS - start)) s"
}

# One smoke run; its status, with the log in $1
smoke() {
    local binary=$1 log=$2
    local start=$SECONDS
    timeout "$limit" "$binary" +case="$case_file" > "$log" 2>&1
    local code=$?
    grep -E "^(PASS|FAIL|MISMATCH|NOTE|----|planted)" "$log"
    echo "run: $((SECONDS - start)) s"
    if [ "$code" -eq 124 ]; then
        echo "FAIL run: time-out after $limit s (log in $log)"
        return 1
    elif [ "$code" -ne 0 ]; then
        echo "FAIL run: exit status $code (log in $log)"
        return 1
    elif ! tail -n 1 "$log" | grep -q "^PASS"; then
        echo "FAIL run: no final PASS line (log in $log)"
        return 1
    fi
    return 0
}

# ----------------------------------------------------------------------------
# Smoke run
# ----------------------------------------------------------------------------
if [ "$self_test" -eq 0 ]; then
    build_netlist "$netlist" "$build/obj-netlist" || exit 1
    build_bench "$build/obj-netlist" "$build/obj-bench" || exit 1
    smoke "$build/obj-bench/Vrtl" "$build/smoke.log"
    exit $?
fi

# ----------------------------------------------------------------------------
# Self-test: a copy of the netlist with a tied SDRAM command pin register
# ----------------------------------------------------------------------------
# The run must end in a pin mismatch on that pin, and not in a build
# failure or a time-out.
mkdir -p "$build/planted"
if ! python3 tests/netlist/plant.py "$netlist" "$build/planted/analyzer_top.v" tie sdram_cas_n 1 \
        > "$build/planted/plant.log"; then
    cat "$build/planted/plant.log"
    echo "FAIL self-test: the fault could not be planted"
    exit 1
fi
cat "$build/planted/plant.log"
build_netlist "$build/planted/analyzer_top.v" "$build/planted/obj-netlist" || exit 1
build_bench "$build/planted/obj-netlist" "$build/planted/obj-bench" || exit 1
if smoke "$build/planted/obj-bench/Vrtl" "$build/planted/smoke.log"; then
    echo "FAIL self-test: the planted netlist passed"
    exit 1
fi
if ! grep -q "^MISMATCH .*sdram_cas_n rtl 0 netlist 1" "$build/planted/smoke.log"; then
    echo "FAIL self-test: the planted netlist failed, but not on sdram_cas_n (log in $build/planted/smoke.log)"
    exit 1
fi
echo "PASS self-test: the tied sdram_cas_n register is caught"
