# shell functions of the proofs against release 1.0, read by equiv_release.sh and equiv_modules.sh

# libraries, unpacked into one folder
equiv_libraries() {
    mkdir -p "$1"
    for lib in $(printf '%s\n' $LIBERTY_FILES); do
        case $lib in
            *.gz) gzip -dc "$lib" > "$1/$(basename "$lib" .gz)" ;;
            *) cp "$lib" "$1/" ;;
        esac
    done
}

# clock gates of a netlist whose test enable is neither scan_en nor tied low
equiv_gate_check() {
    awk '
        FNR == NR && /^ *TIELOx1_ASAP7_75t_R / { tie = 1; next }
        FNR == NR && tie && /\.L\(/ { net = $0; sub(/.*\.L\(/, "", net); sub(/\).*/, "", net); low[net] = 1; tie = 0; next }
        FNR == NR { next }
        /^ *ICGx1_ASAP7_75t_R / { name = $2 }
        name && /\.SE\(/ { net = $0; sub(/.*\.SE\(/, "", net); sub(/\).*/, "", net); if (net != "scan_en" && !(net in low)) print name; name = "" }
    ' "$1" "$1"
}

equiv_gate_count() {
    grep -c '^ *ICGx1_ASAP7_75t_R ' "$1" || true
}

# An x of a reference (a read past an array's end) may take any value in the netlist.
# Registers are free and related from reset.
# usage: equiv_write_job JOB_FILE GOLDEN TOP CLOCKS RESETS CONSTANTS CLOCK_GATES BUDGET_S [CANDIDATE]
# (GOLDEN and CANDIDATE are names under in/, CLOCKS a comma list, RESETS and CONSTANTS lists of
# name=value or -). A golden without findings is a netlist.
equiv_write_job() {
    job_golden_x=free
    job_coarse_cells=false
    if [ -f "$(dirname "$1")/in/$2_findings.txt" ]; then
        job_coarse_cells=true
        if grep -qE '^(x|undriven|full_case|parallel_case) ' "$(dirname "$1")/in/$2_findings.txt"; then
            job_golden_x=dont_care
        fi
    fi
    job_candidate=${9:-net}
    job_libs=$(cd "$(dirname "$1")" && ls in/lib/*.lib | sed "s/.*/'&'/" | paste -sd, -)
    job_clocks=$(echo "$4" | sed "s/[^,][^,]*/'&'/g; s/,/, /g")
    {
        echo "input_paths:"
        echo "  - ['in/$2.v', 'in/$2.v.boxes']"
        echo "  - ['in/$job_candidate.v', 'in/$2.v.boxes']"
        echo "verilog_design1_top: '$3'"
        echo "verilog_design2_top: '$3'"
        echo "liberty_files: [$job_libs]"
        echo "mode: replace"
        if [ "$5" != - ]; then
            echo "reset: {$(echo "$5" | sed 's/=/: /g; s/,/, /g')}"
            echo "reset_cycles: 6"
        fi
        echo "golden_x: $job_golden_x"
        echo "coarse_cells: $job_coarse_cells"
        echo "clock: [$job_clocks]"
        echo "control_rule: off"
        echo "clock_gates: $7"
        if [ "$6" != - ]; then
            echo "constants: {$(echo "$6" | sed 's/=/: /g; s/,/, /g')}"
        fi
        echo "hints: ['in/${job_candidate}_stages']"
        echo "threads: $EQUIV_THREADS"
        echo "budget_wall_s: $8"
        echo "report_json: '$(basename "$1" .yaml).json'"
        echo "log_file: '$(basename "$1" .yaml).log'"
    } > "$1"
}
