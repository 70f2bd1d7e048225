#!/bin/bash
# ============================================================================
# run.sh
# Build and run the demodulator unit testbench
# ============================================================================
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${DEMOD_BUILD:-$root/build/demod}
files=${DEMOD_FILES:-tb/unit/demod/files.f}
seed=${1:-1}
shift $(( $# > 0 ? 1 : 0 ))
cd "$root"
mkdir -p "$out"

# Vectors
python3 tb/unit/demod/demod_vectors.py --seed "$seed" --out "$out/vectors" || {
  echo "0 passed, 1 failed"
  exit 1
}

# Build
if ! verilator --binary --timing --assert -j 2 --timescale 1ns/1ps \
       --top-module tb_demod -f "$files" \
       --Mdir "$out/obj" -o tb_demod > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# Run
"$out/obj/tb_demod" +vectors="$out/vectors" "$@" > "$out/run.log" 2>&1
status=$?
grep -v '^- ' "$out/run.log"

# The simulator prints its own report after the testbench, so the summary is
# repeated as the closing line.
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/run.log" | tail -1)
if [ -z "$summary" ]; then
  echo "0 passed, 1 failed"
  exit 1
fi
echo "$summary"
if [ "$status" -ne 0 ] || ! echo "$summary" | grep -q ' 0 failed$'; then
  exit 1
fi
exit 0
