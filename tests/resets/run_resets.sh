#!/bin/sh
# SIM and SIM_RANDOM_START come from the make include in tools/; RTL_DIR may name a copy with a planted fault
set -u
cd "$(dirname "$0")/../.."
: "${SIM:?SIM must name the simulator command}"
: "${SIM_RANDOM_START:?SIM_RANDOM_START must name the random start option}"

out=${OUT:-build/resets}
rtl=${RTL_DIR:-rtl}
# seeds 1 to 4, and 66 and 118, whose start states leave the write side with a pointer that only a reset
# of the writer clears
seeds=${SEEDS:-1 2 3 4 66 118}
cases=${CASES:-tests/cases}
mkdir -p "$out"
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
{
  echo "-DFUNCTIONAL"
  echo "-DUNIT_DELAY="
  echo "$rtl/wimble_pkg.sv"
  ls "$rtl"/*.sv | grep -v "/wimble_pkg.sv$"
  ls tests/models/*.v
  echo "$cells/primitives.v"
  echo "$cells/sky130_fd_sc_hd.v"
  echo "tb/wimble_tb_pkg.sv"
  echo "tests/resets/wimble_resets_tb.sv"
} > "$out/files.f"

failed=""

log=$out/crossings.log
$SIM -f "$out/files.f" --top wimble_resets_tb +run=crossings > "$log" 2>&1
status=$?
grep -E "^RESETS|^symbols:|^GROUPS written" "$log" | head -12
if [ "$status" -ne 0 ] || ! grep -q "^RESETS PASS crossings$" "$log"; then
  echo "crossings: failed (simulator exit $status), see $log"
  failed="$failed crossings"
fi

for seed in $seeds; do
  log=$out/random_start_$seed.log
  $SIM -f "$out/files.f" --top wimble_resets_tb $SIM_RANDOM_START$seed +run=random_start "+seed=$seed" \
    "+cases=$cases" > "$log" 2>&1
  status=$?
  grep -E "^RESETS|^random start:" "$log" | sed "s/^/seed $seed: /" | head -12
  if [ "$status" -ne 0 ] || ! grep -q "^RESETS PASS random_start$" "$log"; then
    echo "random start, seed $seed: failed (simulator exit $status), see $log"
    failed="$failed random_start_$seed"
  fi
done

# resets in each step of a mode switch, in the mode-switch simulation
if ! RTL_DIR=$rtl OUT=$out/mode_switch sh tests/mode_switch/run_mode_switch.sh +reset_steps > "$out/mode_switch.txt"; then
  failed="$failed mode_switch"
fi
grep -E "^reset steps|FAIL|failed" "$out/mode_switch.txt" "$out/mode_switch/sim.log" | sed "s/^[^:]*://" | head -12

if [ -n "$failed" ]; then
  echo "reset simulations failed:$failed"
  exit 1
fi
echo "RESET SIMULATIONS PASS: crossings, random start at seeds $seeds, mode switch steps"
