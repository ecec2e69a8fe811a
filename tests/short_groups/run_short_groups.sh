#!/bin/sh
# SIM comes from the make include in tools/. RTL_DIR may name another copy of the RTL, CASES a folder of
# cases made beforehand (for example an altered copy) and SETTINGS the names of the settings to run.
# RUN=probe runs the probe settings, which report figures and give no verdict. RUN=full runs the settings
# in phases: one-beat symbols in both modes, bursts whose losses are counted, and SERVING written under traffic.
set -u
cd "$(dirname "$0")/../.."
: "${SIM:?SIM must name the simulator command}"

run=${RUN:-check}
case $run in
  check)
    out=${OUT:-build/short_groups}
    settings=tests/cases/short_groups/settings.txt
    plusargs=""
    ;;
  probe)
    out=${OUT:-build/short_groups_probe}
    settings=tests/cases/short_groups/probe.txt
    plusargs=+probe
    ;;
  full)
    out=${OUT:-build/short_groups_full}
    settings=tests/cases/short_groups/full.txt
    plusargs=""
    ;;
  *)
    echo "short groups check failed: RUN=$run, expected check, probe or full"
    exit 1
    ;;
esac
rtl=${RTL_DIR:-rtl}
python=${PYTHON:-python3}
jobs=2
start=$(date +%s)
mkdir -p "$out/logs"

if [ -n "${CASES:-}" ]; then
  cases=$CASES
else
  cases=$out/cases
  rm -rf "$cases"
  if ! "$python" tests/short_groups/gen_short_groups.py --settings "$settings" --out "$cases" ${SETTINGS:-} > "$out/cases.log" 2>&1; then
    cat "$out/cases.log"
    echo "short groups check failed: the model could not generate the cases"
    exit 1
  fi
fi
if ! test -s "$cases/index.txt"; then
  echo "short groups check failed: no settings in $cases/index.txt"
  exit 1
fi

# one file list for each size. A size other than the block's runs on a copy whose package default is that
# size, since the bench does not override the block's parameters.
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
for pairs in $(awk '{print $2}' "$cases/index.txt" | sort -u); do
  source_rtl=$rtl
  if [ "$pairs" != 6 ]; then
    source_rtl=$out/rtl_pairs_$pairs
    rm -rf "$source_rtl"
    mkdir -p "$source_rtl"
    cp "$rtl"/*.sv "$source_rtl"/
    sed -i "s/localparam int PAIRS_DEFAULT = [0-9]*;/localparam int PAIRS_DEFAULT = $pairs;/" "$source_rtl/wimble_pkg.sv"
    if ! grep -q "localparam int PAIRS_DEFAULT = $pairs;" "$source_rtl/wimble_pkg.sv"; then
      echo "short groups check failed: no PAIRS_DEFAULT to set in $rtl/wimble_pkg.sv"
      exit 1
    fi
  elif ! grep -q "localparam int PAIRS_DEFAULT = 6;" "$rtl/wimble_pkg.sv"; then
    echo "short groups check failed: $rtl/wimble_pkg.sv is not at PAIRS = 6"
    exit 1
  fi
  {
    echo "-DFUNCTIONAL"
    echo "-DUNIT_DELAY="
    echo "$source_rtl/wimble_pkg.sv"
    ls "$source_rtl"/*.sv | grep -v "/wimble_pkg.sv$"
    ls tests/models/*.v
    echo "$cells/primitives.v"
    echo "$cells/sky130_fd_sc_hd.v"
    echo "tb/wimble_tb_pkg.sv"
    echo "tests/short_groups/wimble_short_groups_tb.sv"
  } > "$out/files_pairs_$pairs.f"
done

# one simulation a setting, two at a time
rm -f "$out"/logs/*
export SIM plusargs
awk '{print $1, $2}' "$cases/index.txt" | xargs -P "$jobs" -n 2 sh -c '
  $SIM -f "$0/files_pairs_$3.f" --top wimble_short_groups_tb "+case=$1/$2" "+name=$2" $plusargs > "$0/logs/$2.log" 2>&1
  echo $? > "$0/logs/$2.status"
' "$out" "$cases"

# the probe: one row a setting, and a run that is cut short does not complete
if [ "$run" = probe ]; then
  incomplete=0
  echo "setting          | PAIRS | G/L  | SSB   | symbols | beats | lost | dropped | first loss | backlog | stall | groups written | accept to map | pins to map | waits | RTL errors"
  while read -r name pairs; do
    log=$out/logs/$name.log
    status=$(cat "$out/logs/$name.status" 2>/dev/null || echo none)
    rtl_errors=$(grep "^ERROR: " "$log" 2>/dev/null | grep -vc "short_groups_tb" || true)
    shape=$(awk '!/^#/ && NF { printf "%-4s | %-5s", $4 "/" $5, ($6 == "reset" ? "reset" : "set") ; exit }' "$cases/$name/setting.txt")
    symbols=$(awk '!/^#/ && NF { print $7; exit }' "$cases/$name/setting.txt")
    beats=$(sed -n "s/^setting $name: \([0-9]*\) beats.*/\1/p" "$log" 2>/dev/null)
    grep "^figures $name: " "$log" 2>/dev/null | awk -v name="$name" -v pairs="$pairs" -v shape="$shape" \
      -v symbols="$symbols" -v beats="${beats:-?}" -v rtl="$rtl_errors" '
      {
        for (i = 3; i < NF; i += 2) value[$i] = $(i + 1)
        loss = value["first_loss_symbol"] < 0 ? "none" : "symbol " value["first_loss_symbol"]
        accept = value["accept"] < 0 ? "-" : value["accept"]
        pins = value["pins"] < 0 ? "-" : value["pins"]
        printf "%-16s | %5s | %s | %7s | %5s | %4s | %7s | %-10s | %7s | %5s | %5s of %-6s | %13s | %11s | %5s | %s\n",
               name, pairs, shape, symbols, beats, value["lost"], value["dropped"], loss, value["backlog"], value["stall"],
               value["written"], value["groups"], accept, pins, value["waits"], rtl
      }'
    if ! grep -q "^SHORT GROUPS PROBE DONE: $name$" "$log" 2>/dev/null ||
       grep "^ERROR" "$log" | grep -q "short_groups_tb"; then
      incomplete=$((incomplete + 1))
      echo "  $name did not complete (simulator exit $status), see $log"
    fi
  done < "$cases/index.txt"
  echo "Lost is OVERFLOW_COUNT, which counts a loss once the next written beat is read. Dropped counts the beats"
  echo "that the FIFO writer did not write. Backlog counts the beats captured at the pins and neither taken by the"
  echo "array nor dropped. Stall is the longest run of hclk cycles in which a beat captured more than 7 cycles"
  echo "before waits and none is taken. Latencies are in hclk cycles to the map write, from the edge at which the"
  echo "array takes the last beat (bound 9) and from the capture at the pins. Symbols are counted from 0."
  echo "wall time $(( $(date +%s) - start )) s"
  if [ "$incomplete" -ne 0 ]; then
    echo "short groups probe did not complete: $incomplete settings"
    exit 1
  fi
  echo "short groups probe complete, see $out/logs"
  exit 0
