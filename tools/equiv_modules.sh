#!/bin/sh
# usage: tools/equiv_modules.sh WORK_DIR RELEASE_DIR RTL_FILES...
# EQUIV_MODULES names the proofs to run, all of them by default
set -e
. "$(dirname "$0")/equiv_common.sh"
work=$(realpath -m "$1")
release=$(realpath "$2")
shift 2
test -f "$release/design.json" || { echo "equiv_modules: no design.json in $release" >&2; exit 2; }
release_files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$release/design.json")
synthesis=$(realpath tools/equiv_release.tcl)
drop_port=$(realpath tools/drop_port.py)
drop_pin=$(realpath tools/drop_pin.py)

datapath=txfm_regfile,txfm_lane,txfm_d2u,txfm_compressor
srams=sram_sp_256x64,sram_1r1w_128x64
units=ahb_slave,reg_bridge,core_regs,mbist_ctrl,coef_unpack,coef_buffer,transpose_buffer,txfm_engine,reorder_buffer,res_pack
pair=ahb_slave,reg_bridge,core_regs,mbist_ctrl,coef_unpack,txfm_engine,reorder_buffer,res_pack,sram_sp_256x64
new_pins=u_coef_buffer.alloc_slot,u_transpose_buffer.alloc_slot,u_transpose_buffer.open_valid,u_transpose_buffer.open_slot,u_transpose_buffer.open_unit
# name, top, parameters, boxes, clocks, resets, ports and box pins left out, route, budget
proofs() {
    cat <<TABLE
txfm_regfile     txfm_regfile     BANKS=16,ENTRIES=8,WIDTH=21  -          clk             -                      -           ref   900
txfm_engine      txfm_engine      MULTIPLIERS=$MULTIPLIERS     $datapath  clk             rst_n=0                -           net   1800
coef_buffer      coef_buffer      -                            $srams     clk             rst_n=0                alloc_slot  ref   900
transpose_buffer itx              MULTIPLIERS=$MULTIPLIERS     $pair      clk,hclk        rst_n=0,hresetn=0      scan_out    net,masked 900
reorder_buffer   reorder_buffer   -                            $srams     clk             rst_n=0                -           ref   900
coef_unpack      coef_unpack      -                            -          clk,unpack_clk  rst_n=0                -           ref   900
res_pack         res_pack         -                            -          clk,pack_clk    rst_n=0                -           ref   900
core_regs        core_regs        -                            -          clk             rst_n=0                -           ref   900
reg_bridge       reg_bridge       -                            -          clk,hclk        rst_n=0,rst_n_async=0  -           ref   900
mbist_ctrl       mbist_ctrl       -                            -          clk             rst_n=0                -           ref   900
ahb_slave        ahb_slave        -                            -          hclk            hresetn=0              -           ref   900
itx              itx              MULTIPLIERS=$MULTIPLIERS     $units     clk,hclk        rst_n=0,hresetn=0      scan_out,$new_pins ref   900
TABLE
}

rm -rf "$work"
equiv_libraries "$work/lib"

# wait for memory, since a proof can take several gigabytes
wait_for_memory() {
    while [ $(awk '/^MemAvailable:/ { print int($2 / 1048576) }' /proc/meminfo) -lt ${EQUIV_FREE_GB:-8} ]; do
        sleep 60
    done
}

