#!/bin/sh
# Shifts a pattern through every scan chain of the routed netlist and checks it at scan_out.
# SIM is the simulator command, set by the make include in tools/.
#
# usage: run_scan_shift.sh [--fault KIND] [NETLIST [CHAINS]] [-- SIMULATION ARGUMENTS]
#
# NETLIST and CHAINS may also be given as variables. The register order is read from the
# .scan_order file beside CHAINS (or ORDER) and is only needed by --fault. A fault builds a bad
# copy of one input in OUT and runs the same check on it, which must then fail:
#   --fault length   chain 5 listed one register longer than it is
#   --fault tie      scan input of register 500 of chain 3 tied low
#   --fault swap     scan inputs of register 300 of chain 9 and register 700 of chain 12 exchanged
set -u
cd "$(dirname "$0")/../.."
: "${SIM:?SIM must name the simulator command}"

fault=""
if [ "${1:-}" = "--fault" ]; then
  fault=${2:?--fault needs a kind}
  shift 2
fi
netlist=${NETLIST:-build/flow/results/sky130hd/wimble_cli/base/6_final.v}
chains=${CHAINS:-build/flow/results/sky130hd/wimble_cli/base/handoff/wimble_cli.scan_chains}
if [ $# -gt 0 ] && [ "$1" != "--" ]; then
  netlist=$1
  shift
fi
if [ $# -gt 0 ] && [ "$1" != "--" ]; then
  chains=$1
  shift
fi
if [ "${1:-}" = "--" ]; then
  shift
fi
order=${ORDER:-${chains%.scan_chains}.scan_order}

out=${OUT:-build/scan_shift}
mkdir -p "$out"
started=$(date +%s)

for input in "$netlist" "$chains"; do
  if [ ! -s "$input" ]; then
    echo "scan shift: $input is missing or empty"
    exit 1
  fi
done

# register of a chain by position, as the netlist names it
register() {
  if [ ! -s "$order" ]; then
    echo "scan shift: $order is missing or empty" >&2
    exit 1
  fi
  awk -v chain="$1" -v position="$2" '$1 == chain && count++ == position { print $2; exit }' "$order" | tr -d '\\'
}

# scan data net of one register
scan_data_net() {
  target=" \\$2 " awk '
    index($0, ENVIRON["target"]) { inside = 1 }
    inside && match($0, /\.SCD\([^)]*\)/) { print substr($0, RSTART + 5, RLENGTH - 6); exit }
    inside && /;/ { inside = 0 }
  ' "$1"
}

# reconnect the scan data pin of one register, copying the netlist from $1 to $2
connect_scan_data() {
  target=" \\$3 " net=$4 awk '
    index($0, ENVIRON["target"]) { inside = 1 }
    inside && sub(/\.SCD\([^)]*\)/, ".SCD(" ENVIRON["net"] ")") { changed++ }
    inside && /;/ { inside = 0 }
    { print }
    END { if (changed != 1) exit 1 }
  ' "$1" > "$2" || {
    echo "scan shift: register $3 not found once in $1"
    exit 1
  }
}

case $fault in
  "") ;;
  length)
    awk 'NR > 1 && $1 == 5 { $2 = $2 + 1 } { print }' "$chains" > "$out/fault.scan_chains"
    chains=$out/fault.scan_chains
    ;;
  tie)
    victim=$(register 3 500)
    [ -n "$victim" ] || exit 1
    connect_scan_data "$netlist" "$out/fault.v" "$victim" "1'b0"
    netlist=$out/fault.v
    echo "scan shift: fault, scan input of $victim tied low"
    ;;
  swap)
    first=$(register 9 300)
    second=$(register 12 700)
    [ -n "$first" ] && [ -n "$second" ] || exit 1
    first_net=$(scan_data_net "$netlist" "$first")
    second_net=$(scan_data_net "$netlist" "$second")
    if [ -z "$first_net" ] || [ -z "$second_net" ]; then
      echo "scan shift: registers to swap not found in $netlist"
      exit 1
    fi
    connect_scan_data "$netlist" "$out/fault_half.v" "$first" "$second_net"
    connect_scan_data "$out/fault_half.v" "$out/fault.v" "$second" "$first_net"
    rm -f "$out/fault_half.v"
    netlist=$out/fault.v
    echo "scan shift: fault, scan inputs of $first and $second exchanged"
    ;;
  *)
    echo "scan shift: unknown fault $fault (length, tie or swap)"
    exit 1
    ;;
esac

# chain lengths from the list: a header, then chain, length, root, first and last register
awk '
  NR == 1 {
    if ($1 != "chain" || $2 != "length") { print "scan shift: " FILENAME " has no header line" > "/dev/stderr"; bad = 1 }
    next
  }
  NF == 0 { next }
  NF != 5 || $1 !~ /^[0-9]+$/ || $2 !~ /^[0-9]+$/ || $2 == 0 || $3 !~ /^(hclk|ingress)$/ || $1 > 15 || ($1 in seen) {
    print "scan shift: cannot parse line " NR " of " FILENAME ": " $0 > "/dev/stderr"
    bad = 1
    next
  }
  { seen[$1] = 1; count++; print "+length_" $1 "=" $2 }
  END {
    if (count != 16) { print "scan shift: " FILENAME " lists " count + 0 " chains, not 16" > "/dev/stderr"; bad = 1 }
    exit bad
  }
' "$chains" > "$out/lengths.f" || exit 1

cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
{
  echo "-DFUNCTIONAL"
  echo "-DUNIT_DELAY="
  echo "$cells/primitives.v"
  echo "$cells/sky130_fd_sc_hd.v"
  ls tests/models/*.v
  echo "$netlist"
  echo "tests/scan_shift/wimble_scan_shift_tb.sv"
  cat "$out/lengths.f"
} > "$out/files.f"

# a hung simulator ends as a failure
echo "scan shift: $netlist with $chains"
timeout "${LIMIT_SECONDS:-900}" $SIM -f "$out/files.f" --top wimble_scan_shift_tb "$@" > "$out/sim.log" 2>&1
status=$?
grep -E "^(shifting|chain|  chain|SCAN SHIFT)" "$out/sim.log" | head -60
echo "scan shift: $(( $(date +%s) - started )) s"
echo "scan shift: not checked here: capture with scan_en low, shift timing (cells without delays),"
echo "scan shift: and the raw-root registers, which are in no chain"
if [ "$status" -ne 0 ] || ! grep -q "^SCAN SHIFT PASS$" "$out/sim.log"; then
  echo "scan shift simulation failed, see $out/sim.log"
  exit 1
fi
