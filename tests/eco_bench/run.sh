#!/bin/bash
# One test of the ECO's bench (tb patched by eco/*_tb.patch) on the ECO's RTL, built with Verilator
# with the defines under which the bench reaches inside the design: SUBIMAGES_PRESET (a deposit into
# the SUBIMAGES counter) and READ_RESET_PROBE (a watch on the register port's hold register).
# Signoff's bench refuses a bench that reaches into the design, so these tests run here.
#   run.sh [--rtl FOLDER] TEST [PLUSARG ...]
# --rtl FOLDER simulates the RTL files of that folder in place of those named in eco/bp_cluster_eco.json.
# The build and the log go to ECO_BENCH_OUT (default build/checks/eco_bench/TEST).
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
design=eco/bp_cluster_eco.json
rtl=""
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) rtl=$(cd "$2" && pwd) || exit 1; shift 2 ;;
    -*) echo "FAIL  unknown argument $1"; exit 1 ;;
    *) break ;;
  esac
done
[ $# -ge 1 ] || { echo "FAIL  no test named"; exit 1; }
test_name=$1
shift
out=${ECO_BENCH_OUT:-$root/build/checks/eco_bench/$test_name}
mkdir -p "$out"
cd "$root"

read_design() {
  python3 - "$design" "$1" "$rtl" <<'PYTHON'
import json, os, sys
design, key, rtl = sys.argv[1:]
stated = json.load(open(design))
names = stated["files"] if key == "files" else stated["bench"]["files"]
if rtl and key == "files":
    names = [os.path.join(rtl, os.path.basename(name)) for name in names]
missing = [name for name in names if not os.path.exists(name)]
if missing:
    sys.exit(f"missing {' '.join(missing)}; make bp_cluster_eco-source writes the ECO's sources")
print(" ".join(names))
PYTHON
}
files=$(read_design files) || { echo "FAIL  cannot read the RTL files of $design"; exit 1; }
bench=$(read_design bench) || { echo "FAIL  cannot read the bench of $design"; exit 1; }

if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --top-module bp_cluster_tb --Mdir "$out/obj" -o eco_bench +define+SUBIMAGES_PRESET +define+READ_RESET_PROBE \
    sim/fakeram7_128x64.sv tests/lane_latency/icg_model.v $files $bench > "$out/build.log" 2>&1; then
  grep "%Error" "$out/build.log" | head -10
  echo "FAIL  the bench did not build; see $out/build.log"
  exit 1
fi

"$out/obj/eco_bench" "+test=$test_name" "$@" +period_ns=0.943 > "$out/run.log" 2>&1
code=$?
grep -v "^- " "$out/run.log"
if [ $code -ne 0 ] || [ "$(grep -v '^- ' "$out/run.log" | tail -1)" != "BENCH PASS" ]; then
  echo "FAIL  +test=$test_name $* (exit $code)"
  exit 1
fi
