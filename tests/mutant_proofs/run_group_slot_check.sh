#!/bin/sh
# Every run of the testbench, with the group slot check bound into the estimator. SIM is set by the make
# include in tools/; RTL_DIR may name a copy with a planted fault.
set -u
cd "$(dirname "$0")/../.."
: "${SIM:?SIM must name the simulator command}"

out=${OUT:-build/mutant_proofs/group_slot_check}
rtl=${RTL_DIR:-rtl}
python=${PYTHON:-python3}
rm -rf "$out"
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
  echo "tb/wimble_cli_tb.sv"
  echo "tests/mutant_proofs/wimble_group_slot_check.sv"
} > "$out/files.f"

# the runs that design.json lists for the testbench, one line each
"$python" -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > "$out/runs.txt"
if [ ! -s "$out/runs.txt" ]; then
  echo "group slot check failed: no testbench runs in design.json"
  exit 1
fi

failed=""
while read -r run; do
  name=$(echo "$run" | sed -e 's/+//g' -e 's/ /,/g')
  log=$out/$name.log
  $SIM -f "$out/files.f" --top wimble_cli_tb --cache "$out/cache" $run +period_ns=10 < /dev/null > "$log" 2>&1
  status=$?
  grep -E "group slot changed|^BENCH" "$log" | head -3 | sed "s/^/$name: /"
  if [ "$status" -ne 0 ] || ! grep -q "^BENCH PASS$" "$log" || grep -q "group slot changed" "$log"; then
    echo "$name: failed (simulator exit $status), see $log"
    failed="$failed $name"
  fi
done < "$out/runs.txt"

if [ -n "$failed" ]; then
  echo "group slot check failed:$failed"
  exit 1
fi
echo "GROUP SLOT CHECK PASS: $(wc -l < "$out/runs.txt") testbench runs from $rtl"
