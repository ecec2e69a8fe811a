#!/bin/sh
# Runs the mode-switch simulation on the RTL, or on a netlist given as NETLIST=path or as the first argument.
# SIM is the simulator command, set by the make include in tools/.
# Further arguments go to the simulation, for example +bound_ns=20, +glitch_at=20000 or +reset_steps (RTL only).
set -u
: "${SIM:?SIM must name the simulator command}"

netlist=${NETLIST:-}
case "${1:-}" in
  ""|+*|-*) ;;
  *) netlist=$1; shift ;;
esac
if [ -n "$netlist" ]; then
  if [ ! -f "$netlist" ]; then
    echo "no netlist at $netlist"
    exit 1
  fi
  netlist=$(realpath "$netlist")
fi

cd "$(dirname "$0")/../.."
if [ -n "$netlist" ]; then
  out=${OUT:-build/mode_switch_netlist}
else
  out=${OUT:-build/mode_switch}
fi
mkdir -p "$out"
# RTL_DIR names another source, for example a copy with a planted fault
rtl=${RTL_DIR:-rtl}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# netlist probes: the flip-flop behind each register that the bench reads
if [ -n "$netlist" ]; then
  {
    echo "u_ingress.u_reader.beat_valid stream_valid"
    echo "u_ingress.u_reader.beat_sym_start stream_sym_start"
    echo "u_ingress.u_reader.beat_gap stream_gap"
    echo "u_covariance.beat_ready stream_ready"
    bit=0
    while [ "$bit" -lt 192 ]; do
      echo "u_ingress.u_reader.beat_data[$bit] stream_data[$bit]"
      bit=$((bit + 1))
    done
  } > "$out/probes.txt"

  # a register keeps its name up to the '$' that synthesis appends
  awk '
    FNR == NR { signal[$1] = $2; wanted++; next }
    $1 ~ /^sky130_fd_sc_hd__s?e?df/ && substr($2, 1, 1) == "\\" {
      register = substr($2, 2)
      sub(/\$.*/, "", register)
      if (register in signal) {
        if (register in found) { print "two flip-flops for " register > "/dev/stderr"; bad = 1 }
        found[register] = 1
        printf "  assign %s = dut.%s .Q;\n", signal[register], $2
      }
    }
    END {
      for (register in signal)
        if (!(register in found)) { print "no flip-flop for " register > "/dev/stderr"; bad = 1 }
      exit bad
    }
  ' "$out/probes.txt" "$netlist" > "$out/wimble_mode_switch_probes.svh" || {
    echo "netlist probes not found in $netlist"
    exit 1
  }
fi

{
  echo "-DFUNCTIONAL"
  echo "-DUNIT_DELAY="
  if [ -n "$netlist" ]; then
    echo "-DNETLIST"
    echo "-I$out"
    echo "$netlist"
  else
    echo "$rtl/wimble_pkg.sv"
    ls "$rtl"/*.sv | grep -v "/wimble_pkg.sv$"
  fi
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
