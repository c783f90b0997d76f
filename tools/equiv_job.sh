#!/usr/bin/env bash
# Equivalence check against the RTL
# Usage: tools/equiv_job.sh WORK_DIR NETLIST STAGES_DIR RTL_FILES..
# NETLIST is a layout database (.odb) or a netlist written from one (.v).
set -euo pipefail

if [ $# -lt 4 ]; then
  echo "usage: $0 WORK_DIR NETLIST STAGES_DIR RTL_FILES.." >&2
  exit 2
fi

# Resolve every path, because eqcheck refuses one through a symbolic link
mkdir -p "$1"
work_dir=$(readlink -f "$1")
netlist=$(readlink -f "$2")
stages=$(readlink -f "$3")
shift 3
rtl_files=()
for file in "$@"; do
  rtl_files+=("$(readlink -f "$file")")
done
lib_dir=$(readlink -f "${LIB_DIR:-$FLOW_HOME/platforms/asap7/lib/NLDM}")
threads=${EQUIV_THREADS:-4}
wall=${EQUIV_WALL:-1200}
macros="fakeram7_256x32 fakeram7_64x256 fakeregfile_64x64 fakeregfile_32x46"
start=$(date +%s)

if [ ! -f "$stages/hints.lec" ]; then
  echo "equiv: no synthesis stages in $stages" >&2
  exit 1
fi

# Start from an empty input folder
# eqcheck refuses inputs in the folder it runs in, so they go one level down.
cd "$work_dir"
rm -rf in netlist job.yaml report.json eqcheck.log eqcheck.out
mkdir -p in netlist

# Write the netlist from the layout database
case "$netlist" in
  *.odb)
    echo "equiv: writing the netlist of $netlist"
    cat > netlist/write_netlist.tcl <<EOF
read_db $netlist
write_verilog $work_dir/netlist/trisoup_recon.v
EOF
    $LAYOUT_SHELL netlist/write_netlist.tcl > netlist/write_netlist.log 2>&1 \
      || { tail -20 netlist/write_netlist.log; exit 1; }
    ;;
  *.v)
    echo "equiv: taking the netlist $netlist"
    cp "$netlist" netlist/trisoup_recon.v
    ;;
  *)
    echo "equiv: $netlist is neither a database nor a netlist" >&2
    exit 1
    ;;
esac

# Copy the netlist without scan outputs and pinless cells
# The scan outputs carry chain data that the RTL ties off, so they are turned
# into plain wires. Tap cells have no pins and no library view.
python3 - netlist/trisoup_recon.v in/trisoup_recon.v <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
text, pinless = re.subn(r"^ \w+ \S+ \(\);\n", "", text, flags=re.M)

header = re.search(r"^module trisoup_recon \((.*?)\);", text, flags=re.M | re.S)
ports = [port.strip() for port in header.group(1).split(",")]
kept = [port for port in ports if port != "scan_out"]
text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
text, declared = re.subn(r"^ output (\[\d+:0\] )?scan_out;", r" wire \1scan_out;", text, flags=re.M)
if len(ports) - len(kept) != 1 or declared != 1:
    sys.exit("equiv: scan_out not found exactly once in the port list and declarations")
open(sys.argv[2], "w").write(text)
print(f"equiv: netlist copy without scan_out and {pinless} pinless cells")
EOF

# Collect the slow libraries as synthesis reads them
libs=()
for vt in RVT LVT SLVT; do
  for group in INVBUF SIMPLE AO OA; do
    libs+=("$(ls "$lib_dir"/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz)")
  done
  libs+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
for macro in $macros; do
  libs+=("$lib_dir/$macro.lib")
done

# Write the reference from the RTL
echo "equiv: writing the reference from ${#rtl_files[@]} RTL files"
ref_args=(--top trisoup_recon --threads "$threads" --remove-port scan_out)
for lib in "${libs[@]}"; do
  ref_args+=(--lib "$lib")
done
for macro in $macros; do
  ref_args+=(--blackbox "$macro")
done
gatesyn ref "${ref_args[@]}" -o in/reference.v --findings in/reference.findings \
  "${rtl_files[@]}" > in/reference.log 2>&1 || { tail -20 in/reference.log; exit 1; }

# Let an x of the reference take any value where the RTL can produce one
# The RTL reads past the end of some 12-entry queues, and synthesis is free to
# return anything there.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' in/reference.findings; then
  golden_x=dont_care
  echo "equiv: the reference holds x, so x is a don't-care"
  grep -E '^(x|undriven|full_case|parallel_case) ' in/reference.findings | sed 's/^/equiv:   /'
fi

# Copy the synthesis stages as hints
# They must come from the synthesis run behind this netlist. Stages of an
# older run left the check without an answer after 800 s.
cp -r "$stages" in/stages

# Write the job
lib_list=$(printf "'%s', " "${libs[@]}")
cat > job.yaml <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/trisoup_recon.v', 'in/reference.v.boxes']
verilog_design1_top: trisoup_recon
verilog_design2_top: trisoup_recon
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [clk, apb_pclk]
control_rule: off
constants: {scan_en: 0, test_mode: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: $wall
report_json: report.json
log_file: eqcheck.log
EOF

# Run the check
echo "equiv: checking with a wall budget of $wall s"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -E "Verdict|Found difference" eqcheck.out | sed 's/^.*\] //' || true
echo "equiv: exit $status after $(( $(date +%s) - start )) s, report in $work_dir/report.json"

case $status in
  0) echo "equiv: PASS" ;;
  1) echo "equiv: FAIL, the netlist differs from the RTL" ;;
  2) echo "equiv: FAIL, no answer within the budget" ;;
  *) echo "equiv: FAIL, the check could not run"; tail -20 eqcheck.out ;;
esac
exit $status
