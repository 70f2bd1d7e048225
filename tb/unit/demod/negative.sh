#!/bin/bash
# ============================================================================
# negative.sh
# Demodulator testbench on broken copies of the RTL
# ============================================================================
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${DEMOD_NEGATIVE:-$root/build/unit/demod_negative}
cd "$root"
rm -rf "$out"
mkdir -p "$out"

passed=0
failed=0

# One broken copy: name, source, sed edit, and the text its run must print.
# The run must also end with a non-zero exit and a failed count.
broken() {
  local name=$1 source=$2 edit=$3 text=$4
  local folder=$out/$name
  local status=0
  mkdir -p "$folder"
  sed -e "$edit" "$source" > "$folder/$(basename "$source")"
  if cmp -s "$source" "$folder/$(basename "$source")"; then
    echo "FAIL $name: the edit changed nothing"
    failed=$((failed + 1))
    return
  fi
  sed -e "s|^$source\$|$folder/$(basename "$source")|" tb/unit/demod/files.f > "$folder/files.f"
  DEMOD_BUILD=$folder DEMOD_FILES=$folder/files.f bash tb/unit/demod/run.sh 1 > "$folder/output.log" 2>&1 \
    || status=$?
  local summary
  summary=$(tail -1 "$folder/output.log")
  if [ "$status" -ne 0 ] && echo "$summary" | grep -qE '^[0-9]+ passed, [1-9][0-9]* failed$' \
       && grep -qF -- "$text" "$folder/run.log" 2>/dev/null; then
    echo "PASS $name: $summary, $(grep -m1 -F -- "$text" "$folder/run.log")"
    passed=$((passed + 1))
  else
    echo "FAIL $name: exit $status, $summary, no \"$text\""
    failed=$((failed + 1))
  fi
}

# ---------------------------------------------------------------------------
# Enables forced open
# ---------------------------------------------------------------------------

broken accept_open rtl/rim_sample_in.sv "s/\.enable      (accept),/.enable      (1'b1),/" \
  "u_smp.u_clock_gate_sample: clock ran with no load"
broken sample_open rtl/rim_demod.sv "s/\.enable      (s_valid),/.enable      (1'b1),/" \
  "u_demod.u_clock_gate_sample: clock ran with no load"
broken live_open rtl/rim_demod.sv "s/\.enable      (s_valid | dwell_start_accept),/.enable      (1'b1),/" \
  "u_demod.u_clock_gate_live: clock ran with no load"
broken sincos_open rtl/rim_demod.sv "s/\.enable      (stage_valid\[1\]),/.enable      (1'b1),/" \
  "u_demod.u_clock_gate_sincos: clock ran with no load"
broken product_open rtl/rim_demod.sv "s/\.enable      (stage_valid\[2\]),/.enable      (1'b1),/" \
  "u_demod.u_clock_gate_product: clock ran with no load"
broken rotate_open rtl/rim_demod.sv "s/\.enable      (stage_valid\[3\]),/.enable      (1'b1),/" \
  "u_demod.u_clock_gate_rotate: clock ran with no load"
broken row_open rtl/rim_demod.sv "s/\.enable      (stage_valid\[4\]),/.enable      (1'b1),/" \
  "u_demod.u_clock_gate_row: clock ran with no load"
broken read_open rtl/rim_demod_mem.sv "s/\.enable      (read_pending),/.enable      (1'b1),/" \
  "u_demod_mem.u_clock_gate_read: clock ran with no load"

# ---------------------------------------------------------------------------
# Enables one cycle off
# ---------------------------------------------------------------------------

broken accept_late rtl/rim_sample_in.sv "s/\.enable      (accept),/.enable      (s_valid),/" \
  "u_smp.u_clock_gate_sample: registers changed with no load"
broken sample_late rtl/rim_demod.sv "s/\.enable      (s_valid),/.enable      (stage_valid[1]),/" \
  "u_demod.u_clock_gate_sample: registers changed with no load"
broken live_late rtl/rim_demod.sv \
  "s/\.enable      (s_valid | dwell_start_accept),/.enable      (stage_valid[1] | dwell_start_accept),/" \
  "u_demod.u_clock_gate_live: clock ran with no load"
broken sincos_late rtl/rim_demod.sv "s/\.enable      (stage_valid\[1\]),/.enable      (stage_valid[2]),/" \
  "u_demod.u_clock_gate_sincos: registers changed with no load"
broken product_late rtl/rim_demod.sv "s/\.enable      (stage_valid\[2\]),/.enable      (stage_valid[3]),/" \
  "u_demod.u_clock_gate_product: registers changed with no load"
broken rotate_late rtl/rim_demod.sv "s/\.enable      (stage_valid\[3\]),/.enable      (stage_valid[4]),/" \
  "u_demod.u_clock_gate_rotate: registers changed with no load"
broken row_late rtl/rim_demod.sv "s/\.enable      (stage_valid\[4\]),/.enable      (stage_valid[5]),/" \
  "u_demod.u_clock_gate_row: registers changed with no load"
broken read_early rtl/rim_demod_mem.sv "s/\.enable      (read_pending),/.enable      (read),/" \
  "u_demod_mem.u_clock_gate_read: registers changed with no load"

# ---------------------------------------------------------------------------
# Store data pins
# ---------------------------------------------------------------------------

broken pins_complete rtl/rim_demod.sv "s/row_clear ? 240'd0/complete ? 240'd0/" \
  "store pins moved in a cycle with no access"
broken pins_reset rtl/rim_demod.sv "s/row_clear <= 1'b1;/row_clear <= 1'b0;/" \
  "store pins moved in a cycle with no access"

# ---------------------------------------------------------------------------
# Coherent sums
# ---------------------------------------------------------------------------

broken live_kept rtl/rim_demod.sv "s/ & ~dwell_start_accept;\$/;/" \
  ": z gate "
broken set_wins rtl/rim_demod.sv \
  "s/(row_live\[row\] | (s_valid && s_gate == 8'(row))) & ~dwell_start_accept;/(row_live[row] \& ~dwell_start_accept) | (s_valid \&\& s_gate == 8'(row));/" \
  ": z gate "
broken sums_restarted rtl/rim_demod.sv "s/first    <= pulse_first | ~live_now;/first    <= 1'b1;/" \
  "clamped sums 0, want"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
