#!/bin/bash
# tools/equiv.sh LEVEL KIND NETLIST: KIND is synth, layout or metal-eco; BLACKBOXES, LIBS,
# SOURCES, EQUIV_WALL_S and EQUIV_HINTS (optional) come from make
set -euo pipefail
level=$1
kind=$2
netlist=$3

# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so the job runs in the real folder with its inputs one below.
job=$(realpath -m build/equiv/$level/$kind)
hints=$(realpath "${EQUIV_HINTS:-build/synth/$level/hints}")
rm -rf "$job"
mkdir -p "$job/in"

# reference and netlist
boxes=()
for box in $BLACKBOXES; do boxes+=(--blackbox "$box"); done
libs=()
for lib in $LIBS; do libs+=(--lib "$(realpath "$lib")"); done
reference=()
if [ "$kind" != synth ]; then reference=(--remove-port scan_out); fi
gatesyn ref --top "$level" "${libs[@]}" "${boxes[@]}" "${reference[@]}" \
  -o "$job/in/ref.v" --findings "$job/in/findings.txt" $SOURCES > "$job/ref.log" 2>&1
if [ "$kind" != synth ]; then
  python3 tools/equiv_netlist.py "$netlist" "$job/in/net.v" --port scan_out
else
  cp "$netlist" "$job/in/net.v"
fi

# job
clocks="'core_clk'"
if [ "$level" = merlin_prach ]; then clocks="'core_clk', 'hclk'"; fi
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$level'"
  echo "verilog_design2_top: '$level'"
  echo "liberty_files: [$(for lib in $LIBS; do printf "'%s', " "$(realpath "$lib")"; done | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock_gates: as_enables"
  echo "clock: [$clocks]"
  echo "control_rule: off"
  if [ "$kind" != synth ]; then echo "constants: {scan_en: 0}"; fi
  echo "hints: ['$hints']"
  echo "budget_wall_s: ${EQUIV_WALL_S:-3600}"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$job/job.yaml"

cd "$job"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -h "Verdict" run.log
exit $status
