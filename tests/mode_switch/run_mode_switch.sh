#!/bin/sh
# Runs the mode-switch simulation on the RTL. SIM is the simulator command, set by the make include in tools/.
# Extra arguments go to the simulation, for example +bound_ns=20 or +glitch_at=20000.
set -u
cd "$(dirname "$0")/../.."
: "${SIM:?SIM must name the simulator command}"

out=${OUT:-build/mode_switch}
mkdir -p "$out"
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
{
  echo "-DFUNCTIONAL"
  echo "-DUNIT_DELAY="
  echo "rtl/wimble_pkg.sv"
  ls rtl/*.sv | grep -v '^rtl/wimble_pkg.sv$'
  ls tests/models/*.v
  echo "$cells/primitives.v"
  echo "$cells/sky130_fd_sc_hd.v"
  echo "tests/mode_switch/wimble_mode_switch_tb.sv"
} > "$out/files.f"

$SIM -f "$out/files.f" --top wimble_mode_switch_tb "$@" > "$out/sim.log" 2>&1
status=$?
grep -E "MODE SWITCH|window|ingress clock|beats:" "$out/sim.log" | head -40
if [ "$status" -ne 0 ] || ! grep -q "^MODE SWITCH PASS$" "$out/sim.log"; then
  echo "mode switch simulation failed, see $out/sim.log"
  exit 1
fi
