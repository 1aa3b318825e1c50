#!/bin/sh
# =====================================================================
# run_reset_start.sh : minimum resets from a random start state
# =====================================================================
set -u
cd "$(dirname "$0")/../.." || exit 1

usage() {
  echo "usage: $0 [--fault PATCH] [BUILD_DIR]"
  exit 2
}

fault=
build=build/unit
while [ $# -gt 0 ]; do
  case "$1" in
    --fault) [ $# -ge 2 ] || usage; fault=$2; shift 2 ;;
    -*)      usage ;;
    *)       build=$1; shift ;;
  esac
done
logs="$build/reset_start"
mkdir -p "$logs" || exit 1

# ---------------------------------------------------------------------
# Simulator command
# ---------------------------------------------------------------------
# SIM_RANDOM_START_CMD comes from the tool include or the environment. It
# must select sundance_scd_tb as the top and start every flop and memory
# word of sundance_scd from a two-state random value drawn with $(SEED).
sim_command() {
  printf 'print-command:\n\t@echo $(SIM_RANDOM_START_CMD)\n' |
    make -s --no-print-directory -f tools/tools.mk -f - print-command SEED="$1"
}
if [ -z "$(sim_command 1)" ]; then
  echo "no random-start simulator command: set SIM_RANDOM_START_CMD in tools/tools.mk"
  exit 1
fi

# ---------------------------------------------------------------------
# Sources, with a deliberate fault applied to a copy when asked
# ---------------------------------------------------------------------
files=sim/sim_files.f
if [ -n "$fault" ]; then
  [ -f "$fault" ] || { echo "no fault patch $fault"; exit 1; }
  copy="$build/fault_$(basename "$fault" .patch)"
  rm -rf "$copy"
  mkdir -p "$copy" || exit 1
  cp -r rtl "$copy/rtl" || exit 1
  if ! patch -s -p1 -d "$copy" < "$fault"; then
    echo "fault patch $fault does not apply"
    exit 1
  fi
  files="$copy/sim_files.f"
  sed "s,^rtl/,$copy/rtl/," sim/sim_files.f > "$files" || exit 1
fi

# ---------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------
# Every run starts with a power-on reset of the minimum four edges.
# reset_mid adds a reset in mid-traffic and a second one of four edges
# soon after, each followed by a beat offered in its first ready cycle.
passed=0
failed=0

run_case() {
  seed=$1
  shift
  name="seed $seed, $(echo "$*" | sed 's/+//g; s/ /, /g')"
  log="$logs/seed_$seed.log"
  # shellcheck disable=SC2046
  timeout 900 $(sim_command "$seed") -f "$files" tb/sundance_scd_tb.sv \
    "$@" +seed="$seed" +reset_edges=4 +period_ns=0.74 > "$log" 2>&1
  status=$?
  if [ $status -eq 0 ] &&
     ! grep -q -e 'BENCH FAIL' -e 'ERROR' -e '%Error' -e 'Assertion failed' "$log" &&
     [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ]; then
    passed=$((passed + 1))
    printf '%-40s PASS\n' "$name"
  else
    failed=$((failed + 1))
    printf '%-40s FAIL  %s\n' "$name" \
      "$(grep -m 1 -e 'BENCH FAIL' -e 'ERROR' -e '%Error' -e 'Assertion failed' "$log")"
  fi
}

run_case 1 +test=reset_mid
run_case 2 +test=reset_mid
run_case 3 +test=reset_mid
run_case 4 +test=reset_mid +ready=pattern
run_case 5 +test=workload
run_case 6 +test=malformed

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
