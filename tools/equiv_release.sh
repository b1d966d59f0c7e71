#!/bin/sh
# usage: tools/equiv_release.sh WORK_DIR RELEASE_DIR RTL_FILES...
set -e
. "$(dirname "$0")/equiv_common.sh"
work=$(realpath -m "$1")
release=$(realpath "$2")
shift 2
test -f "$release/design.json" || { echo "equiv_release: no design.json in $release" >&2; exit 2; }

# the checker refuses links and inputs in its working folder
rm -rf "$work"
mkdir -p "$work/in" "$work/synth" "$work/release_synth"
equiv_libraries "$work/in/lib"
lib_options=$(for lib in "$work"/in/lib/*.lib; do printf -- '--lib %s ' "$lib"; done)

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
cp -r "$work/synth/stages" "$work/in/net_stages"

# scan_en is held at 0 in the proofs, so each gate's test enable is checked here: scan_en, or
# tied low (the register files' entry gates, whose flops are off the chains)
gates=$(equiv_gate_count "$work/in/net.v")
echo "equiv_release: $gates clock gates in the netlist, $(equiv_gate_count "$work/in/release.v") in the release"
bad_gates=$(equiv_gate_check "$work/in/net.v")
if [ -n "$bad_gates" ]; then
    echo "equiv_release: $(echo $bad_gates | wc -w) clock gates whose test enable is neither scan_en nor tied low:" \
        $(echo $bad_gates | cut -d' ' -f1-4)
fi

# The netlist is proved against its own RTL with the gates as cells, then against the release
# with each gate as the load enable of the flops behind it.
equiv_write_job "$work/rtl.yaml" rtl itx clk,hclk rst_n=0,hresetn=0 scan_en=0 as_cells $EQUIV_BUDGET_S
equiv_write_job "$work/release.yaml" release itx clk,hclk rst_n=0,hresetn=0 scan_en=0 as_enables $EQUIV_BUDGET_S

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
