#!/bin/sh
# =====================================================================
# run_sim.sh : run the testbench in the project's simulator
# =====================================================================
set -u
cd "$(dirname "$0")/.." || exit 1

build=${1:-build/tb_sim}
period_ns=0.74
mkdir -p "$build/logs" || exit 1

# The simulator command comes from the environment or from the tool
# include, and must select sundance_scd_tb as the top.
sim=${SIM_CMD:-}
if [ -z "$sim" ] && [ -f tools/tools.mk ]; then
  sim=$(printf 'print-sim-cmd:\n\t@echo $(SIM_CMD)\n' |
        make -s --no-print-directory -f tools/tools.mk -f - print-sim-cmd)
fi
if [ -z "$sim" ]; then
  echo "no simulator command: set SIM_CMD or define it in tools/tools.mk"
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
  timeout 900 $sim -f sim/sim_files.f tb/sundance_scd_tb.sv tb/result_queue_bound.sv \
    $plusargs +period_ns=$period_ns > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) $start" | awk '{printf "%.1f", $1 - $2}')
  verdict=FAIL
  if [ $status -eq 0 ] &&
     ! grep -q 'BENCH FAIL' "$log" &&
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
