#!/usr/bin/env bash
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=${RTL_DIR:-$root/rtl}
tb_dir=${TB_DIR:-$root/tb}
cases_dir=${CASES_DIR:-tests/cases}
out=${BANK_DIR:-$root/build/checks/bank-order}
tests=${BANK_TESTS:-$(python3 -c "import json; print(' '.join(arg.split('=', 1)[1] for arg in json.load(open('$root/design.json'))['bench']['plusargs'] if arg.startswith('+test=')))")}
if [ -z "${tests// }" ]; then
  echo "BANK ORDER FAIL: no bench run to check (neither BANK_TESTS nor a +test= run in design.json)"
  exit 1
fi
rm -rf "$out"
mkdir -p "$out"

# BUILD
# The bench is built with its spectrum bank probes, which the sign-off bench
# leaves out because they bind to the SRAM instances.
files=$(python3 -c "import json, sys; print(' '.join(f.replace('rtl/', sys.argv[1] + '/', 1) for f in json.load(open('$root/design.json'))['files']))" "$rtl_dir")
if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -DTICAL_BANK_PROBES --Mdir "$out/obj" --cc --main \
    --exe --prefix Vbench --top-module tical_tb -o bench --x-initial unique --x-assign unique -I"$tb_dir" \
    -I"$rtl_dir" "$root"/sim/*.sv "$root/tb/xcheck/ICGx1_ASAP7_75t_L.v" $files "$tb_dir/tical_tb.sv" \
    > "$out/verilate.log" 2>&1; then
  tail -20 "$out/verilate.log"
  echo "BANK ORDER FAIL: the bench did not build"
  exit 1
fi
if ! make -s -C "$out/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 > "$out/make.log" 2>&1; then
  tail -20 "$out/make.log"
  echo "BANK ORDER FAIL: the bench did not compile"
  exit 1
fi

# RUNS
failed=""
for test in $tests; do
  (cd "$root" && "$out/obj/bench" +verilator+seed+1 +test=$test +period_ns=0.941 +cases=$cases_dir) \
    > "$out/$test.log" 2>&1
  if grep -q "^BENCH PASS" "$out/$test.log" && grep -q "frames written to the spectrum banks" "$out/$test.log"; then
    grep "frames written to the spectrum banks" "$out/$test.log"
  else
    echo "$test: $(grep -m1 'BENCH FAIL\|spectrum bank' "$out/$test.log" || echo 'no verdict')"
    failed="$failed $test"
  fi
done
if [ -n "$failed" ]; then
  echo "BANK ORDER FAIL:$failed"
  exit 1
fi
echo "BANK ORDER PASS: spectrum_bank_order held in every frame of $(echo $tests | wc -w) bench runs"
