#!/usr/bin/env bash
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=${RTL_DIR:-$root/rtl}
sim_dir=${SIM_DIR:-$root/sim}
out=${XCHECK_DIR:-$root/build/checks/xcheck}
mkdir -p "$out"

# SOURCES
# A file named on the command line replaces the RTL file of the same name.
declare -A replacement
for file in "$@"; do
  replacement[$(basename "$file")]=$(realpath "$file")
done
sources=()
for file in "$rtl_dir"/*.sv; do
  name=$(basename "$file")
  if [[ -n ${replacement[$name]:-} ]]; then
    sources+=("${replacement[$name]}")
    unset "replacement[$name]"
  else
    sources+=("$file")
  fi
done
sources+=("${replacement[@]}")
sources+=("$sim_dir"/*.sv)
if grep -q ICGx1_ASAP7_75t_L "${sources[@]}"; then
  sources+=("$root/tb/xcheck/ICGx1_ASAP7_75t_L.v")
fi
sources+=("$root/tb/xcheck/tical_xcheck_tb.sv")

# COMPILE AND RUN
if ! iverilog -g2012 -s tical_xcheck_tb -o "$out/xcheck.vvp" "${sources[@]}" >"$out/compile.log" 2>&1; then
  tail -n 20 "$out/compile.log"
  echo "XCHECK FAIL: Icarus could not compile the RTL (log in $out/compile.log)"
  exit 1
fi
vvp -n "$out/xcheck.vvp" >"$out/run.log" 2>&1
status=$?
grep '^XCHECK\|FATAL' "$out/run.log"
if [[ $status -ne 0 ]] || ! grep -q '^XCHECK PASS' "$out/run.log"; then
  echo "XCHECK FAIL (log in $out/run.log)"
  exit 1
fi
