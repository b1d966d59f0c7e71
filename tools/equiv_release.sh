#!/bin/sh
# usage: tools/equiv_release.sh WORK_DIR RELEASE_DIR RTL_FILES...
set -e
work=$(realpath -m "$1")
release=$(realpath "$2")
shift 2
test -f "$release/design.json" || { echo "equiv_release: no design.json in $release" >&2; exit 2; }

# the checker refuses links and inputs in its working folder
rm -rf "$work"
mkdir -p "$work/in/lib" "$work/synth" "$work/release_synth"
for lib in $(printf '%s\n' $LIBERTY_FILES); do
    case $lib in
        *.gz) gzip -dc "$lib" > "$work/in/lib/$(basename "$lib" .gz)" ;;
        *) cp "$lib" "$work/in/lib/" ;;
    esac
done
lib_options=$(for lib in "$work"/in/lib/*.lib; do printf -- '--lib %s ' "$lib"; done)
libs=$(cd "$work" && ls in/lib/*.lib | sed "s/.*/'&'/" | paste -sd, -)

# references of the release and of the RTL under test, with scan_out taken off
release_files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$release/design.json")
(cd "$release" && $SYNTH ref --top itx -G MULTIPLIERS=$MULTIPLIERS --names flat --remove-port scan_out \
    --threads $EQUIV_THREADS $lib_options -o "$work/in/release.v" --findings "$work/in/release_findings.txt" \
    $release_files) > "$work/release_ref.log" 2>&1 || { tail -20 "$work/release_ref.log"; exit 1; }
$SYNTH ref --top itx -G MULTIPLIERS=$MULTIPLIERS --names flat --remove-port scan_out --threads $EQUIV_THREADS \
    $lib_options -o "$work/in/rtl.v" --findings "$work/in/rtl_findings.txt" "$@" > "$work/rtl_ref.log" 2>&1 \
    || { tail -20 "$work/rtl_ref.log"; exit 1; }

# the release in cells first, whose register names the RTL under test then follows
synthesis=$(realpath tools/equiv_release.tcl)
(cd "$release" && EQUIV_LIB_DIR=$work/in/lib EQUIV_SYNTH_DIR=$work/release_synth $SYNTH "$synthesis" $release_files) \
    > "$work/release_synth.log" 2>&1 || { tail -20 "$work/release_synth.log"; exit 1; }
EQUIV_LIB_DIR=$work/in/lib EQUIV_SYNTH_DIR=$work/synth EQUIV_NAMES=$work/release_synth/net.v \
    $SYNTH tools/equiv_release.tcl "$@" > "$work/synth/synth.log" 2>&1 \
    || { tail -20 "$work/synth/synth.log"; exit 1; }
python3 tools/drop_port.py scan_out < "$work/synth/net.v" > "$work/in/net.v"
cp -r "$work/synth/stages" "$work/in/stages"

# scan_en is held at 0 in the proofs, so each gate's test enable is checked here: scan_en, or
# tied low (the register files' entry gates, whose flops are off the chains)
gates=$(grep -c '^ *ICGx1_ASAP7_75t_R ' "$work/in/net.v" || true)
echo "equiv_release: $gates clock gates in the netlist, $(grep -c '^ *ICGx1_ASAP7_75t_R ' "$work/in/release.v") in the release"
bad_gates=$(awk '
    FNR == NR && /^ *TIELOx1_ASAP7_75t_R / { tie = 1; next }
    FNR == NR && tie && /\.L\(/ { net = $0; sub(/.*\.L\(/, "", net); sub(/\).*/, "", net); low[net] = 1; tie = 0; next }
    FNR == NR { next }
    /^ *ICGx1_ASAP7_75t_R / { name = $2 }
    name && /\.SE\(/ { net = $0; sub(/.*\.SE\(/, "", net); sub(/\).*/, "", net); if (net != "scan_en" && !(net in low)) print name; name = "" }
' "$work/in/net.v" "$work/in/net.v")
if [ -n "$bad_gates" ]; then
    echo "equiv_release: $(echo $bad_gates | wc -w) clock gates whose test enable is neither scan_en nor tied low:" \
        $(echo $bad_gates | cut -d' ' -f1-4)
fi

# An x of a reference (a read past an array's end) may take any value in the netlist.
# Registers are free and related from reset. The netlist is proved against its own RTL
# with the gates as cells, then against the release with each gate as the load enable of
# the flops behind it.
write_job() {
    golden_x=free
    if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/$2_findings.txt"; then
        golden_x=dont_care
    fi
    cat > "$work/$1.yaml" <<JOB
input_paths:
  - ['in/$2.v', 'in/$2.v.boxes']
  - ['in/net.v', 'in/$2.v.boxes']
verilog_design1_top: 'itx'
verilog_design2_top: 'itx'
liberty_files: [$libs]
mode: replace
reset: {rst_n: 0, hresetn: 0}
reset_cycles: 6
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'hclk']
control_rule: off
clock_gates: $3
constants: {scan_en: 0}
hints: ['in/stages']
threads: $EQUIV_THREADS
budget_wall_s: $EQUIV_BUDGET_S
report_json: '$1.json'
log_file: '$1.log'
JOB
}
write_job rtl rtl as_cells
write_job release release as_enables

cd "$work"
status=0
for job in rtl release; do
    start=$(date +%s)
    job_status=0
    $EQUIV --config $job.yaml > $job.out 2>&1 || job_status=$?
    grep "Verdict:" $job.out | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //' || tail -5 $job.out
    echo "equiv_release: $job proof, exit $job_status, $(( $(date +%s) - start )) s"
    if [ $status -eq 0 ]; then
        status=$job_status
    fi
done
if [ $status -eq 0 ] && [ -n "$bad_gates" ]; then
    status=1
fi
exit $status
