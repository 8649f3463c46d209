#!/usr/bin/env bash
# The bench's cases of a stream error inside a frame and a sof soon after it
# (error_sof_*: 1 to 72 cycles after it; error_avg and error_track: after row
# 3, while the frame's last pair is still in the estimation) at a chosen
# HARMONICS, on the RTL of this tree or of RTL_DIR; CASES names a subset.
# Usage: scripts/error_sof_bench.sh HARMONICS WORK [--sweep]
# Writes the cases with the reference model, builds the bench with a copy of
# flc_pkg.sv at that HARMONICS, runs it with assertions on, and exits 0 only
# when the run prints BENCH PASS.
set -euo pipefail
cd "$(dirname "$0")/.."
harmonics=$1
work=$2
sweep=${3:-}
rtl=${RTL_DIR:-rtl}
python=${PYTHON:-python3}
threads=${NUM_THREADS:-4}

mkdir -p "$work"
work=$(cd "$work" && pwd)
cases=${CASES:-"error_sof_restart error_sof_width error_sof_plain error_sof_kept error_avg error_track"}
$python model/gen_cases.py --harmonics "$harmonics" $sweep --out "$work/cases" $cases > "$work/cases.log"
grep -q "FAILED" "$work/cases.log" && { cat "$work/cases.log"; exit 1; }

sed -E "s/(parameter[[:space:]]+int[[:space:]]+HARMONICS[[:space:]]*=[[:space:]]*)[0-9]+/\1$harmonics/" \
  "$rtl/flc_pkg.sv" > "$work/flc_pkg.sv"
grep -q "HARMONICS = $harmonics;" "$work/flc_pkg.sv" || { echo "HARMONICS not set in the package copy"; exit 1; }

files=()
for name in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
  base=$(basename "$name")
  if [ "$base" = flc_pkg.sv ]; then files+=("$work/flc_pkg.sv"); else files+=("$rtl/$base"); fi
done
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --assert --x-initial unique --x-assign unique \
  --Mdir "$work/obj" --cc --main --exe --top-module flc_tb -o bench -Itb -I"$rtl" \
  tb/models/sdlclkp_model.v tb/models/openram_1rw1r_model.v tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v \
  tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v "${files[@]}" tb/flc_tb.sv > "$work/compile.log" 2>&1 \
  || { tail -20 "$work/compile.log"; exit 1; }
make -s -C "$work/obj" -f Vflc_tb.mk -j "$threads" OPT_FAST=-O1 OPT_GLOBAL=-O1 > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; exit 1; }

status=0
for name in $cases; do
  "$work/obj/bench" +test=cases +cases=$name +case_dir="$work/cases" +period_ns=13.333 \
    > "$work/run_$name.log" 2>&1 || true
  if grep -q "^BENCH PASS" "$work/run_$name.log"; then
    echo "HARMONICS $harmonics $name: $(grep -m1 'output pairs match' "$work/run_$name.log")"
  else
    echo "HARMONICS $harmonics $name: FAILED"
    grep -m8 -E "ERROR|Error|Assertion" "$work/run_$name.log" || tail -5 "$work/run_$name.log"
    status=1
  fi
done
exit $status