fi

# the bench line of each setting, with the RTL checks that fired in it
failed=0
total=0
while read -r name pairs; do
  total=$((total + 1))
  log=$out/logs/$name.log
  status=$(cat "$out/logs/$name.status" 2>/dev/null || echo none)
  rtl_errors=$(grep "^ERROR: " "$log" 2>/dev/null | grep -vc "short_groups_tb" || true)
  line=$(grep "^setting $name: " "$log" 2>/dev/null | sed "s/^setting //")
  echo "${line:-$name: no summary} | RTL errors $rtl_errors"
  if [ "$rtl_errors" -ne 0 ]; then
    grep "^ERROR: " "$log" | grep -v "short_groups_tb" | sed 's/^ERROR: [^ ]* /  RTL error: /' | sort | uniq -c | head -3
  fi
  grep "^SHORT GROUPS FAIL: $name: " "$log" | grep -v "errors$" | head -3 | sed 's/^/  /'
  if [ "$status" != 0 ] || [ "$rtl_errors" -ne 0 ] || ! grep -q "^SHORT GROUPS PASS: $name$" "$log"; then
    failed=$((failed + 1))
    echo "  $name failed (simulator exit $status), see $log"
  fi
done < "$cases/index.txt"

# worst figures over the settings that reached their end
worst=$(cat "$out"/logs/*.log | awk '
  /^figures / {
    name = $2
    sub(/:$/, "", name)
    for (i = 3; i < NF; i += 2) value[$i] = $(i + 1)
    if (value["backlog"] + 0 > backlog + 0 || backlog == "") { backlog = value["backlog"]; backlog_at = name }
    if (value["stall"] + 0 > stall + 0 || stall == "") { stall = value["stall"]; stall_at = name }
    if (value["accept"] + 0 > accept + 0 || accept == "") { accept = value["accept"]; accept_at = name }
    if (value["pins"] + 0 > pins + 0 || pins == "") { pins = value["pins"]; pins_at = name }
    settings++
  }
  END {
    if (settings)
      printf "over %d settings: backlog at most %s beats (%s), FIFO stall at most %s cycles (%s), power at most %s cycles after the accept (%s) and %s after the pins (%s)",
             settings, backlog, backlog_at, stall, stall_at, accept, accept_at, pins, pins_at
    else
      printf "no setting reached its figures"
  }')

echo "wall time $(( $(date +%s) - start )) s for $total settings, $jobs simulations at a time"
if [ "$failed" -ne 0 ]; then
  echo "SHORT GROUPS FAIL: $failed of $total settings; $worst"
  exit 1
fi
echo "SHORT GROUPS PASS: $total settings; $worst"
