#!/bin/sh
# usage: tools/equiv.sh WORK_DIR NETLIST STAGES_DIR RTL_FILES...
set -e
work=$(realpath -m "$1")
netlist=$2
stages=$3
shift 3

# the checker refuses links and inputs in its working folder
rm -rf "$work"
mkdir -p "$work/in/lib"
for lib in $(printf '%s\n' $LIBERTY_FILES); do
    case $lib in
        *.gz) gzip -dc "$lib" > "$work/in/lib/$(basename "$lib" .gz)" ;;
        *) cp "$lib" "$work/in/lib/" ;;
    esac
done
cp -r "$stages" "$work/in/stages"

# scan_out is tied low in the RTL and carries the chains in the netlist, so it leaves both sides
$SYNTH ref --top itx -G MULTIPLIERS=$MULTIPLIERS --remove-port scan_out --threads $EQUIV_THREADS \
    $(for lib in "$work"/in/lib/*.lib; do printf -- '--lib %s ' "$lib"; done) \
    -o "$work/in/ref.v" --findings "$work/in/findings.txt" "$@"
python3 tools/drop_port.py scan_out < "$netlist" > "$work/in/net.v"

# an x of the RTL (a read past an array's end, a division by zero) may take any value in the netlist
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
    golden_x=dont_care
fi

# Registers are free and are related from reset on: without a named reset the search found
# no relation between them on the full design.
libs=$(cd "$work" && ls in/lib/*.lib | sed "s/.*/'&'/" | paste -sd, -)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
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
constants: {scan_en: 0}
hints: ['in/stages']
threads: $EQUIV_THREADS
budget_wall_s: $EQUIV_BUDGET_S
report_json: 'report.json'
log_file: 'equiv.log'
JOB

cd "$work"
$EQUIV --config job.yaml
