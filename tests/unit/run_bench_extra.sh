#!/bin/sh
# =====================================================================
# run_bench_extra.sh : testbench runs beyond the sign-off list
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
mkdir -p "$build" || exit 1

# ---------------------------------------------------------------------
# Sources, with a deliberate fault applied to a copy when asked
# ---------------------------------------------------------------------
files=sim/sim_files.f
obj="$build/bench_extra"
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
  obj="${obj}_$(basename "$fault" .patch)"
fi

# ---------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------
mkdir -p "$obj/logs" || exit 1
if ! verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps \
       --top-module sundance_scd_tb \
       -f "$files" tb/sundance_scd_tb.sv tb/result_queue_bound.sv \
       --Mdir "$obj/obj" -o sundance_scd_tb > "$obj/build.log" 2>&1; then
  tail -n 20 "$obj/build.log"
  echo "build failed, see $obj/build.log"
  exit 1
fi

# ---------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------
# The sweeps restart the first segment 176 times, with a reset of the
# minimum four edges 0 to 175 cycles after the first strip end, which
# covers every stage of that strip's last region search and record.
passed=0
failed=0

run_case() {
  name=$(echo "$*" | sed 's/^+//; s/ +/,/g')
  log="$obj/logs/$name.log"
  timeout 300 "$obj/obj/sundance_scd_tb" "$@" +period_ns=0.74 > "$log" 2>&1
  status=$?
  if [ $status -eq 0 ] &&
     ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log" &&
     [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ]; then
    passed=$((passed + 1))
    printf '%-58s PASS\n' "$name"
  else
    failed=$((failed + 1))
    printf '%-58s FAIL  %s\n' "$name" \
      "$(grep -m 1 -e 'BENCH FAIL' -e 'ERROR' -e '%Error' "$log" | cut -c 1-120)"
  fi
}

run_case +test=edge_sizes
run_case +test=workload +reset_sweep=176 +reset_stride=1
run_case +test=narrow +ready=pattern +reset_sweep=176 +reset_stride=1

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
