#!/bin/sh
# Equivalence of a level's netlist against its RTL

set -eu

if [ $# -ne 3 ] && [ $# -ne 5 ]; then
  echo "usage: equivalence.sh LEVEL SYNTH_DIR PLATFORM_DIR [ROUTED_NETLIST WORK_DIR]" >&2
  exit 2
fi
level=$1
synth_dir=$2
platform=$3
netlist=${4:-$synth_dir/synth.v}
work_dir=${5:-${EQUIVALENCE_WORK:-$synth_dir/equivalence}}
routed=$(( $# == 5 ))
root=$(cd "$(dirname "$0")/.." && pwd)

# Fail rather than pass when the checker is missing
if ! command -v eqcheck >/dev/null 2>&1; then
  echo "equivalence: FAIL, eqcheck not found" >&2
  exit 3
fi
if [ ! -f "$netlist" ] || [ ! -d "$synth_dir/stages" ]; then
  echo "equivalence: FAIL, no netlist $netlist or no stages in $synth_dir" >&2
  exit 3
fi

# Work in the real folder, with every input one folder below it
mkdir -p "$work_dir"
work=$(realpath "$work_dir")
lib_dir=$(realpath "$platform")/lib/NLDM
rm -rf "$work"
mkdir -p "$work/in"
cp "$netlist" "$work/in/netlist.v"
cp -r "$synth_dir/stages" "$work/in/stages"
digest=$(sha256sum "$work/in/netlist.v" | cut -c1-16)
echo "equivalence: netlist $(realpath "$netlist"), written $(date -r "$netlist" '+%F %T'), sha256 $digest"

# Take the scan outputs off a routed netlist, whose chains are stitched
removed=""
if [ $routed -eq 1 ]; then
  sed -i -e '/^ *scan_out,$/d' -e 's/^ *output \(\[[0-9]*:0\] \)\{0,1\}scan_out;$/ wire \1scan_out;/' "$work/in/netlist.v"
  if grep -q -e '^ *output .*scan_out' -e '^ *scan_out *[,)]' "$work/in/netlist.v"; then
    echo "equivalence: FAIL, scan_out is still a port of the netlist copy" >&2
    exit 3
  fi
  removed="--remove-port scan_out"
fi

# Write the reference from the RTL, with the macros and the kit's cells as boxes. EQUIVALENCE_SOURCES names another
# tree of the sources (rtl/ and designs/), such as that of an earlier commit, to prove the netlist against it
sources=${EQUIVALENCE_SOURCES:-$root}
if [ ! -f "$sources/designs/$level.json" ]; then
  echo "equivalence: FAIL, no design file $sources/designs/$level.json" >&2
  exit 3
fi
echo "equivalence: reference from the sources in $(realpath "$sources")"
cd "$sources"
files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "designs/$level.json")
boxes=""
clocks="'clk'"
resets="rst_n: 0"
if [ "$level" = scrx_top ]; then
  boxes="--blackbox scrx_band"
  clocks="'clk', 'pclk'"
  resets="rst_n: 0, presetn: 0"
fi
echo "equivalence: reference of $level"
gatesyn ref --top "$level" $boxes \
  --lib "$lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" \
  --lib "$lib_dir/fakeram7_128x64.lib" \
  --lib "$lib_dir/fakeregfile_128x64.lib" \
  $removed --findings "$work/in/ref.found" -o "$work/in/ref.v" $files

# List the libraries of the netlist
libraries=""
for group in AO INVBUF OA SEQ SIMPLE; do
  for vt in RVT LVT SLVT; do
    for file in "$lib_dir"/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*; do
      libraries="$libraries'$file', "
    done
  done
done
libraries="$libraries'$lib_dir/fakeram7_128x64.lib', '$lib_dir/fakeregfile_128x64.lib'"

# Compare from reset; the reference's x values may take any value, as its findings name them
cat >"$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [$libraries]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: [$clocks]
hints: ['in/stages']
reset: {$resets}
reset_cycles: ${EQUIVALENCE_RESET_CYCLES:-2}
threads: ${EQUIVALENCE_THREADS:-4}
budget_wall_s: ${EQUIVALENCE_SECONDS:-3600}
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF
if [ "$level" = scrx_top ]; then
  echo "control_rule: off" >>"$work/job.yaml"
fi

# Hold the scan enable low, so that only the functional paths count
if [ $routed -eq 1 ]; then
  echo "constants: {scan_en: 0}" >>"$work/job.yaml"
fi

echo "equivalence: eqcheck on $level in $work"
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
if [ $status -eq 0 ]; then
  echo "equivalence: PASS, $level netlist equals its RTL"
else
  echo "equivalence: FAIL, eqcheck exit $status on $level (see $work/eqcheck.log)"
fi
exit $status
