#!/bin/bash
# Preset test of SUBIMAGES (+test=subimages) on the RTL of the ECO, built with Verilator.
# --rtl FOLDER simulates the RTL files of that folder in place of those named in eco/bp_cluster_eco.json.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${SUBIMAGES_OUT:-$root/build/checks/subimages}
design=eco/bp_cluster_eco.json
rtl=""
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) rtl=$(cd "$2" && pwd) || exit 1; shift 2 ;;
    *) echo "FAIL  unknown argument $1"; exit 1 ;;
  esac
done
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

# The deposit into u_regs.subimages exists only with SUBIMAGES_PRESET, so this bench runs on the RTL alone.
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --top-module bp_cluster_tb --Mdir "$out/obj" -o subimages +define+SUBIMAGES_PRESET \
    sim/fakeram7_128x64.sv tests/lane_latency/icg_model.v $files $bench > "$out/build.log" 2>&1; then
  grep "%Error" "$out/build.log" | head -10
  echo "FAIL  the bench did not build; see $out/build.log"
  exit 1
fi

"$out/obj/subimages" +test=subimages +period_ns=0.943 > "$out/run.log" 2>&1
code=$?
grep -v "^- " "$out/run.log"
if [ $code -ne 0 ] || [ "$(grep -v '^- ' "$out/run.log" | tail -1)" != "BENCH PASS" ]; then
  echo "FAIL  +test=subimages (exit $code)"
  exit 1
fi
