#!/bin/bash
# Four-state reset simulation of bp_cluster in Icarus Verilog, on the RTL or on gate-level netlists.
# Arguments go to iverilog, for example -DRESET_CYCLES=0 to leave out the reset. XCHECK_NETLISTS
# lists netlists to simulate in place of the RTL of designs/bp_cluster.json.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${XCHECK_OUT:-$root/build/xcheck}
netlists=${XCHECK_NETLISTS:-}
mkdir -p "$out"
cd "$root"

give_up() {
  echo "$1"
  echo "0 passed, 1 failed"
  exit 1
}

# kit cell models, read where the flow installs them
cell_folder=$FLOW_HOME/platforms/asap7/verilog/stdcell
if [ -z "$netlists" ]; then
  cells=$(grep -l "module ICGx1_ASAP7_75t_R" "$cell_folder"/*.v 2>/dev/null | head -1)
  [ -n "$cells" ] || give_up "no Verilog model of ICGx1_ASAP7_75t_R under \$FLOW_HOME"
  files=$(python3 -c "import json; print(' '.join(json.load(open('designs/bp_cluster.json'))['files']))") ||
    give_up "cannot read the file list of designs/bp_cluster.json"
else
  cells=$(ls "$cell_folder"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_TT_*.v 2>/dev/null)
  [ "$(echo "$cells" | grep -c .)" -eq 5 ] || give_up "expected the kit's five RVT cell models under $cell_folder"

  # The kit installs models of its RVT cells only, and the other flavours have the same
  # function, so each netlist is read with every flavour suffix set to _R.
  files=""
  for netlist in $netlists; do
    [ -f "$netlist" ] || give_up "no netlist $netlist"
    copy=$out/$(basename "$(dirname "$(dirname "$netlist")")")_$(basename "$netlist")
    sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$netlist" > "$copy"
    files="$files $copy"
  done
fi

started=$(date +%s)
if ! iverilog -g2012 -o "$out/xcheck.vvp" -s bp_cluster_xcheck_tb "$@" \
    sim/fakeram7_128x64.sv $cells $files tests/xcheck/bp_cluster_xcheck_tb.sv > "$out/build.log" 2>&1; then
  grep -v "sorry:" "$out/build.log" | head -20
  give_up "the bench did not build; see $out/build.log"
fi
built=$(date +%s)

timeout ${XCHECK_TIMEOUT:-600} vvp -n "$out/xcheck.vvp" > "$out/run.log" 2>&1
code=$?
grep -v "^VCD\|\$finish called" "$out/run.log"
echo "build $((built - started)) s, simulation $(($(date +%s) - built)) s"
summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$out/run.log" | tail -1)
if [ $code -ne 0 ] || [ -z "$summary" ]; then
  give_up "the simulation ended without a verdict (exit $code); see $out/run.log"
fi
case "$summary" in
  *" 0 failed") exit 0 ;;
  *) exit 1 ;;
esac
