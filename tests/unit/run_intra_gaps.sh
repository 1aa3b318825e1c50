#!/bin/sh
# =====================================================================
# run_intra_gaps.sh : intra unit test over idle gaps between strips
# =====================================================================
set -u
cd "$(dirname "$0")/../.." || exit 1

usage() {
  echo "usage: $0 [--fault PATCH] [--lanes N] [BUILD_DIR]"
  exit 2
}

fault=
lanes=2
build=build/unit
while [ $# -gt 0 ]; do
  case "$1" in
    --fault) [ $# -ge 2 ] || usage; fault=$2; shift 2 ;;
    --lanes) [ $# -ge 2 ] || usage; lanes=$2; shift 2 ;;
    -*)      usage ;;
    *)       build=$1; shift ;;
  esac
done
mkdir -p "$build" || exit 1

# ---------------------------------------------------------------------
# Sources, with a deliberate fault applied to a copy when asked
# ---------------------------------------------------------------------
rtl=rtl
obj="$build/intra_gaps_$lanes"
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
  rtl="$copy/rtl"
  obj="${obj}_$(basename "$fault" .patch)"
fi

# ---------------------------------------------------------------------
# Case data
# ---------------------------------------------------------------------
case_dir="$build/intra_case_$lanes"
if ! python3 tests/unit/intra_case.py --out "$case_dir" --frames 512x128 \
       --lanes "$lanes" --seed 5 > "$build/intra_case.log" 2>&1; then
  cat "$build/intra_case.log"
  echo "case generation failed"
  exit 1
fi

# ---------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------
if ! verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps \
       --top-module tb_intra_gaps -GLANES="$lanes" \
       rtl/scd_pkg.sv sim/ICGx2_ASAP7_75t_L.sv sim/fakeram_256x128.sv \
       "$rtl/scd_clock_gate.sv" "$rtl/scd_sram_256x128.sv" "$rtl/scd_line_above.sv" \
       "$rtl/scd_intra_ref.sv" "$rtl/scd_intra_lane.sv" "$rtl/scd_intra_cost.sv" \
       "$rtl/scd_intra.sv" tests/unit/tb_intra_gaps.sv \
       --Mdir "$obj" -o tb_intra_gaps > "$obj.log" 2>&1; then
  tail -n 20 "$obj.log"
  echo "build failed, see $obj.log"
  exit 1
fi

# ---------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------
passed=0
failed=0
mkdir -p "$obj/logs" || exit 1

run_case() {
  name=$1
  shift
  log="$obj/logs/$(echo "$name" | tr ' ,%' '___').log"
  timeout 300 "$obj/tb_intra_gaps" +dir="$case_dir" "$@" > "$log" 2>&1
  status=$?
  summary=$(grep '^gap ' "$log" | sed 's/^gap [0-9]*: //')
  if [ $status -eq 0 ] && ! grep -q -e 'ERROR' -e '%Error' "$log" &&
     [ "$(grep -v '^- ' "$log" | tail -n 1)" = "TEST PASS" ]; then
    passed=$((passed + 1))
    printf '%-24s PASS  %s\n' "$name" "$summary"
  else
    failed=$((failed + 1))
    printf '%-24s FAIL  %s\n' "$name" "$(grep -m 1 -e 'ERROR' -e 'FAIL' -e '%Error' "$log")"
  fi
}

gap=0
while [ $gap -le 40 ]; do
  run_case "gap $gap" +gap=$gap
  gap=$((gap + 1))
done
run_case "gap 15, stalls 10%" +gap=15 +stall=10 +seed=5
run_case "gap 30, stalls 10%" +gap=30 +stall=10 +seed=6

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