# usage: prove NAME TOP PARAMETERS BOXES CLOCKS RESETS DROPPED ROUTE BUDGET_S RTL_FILES...
prove() {
    name=$1 top=$2 parameters=$3 boxes=$4 clocks=$5 resets=$6 dropped=$7 route=$8 budget=$9
    shift 9
    dir=$work/$name
    mkdir -p "$dir/in/lib" "$dir/synth" "$dir/release_synth"
    cp -l "$work"/lib/*.lib "$dir/in/lib/"
    lib_options=$(for lib in "$dir"/in/lib/*.lib; do printf -- '--lib %s ' "$lib"; done)

    ref_options=
    synth_parameters=
    for parameter in $(echo "$parameters" | tr , ' '); do
        [ "$parameter" = - ] && continue
        ref_options="$ref_options -G $parameter"
        synth_parameters="$synth_parameters $parameter"
    done
    synth_boxes=
    if [ "$boxes" != - ]; then
        ref_options="$ref_options --boxes-by-parameters"
        for box in $(echo "$boxes" | tr , ' '); do
            ref_options="$ref_options --blackbox $box"
            synth_boxes="$synth_boxes $box"
        done
    fi

    # Under the route masked, the register file macros' write data is masked by their write
    # enable on both sides: the macro reads those pins only in a write, and the transpose buffer
    # now loads the write data of the four banks that take a vector, not of all eight.
    release_sources=$release_files
    sources="$*"
    if echo ",$route," | grep -q ',masked,'; then
        mkdir -p "$dir/masked/release" "$dir/masked/rtl"
        for side in release rtl; do
            if [ $side = release ]; then original=$release/rtl/sram_1r1w_128x64.sv; else original=rtl/sram_1r1w_128x64.sv; fi
            sed 's/^\( *assign macro_write_data = \)\(bist_sel ? bist_word : write_data\);/\1(\2) \& {64{macro_write_enable}};/' \
                "$original" > "$dir/masked/$side/sram_1r1w_128x64.sv"
            grep -q '{64{macro_write_enable}}' "$dir/masked/$side/sram_1r1w_128x64.sv" || return 4
        done
        release_sources=$(echo " $release_files " | sed "s| rtl/sram_1r1w_128x64.sv | $dir/masked/release/sram_1r1w_128x64.sv |")
        sources=$(echo " $* " | sed "s| rtl/sram_1r1w_128x64.sv | $dir/masked/rtl/sram_1r1w_128x64.sv |")
    fi

    # reference of the release's module, and both modules in cells
    (cd "$release" && $SYNTH ref --top $top $ref_options --names flat --threads $EQUIV_THREADS $lib_options \
        -o "$dir/in/release.v" --findings "$dir/in/release_findings.txt" $release_sources) \
        > "$dir/release_ref.log" 2>&1 || { tail -20 "$dir/release_ref.log"; return 4; }
    (cd "$release" && EQUIV_LIB_DIR=$dir/in/lib EQUIV_SYNTH_DIR=$dir/release_synth EQUIV_TOP=$top \
        EQUIV_PARAMETERS="$synth_parameters" EQUIV_BOXES="$synth_boxes" $SYNTH "$synthesis" $release_sources) \
        > "$dir/release_synth.log" 2>&1 || { tail -20 "$dir/release_synth.log"; return 4; }
    EQUIV_LIB_DIR=$dir/in/lib EQUIV_SYNTH_DIR=$dir/synth EQUIV_NAMES=$dir/release_synth/net.v EQUIV_TOP=$top \
        EQUIV_PARAMETERS="$synth_parameters" EQUIV_BOXES="$synth_boxes" $SYNTH "$synthesis" $sources \
        > "$dir/synth/synth.log" 2>&1 || { tail -20 "$dir/synth/synth.log"; return 4; }
    cp "$dir/synth/net.v" "$dir/in/net.v"
    cp -r "$dir/synth/stages" "$dir/in/net_stages"
    gates=$(equiv_gate_count "$dir/in/net.v")
    bad_gates=$(equiv_gate_check "$dir/in/net.v")
    if [ -n "$bad_gates" ]; then
        echo "equiv_modules: $name: $(echo $bad_gates | wc -w) clock gates whose test enable is neither scan_en nor tied low:" \
            $(echo $bad_gates | cut -d' ' -f1-4)
        return 1
    fi

    # Outputs that the proof leaves out are taken off both sides, and box pins that only the
    # netlist has (INSTANCE.PIN) off the netlist. The release's modules have no scan_en, so where
    # the reference lacks it the netlist's is tied low in place of the constant that the
    # whole-design proof holds, and box pins named scan_en leave the netlist once they are found
    # on the top's scan_en. The stages get the same edits, where they apply, so that their hints
    # can be read.
    constants=-
    if grep -qE '^ *input +scan_en *;' "$dir/in/release.v"; then
        constants=scan_en=0
    fi
    for port in $(echo "$dropped" | tr , ' ' | tr ' ' '\n' | grep -v '[-.]'); do
        if grep -qE "^ *output( +\[[^]]*\])? +$port *;" "$dir/in/release.v"; then
            python3 "$drop_port" $port < "$dir/in/release.v" > "$dir/in/release_dropped.v"
            mv "$dir/in/release_dropped.v" "$dir/in/release.v"
        fi
    done

    # A box of a module that changed takes another name by parameters in each release, so the
    # netlist's take the reference's names for the same module and values.
    touch "$dir/in/release.v.boxes"
    sed -n 's/^\/\/ \([^ ]*\): \(.*\)$/\2|\1/p' "$dir/in/release.v.boxes" | sort > "$dir/release_boxes.txt"
    renames=$(sed -n 's/.*\[SV-071\] [^ ]* \([^ ]*\) stands for \(.*\)$/\2|\1/p' "$dir/synth/synth.log" | sort -u \
        | join -t '|' - "$dir/release_boxes.txt" | awk -F '|' '$2 != $3 { printf "s/\\<%s\\>/%s/g;", $2, $3 }')
    for netlist in "$dir/in/net.v" "$dir"/in/net_stages/*.v; do
        if [ -n "$renames" ]; then
            sed -i "$renames" "$netlist"
        fi
        edits=$(echo "$dropped" | tr , ' ' | sed 's/^-$//')
        if [ $constants = - ] && grep -qE '^ *input +scan_en *;' "$netlist"; then
            edits="$edits scan_en=1'b0"
        fi
        for edit in $edits; do
            case $edit in
                *.*) tool=$drop_pin ;;
                *) tool=$drop_port ;;
            esac
            if python3 "$tool" $(echo "$edit" | tr = ' ') < "$netlist" > "$netlist.new"; then
                mv "$netlist.new" "$netlist"
            else
                rm -f "$netlist.new"
                [ "$netlist" != "$dir/in/net.v" ] || return 4
            fi
        done
        if ! grep -q 'scan_en' "$dir/in/release.v.boxes" 2>/dev/null; then
            if python3 "$drop_pin" scan_en scan_en < "$netlist" > "$netlist.new"; then
                mv "$netlist.new" "$netlist"
            else
                rm -f "$netlist.new"
                [ "$netlist" != "$dir/in/net.v" ] || return 1
            fi
        fi
    done

    # Under the route net, the release's RTL is proved against its netlist, and that netlist
    # against the RTL under test with the gates as enables. Straight from the release's RTL the
    # search found no relation between the engine's registers in 1,629 s, and through the
    # netlist both proofs take seconds.
    if ! echo ",$route," | grep -q ',net,'; then
        equiv_write_job "$dir/release.yaml" release $top $clocks $resets $constants as_enables $budget
        (cd "$dir" && $EQUIV --config release.yaml > release.out 2>&1)
        return
    fi
    cp "$dir/release_synth/net.v" "$dir/in/release_net.v"
    for port in $(echo "$dropped" | tr , ' ' | tr ' ' '\n' | grep -v '[-.]'); do
        if grep -qE "^ *output( +\[[^]]*\])? +$port *;" "$dir/in/release_net.v"; then
            python3 "$drop_port" $port < "$dir/in/release_net.v" > "$dir/in/release_net_dropped.v"
            mv "$dir/in/release_net_dropped.v" "$dir/in/release_net.v"
        fi
    done
    cp "$dir/in/release.v.boxes" "$dir/in/release_net.v.boxes"
    cp -r "$dir/release_synth/stages" "$dir/in/release_net_stages"
    equiv_write_job "$dir/own.yaml" release $top $clocks $resets $constants as_cells $budget release_net
    equiv_write_job "$dir/release.yaml" release_net $top $clocks $resets $constants as_enables $budget
    (cd "$dir" && $EQUIV --config own.yaml > own.out 2>&1) || return
    (cd "$dir" && $EQUIV --config release.yaml > release.out 2>&1)
}

proofs | while read name top parameters boxes clocks resets dropped route budget; do
    if [ -n "$EQUIV_MODULES" ] && ! echo " $EQUIV_MODULES " | grep -q " $name "; then
        continue
    fi
    wait_for_memory
    start=$(date +%s)
    gates=0
    proof_status=0
    prove $name $top $parameters $boxes $clocks $resets $dropped $route $budget "$@" || proof_status=$?
    case $proof_status in
        0) result=proved ;;
        1) result="not equal" ;;
        2) result="no answer" ;;
        *) result="no proof" ;;
    esac
    if echo ",$route," | grep -q ',net,'; then
        result="$result through the release's netlist"
        if ! grep -q 'Verdict: EQUIVALENT' "$work/$name/own.out" 2>/dev/null; then
            result="$result, which is not proved against the release's RTL"
        fi
    fi
    points=$(python3 -c "
import json, sys
counted = json.load(open(sys.argv[1])).get('counted', {})
print(counted.get('outputs_compared', 0) + counted.get('box_pins_compared', 0))" "$work/$name/release.json" 2>/dev/null || echo 0)
    different=$(grep -ho 'points that differ[^(]*([0-9]*)' "$work/$name/release.out" 2>/dev/null | tail -1 | grep -o '[0-9]*)$' | tr -d ')')
    echo "equiv_modules: $name, $gates gates, exit $proof_status, $result, $points points, ${different:-none} listed as different, $(( $(date +%s) - start )) s"
    echo $proof_status >> "$work/status"
done
for name in $EQUIV_MODULES; do
    test -f "$work/$name/release.yaml" || { echo "equiv_modules: $name, no such proof or no job"; echo 2 >> "$work/status"; }
done
test -s "$work/status" || { echo "equiv_modules: no proof ran"; exit 2; }
! grep -qv '^0$' "$work/status"
