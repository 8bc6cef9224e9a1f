#!/bin/bash
# usage: eqcheck.sh TOP WORK NETLIST REFERENCE STAGES "CLOCKS" "RESET=VALUE .." "HELD=VALUE .." "REMOVED PORTS"
set -euo pipefail

top=$1
netlist=$(realpath "$3")
reference=$(realpath "$4")
stages=$(realpath "$5")
clocks=$6
resets=$7
held=$8
removed=$9

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$2"
work=$(realpath "$2")
rm -rf "$work/in" "$work/pass"
mkdir -p "$work/in"
cp "$reference" "$reference.boxes" "$work/in/"
cp -r "$stages" "$work/in/stages"

# Netlist copy without the removed output ports
if [ -n "$removed" ]; then
    python3 - "$netlist" "$work/in/net.v" "$top" $removed <<'PY'
import re, sys
source, target, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
text = open(source).read()
head = re.search(r'module\s+' + re.escape(top) + r'\s*\((.*?)\);', text, re.S)
if not head:
    sys.exit(f'no module {top} in {source}')
names = [name.strip() for name in head.group(1).split(',')]
for port in ports:
    if port not in names:
        sys.exit(f'{top} has no port {port}')
kept = [name for name in names if name not in ports]
body_start = head.end()
body_end = text.index('endmodule', body_start)
body = text[body_start:body_end]
for port in ports:
    body, count = re.subn(r'\boutput(\s+(?:\[[^\]]*\]\s*)?)' + re.escape(port) + r'\s*;',
                          r'wire\1' + port + ';', body)
    if count != 1:
        sys.exit(f'output {port} of {top} not found once')
text = (text[:head.start()] + f'module {top}(' + ', '.join(kept) + ');'
        + body + text[body_end:])
open(target, 'w').write(text)
PY
else
    cp "$netlist" "$work/in/net.v"
fi

ref_name=$(basename "$reference")
quoted() { local out=""; for word in "$@"; do out="$out${out:+, }'$word'"; done; echo "[$out]"; }
mapped() { local out=""; for item in "$@"; do out="$out${out:+, }${item%%=*}: ${item#*=}"; done; echo "{$out}"; }

# The reference's x constants come from registers held when none of their
# exclusive branches fires; every value gives the same design, so the netlist
# must agree for all of them (golden_x free). dont_care stays as an option.
golden_x=${EQCHECK_GOLDEN_X:-free}
case $golden_x in
    free|dont_care) ;;
    *) echo "eqcheck.sh: EQCHECK_GOLDEN_X must be free or dont_care, not '$golden_x'" >&2; exit 2 ;;
esac
{
    echo "input_paths:"
    echo "  - ['in/$ref_name', 'in/$ref_name.boxes']"
    echo "  - ['in/net.v', 'in/$ref_name.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: $(quoted $EQCHECK_LIBS)"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: $(quoted $clocks)"
    if [ "$(echo $clocks | wc -w)" -gt 1 ]; then
        echo "control_rule: off"
    fi
    if [ -n "$resets" ]; then
        echo "reset: $(mapped $resets)"
        echo "reset_cycles: 4"
    fi
    if [ -n "$held" ]; then
        echo "constants: $(mapped $held)"
    fi
    echo "hints: ['in/stages']"
    echo "threads: $EQCHECK_THREADS"
    echo "budget_wall_s: $EQCHECK_WALL"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
} > "$work/job.yaml"

cd "$work"
start=$(date +%s)
status=0
"$EQCHECK" --config job.yaml > run.log 2>&1 || status=$?
grep -E 'Verdict|diagnosis' run.log | tail -4
echo "exit $status after $(( $(date +%s) - start )) s" | tee -a run.log
if [ "$status" -ne 0 ]; then
    exit 1
fi
touch pass
