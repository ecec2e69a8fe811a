#!/bin/sh
# The testbench on the RTL at a smaller PAIRS (1, or the first argument), against cases that the model
# generates at that size. SIM is set by the make include in tools/.
set -u
cd "$(dirname "$0")/../.."
: "${SIM:?SIM must name the simulator command}"

pairs=${1:-1}
out=${OUT:-build/pairs}
python=${PYTHON:-python3}
runs="ssb_sweep interferer workload"
mkdir -p "$out"

# CASES names a folder of cases made beforehand, for example an altered copy to see the check fail
if [ -n "${CASES:-}" ]; then
  cases=$CASES
else
  cases=$out/cases
  rm -rf "$cases"
  if ! "$python" model/gen_cases.py --pairs "$pairs" --out "$cases" $runs > "$out/cases.log" 2>&1; then
    cat "$out/cases.log"
    echo "pairs check failed: the model could not generate the cases at PAIRS = $pairs"
    exit 1
  fi
fi

# each case states the size it was generated at
failed=""
for run in $runs; do
  if ! grep -q "PAIRS = $pairs\.$" "$cases/$run/README.txt" 2>/dev/null; then
    echo "$run: no case at PAIRS = $pairs in $cases/$run"
    failed="$failed $run"
  fi
done
if [ -n "$failed" ]; then
  echo "pairs check failed:$failed"
  exit 1
fi

# a copy of the RTL whose package default is the smaller size, since the testbench must not override
# the block's parameters; RTL_DIR names another source, for example one with a planted fault
source_rtl=${RTL_DIR:-rtl}
rtl=$out/rtl
rm -rf "$rtl"
mkdir -p "$rtl"
cp "$source_rtl"/*.sv "$rtl"/
sed -i "s/localparam int PAIRS_DEFAULT = [0-9]*;/localparam int PAIRS_DEFAULT = $pairs;/" "$rtl/wimble_pkg.sv"
if ! grep -q "localparam int PAIRS_DEFAULT = $pairs;" "$rtl/wimble_pkg.sv"; then
  echo "pairs check failed: no PAIRS_DEFAULT to set in $source_rtl/wimble_pkg.sv"
  exit 1
fi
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
} > "$out/files.f"

for run in $runs; do
  log=$out/$run.log
  $SIM -f "$out/files.f" --top wimble_cli_tb "+cases=$cases" "+test=$run" > "$log" 2>&1
  status=$?
  grep -E "map words|records match|^FIGURE|^BENCH" "$log" | sed -e "s/^BENCH/$run: BENCH/" -e "s/^FIGURE/$run: FIGURE/"
  if [ "$status" -ne 0 ] || ! grep -q "^BENCH PASS$" "$log"; then
    echo "$run: failed at PAIRS = $pairs (simulator exit $status), see $log"
    failed="$failed $run"
  fi
done

echo "not run at PAIRS = $pairs: mode_n reset_alone reset_min report_drops stress tracker registers"
echo "not run by this call: PAIRS other than $pairs and 6, and any netlist below PAIRS = 6"
if [ -n "$failed" ]; then
  echo "pairs check failed:$failed"
  exit 1
fi
echo "PAIRS CHECK PASS: ssb_sweep, interferer and workload at PAIRS = $pairs"
