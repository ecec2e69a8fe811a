#!/bin/sh
# Four-state simulation of the RTL in which no control output may be unknown once reset has acted.
# SIM is the simulator command, set by the make include in tools/. Extra arguments go to the simulation.
set -u
cd "$(dirname "$0")/../.."
: "${SIM:?SIM must name the simulator command}"

out=${OUT:-build/xcheck}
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
  echo "tests/xcheck/wimble_xcheck_tb.sv"
} > "$out/files.f"

$SIM -f "$out/files.f" --top wimble_xcheck_tb "$@" > "$out/sim.log" 2>&1
status=$?
grep "^XCHECK" "$out/sim.log" | head -24
if [ "$status" -ne 0 ] || ! grep -q "^XCHECK PASS$" "$out/sim.log"; then
  echo "four-state check failed, see $out/sim.log"
  exit 1
fi
