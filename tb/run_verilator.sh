#!/bin/sh
# =====================================================================
# run_verilator.sh : build the testbench in Verilator and run it
# =====================================================================
set -u
cd "$(dirname "$0")/.." || exit 1

build=${1:-build/tb_verilator}
period_ns=0.74
mkdir -p "$build/logs" || exit 1

# ---------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------
if ! verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps \
       --top-module sundance_scd_tb \
       -f sim/sim_files.f tb/sundance_scd_tb.sv tb/result_queue_bound.sv \
       --Mdir "$build/obj" -o sundance_scd_tb \
       > "$build/logs/build.log" 2>&1; then
  tail -n 20 "$build/logs/build.log"
  echo "build failed, see $build/logs/build.log"
  exit 1
fi

# ---------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------
passed=0
failed=0
while read -r plusargs; do
  case "$plusargs" in ''|'#'*) continue ;; esac
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$build/logs/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 600 "$build/obj/sundance_scd_tb" $plusargs +period_ns=$period_ns > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) $start" | awk '{printf "%.1f", $1 - $2}')
  verdict=FAIL
  if [ $status -eq 0 ] &&
     ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log" &&
     [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ]; then
    verdict=PASS
  fi
  if [ $verdict = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  printf '%-28s %s %8s s\n' "$name" "$verdict" "$seconds"
done < tb/runs.lst

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
