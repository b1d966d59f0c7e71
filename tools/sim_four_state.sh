#!/bin/sh
# usage: tools/sim_four_state.sh WORK_DIR FILE_LIST TOP [PLUSARGS...]
set -e
work=$(realpath -m "$1")
file_list=$2
top=$3
shift 3
test -f "$file_list" || { echo "sim_four_state: no file list $file_list" >&2; exit 2; }
cells=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}/verilog/stdcell
test -f "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" || { echo "sim_four_state: no cell models in $cells" >&2; exit 2; }

# the kit models only the R flavour, and the L and SL cells behave the same
mkdir -p "$work/cells"
for model in "$cells"/asap7sc7p5t_*_RVT_*.v; do
    name=$(basename "$model")
    cp "$model" "$work/cells/$name"
    for flavor in L SL; do
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" "$model" > "$work/cells/$(echo "$name" | sed "s/_RVT_/_${flavor}VT_/")"
    done
done

# four states from an unknown start, no random two-state start, and no timing in the cell models
exec poppy sim --timescale 1ns/1ps -nospecify --error-exit 1 --threads "${SIM_THREADS:-4}" --build-threads "${SIM_THREADS:-4}" \
    --cache "$work/cache" --top "$top" -f "$file_list" \
    $(for model in "$work"/cells/*.v; do printf -- '-v %s ' "$model"; done) "$@"
