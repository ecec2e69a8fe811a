#!/bin/sh
# SIM comes from the make include in tools/; RTL_DIR may name another copy of the RTL
set -u
cd "$(dirname "$0")/../.."
: "${SIM:?SIM must name the simulator command}"

out=${OUT:-build/group_latency}
rtl=${RTL_DIR:-rtl}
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
  echo "tests/group_latency/wimble_group_latency_tb.sv"
} > "$out/files.f"

# RUN=burst: the probe of groups that close in quick succession, a table rather than a verdict
if [ "${RUN:-default}" = burst ]; then
  log=$out/burst.log
  $SIM -f "$out/files.f" --top wimble_group_latency_tb +run=burst "$@" > "$log" 2>&1
  status=$?

  # rows of the bench, with the RTL check's messages of the same burst
  awk '
    BEGIN {
      print "family | symbols (G/L)    | ssb | groups | worst | at                | waited | stall | late | unwritten | lost | overflow | rtl late | rtl wait"
    }
    /^probe burst [0-9]+ start:/ { late = 0; waits = 0; longest = "" }
    /^ERROR: rtl\// {
      message = $0
      sub(/^ERROR: [^ ]* /, "", message)
      if (!(message in count)) order[++messages] = message
      count[message]++
      if (message ~ /more than/) late++
      if (message ~ /waited/) { waits++; n = message; sub(/.*waited /, "", n); sub(/ .*/, "", n); if (n + 0 > longest + 0) longest = n }
    }
    /^probe row / {
      row = $0
      sub(/^probe row \| /, "", row)
      printf "%s | %8d | %s\n", row, late, waits ? waits " (" longest ")" : "0"
    }
    /^probe summary |^probe overflow / { summary[++summaries] = $0 }
    END {
      for (s = 1; s <= summaries; s++) print summary[s]
      for (m = 1; m <= messages; m++) printf "RTL error %d times: %s\n", count[order[m]], order[m]
    }
  ' "$log"
  grep -E "^probe fault|^GROUP LATENCY" "$log"

  # the RTL check is expected to fire here; anything else that fails, or a run cut short, does not pass
  if grep "^ERROR" "$log" | grep -qv "^ERROR: $rtl/" || ! grep -q "^GROUP LATENCY PROBE DONE" "$log"; then
    echo "group latency probe did not complete (simulator exit $status), see $log"
    exit 1
  fi
  echo "group latency probe complete, see $log"
  exit 0
fi

log=$out/sim.log
$SIM -f "$out/files.f" --top wimble_group_latency_tb "$@" > "$log" 2>&1
status=$?

# errors of the RTL's checks, with the symbols (G, L) that were running
awk '
  /^symbol [0-9]+: G / { symbol = $4 "," $6; sub(/,$/, "", symbol) }
  /^ERROR: / && !/group_latency_tb/ {
    message = $0
    sub(/^ERROR: [^ ]* /, "", message)
    if (!(message in count)) order[++messages] = message
    count[message]++
    if (index(" " where[message] " ", " " symbol " ") == 0) where[message] = where[message] " " symbol
  }
  END {
    for (m = 1; m <= messages; m++)
      printf "RTL error %d times: %s\n  in symbols (G,L):%s\n", count[order[m]], order[m], where[order[m]]
  }
' "$log"
grep "^GROUP LATENCY FAIL: G" "$log" | head -12
grep -E "^pins to map|^GROUP LATENCY PASS|^GROUP LATENCY FAIL: [^G]" "$log"

if [ "$status" -ne 0 ] || grep -q "^ERROR" "$log" || ! grep -q "^GROUP LATENCY PASS" "$log"; then
  echo "group latency check failed (simulator exit $status), see $log"
  exit 1
fi
echo "group latency check passed"
