#!/bin/sh
# Engine testbench: vectors from the reference model, the testbench built with
# Verilator for each multiplier count, every case run on its own without and
# with stalls and once with an input beat every second cycle, then all cases
# as one stream of back-to-back units, in order and shuffled.
#
#   tests/engine/run.sh [BUILD_DIRECTORY]
#
# MULTIPLIER_COUNTS overrides the counts (default "9 10 12 16").  The script
# exits non-zero if any step fails.
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${1:-$root/build/engine/tests}
counts=${MULTIPLIER_COUNTS:-"9 10 12 16"}
mkdir -p "$build"

python3 "$here/make_vectors.py" --output "$build/vectors.txt"
python3 "$here/make_vectors.py" --output "$build/mixed.txt" --shuffle --seed 2

status=0
for count in $counts; do
    verilator --cc --exe --build -j 4 -O2 -Wno-fatal -Wno-WIDTH -Wno-UNUSED \
        -GMULTIPLIERS="$count" --top-module txfm_engine -Mdir "$build/obj$count" \
        "$root/rtl/txfm_program_pkg.sv" "$root/rtl/clock_gate.sv" "$here/icg_cell.sv" "$root/rtl/txfm_regfile.sv" \
        "$root/rtl/txfm_compressor.sv" "$root/rtl/txfm_d2u.sv" "$root/rtl/txfm_lane.sv" \
        "$root/rtl/txfm_engine.sv" "$here/tb_engine.cpp" -o tb_engine > "$build/build$count.log" 2>&1 ||
        { echo "MULTIPLIERS=$count: build failed, see $build/build$count.log"; exit 1; }
    for stall in 0 30; do
        echo "MULTIPLIERS=$count stall=$stall%"
        "$build/obj$count/tb_engine" "$build/vectors.txt" --quiet --stall "$stall" --seed "$count" ||
            status=1
    done
    echo "MULTIPLIERS=$count input every second cycle"
    "$build/obj$count/tb_engine" "$build/vectors.txt" --quiet --interval 2 || status=1
    echo "MULTIPLIERS=$count back to back"
    "$build/obj$count/tb_engine" "$build/vectors.txt" --quiet --overlap || status=1
    for stall in 0 30; do
        echo "MULTIPLIERS=$count back to back, mixed order, stall=$stall%"
        "$build/obj$count/tb_engine" "$build/mixed.txt" --quiet --overlap --stall "$stall" --seed "$count" ||
            status=1
    done
    echo "MULTIPLIERS=$count back to back, mixed order, input every second cycle"
    "$build/obj$count/tb_engine" "$build/mixed.txt" --quiet --overlap --interval 2 || status=1
done
exit $status
