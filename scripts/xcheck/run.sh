#!/bin/bash
set -euo pipefail

here=$(dirname "$0")
netlists=()
sram=()
out=""
timeout=600

fail() {
  echo "xcheck: $1"
  echo "XCHECK FAIL"
  exit 1
}

while [ $# -gt 0 ]; do
  case $1 in
    -netlist) netlists+=("$2"); shift 2 ;;
    -sram) sram=("$2"); shift 2 ;;
    -out) out=$2; shift 2 ;;
    -timeout) timeout=$2; shift 2 ;;
    *) fail "unknown argument $1, expected -netlist FILE, -sram FILE, -out DIR or -timeout SECONDS" ;;
  esac
done

# sources
if [ ${#netlists[@]} -gt 0 ]; then
  sources=("${netlists[@]}")
  out=${out:-build/xcheck/netlist}
elif [ -f designs/decoder.json ]; then
  mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("designs/decoder.json"))["files"]))')
  out=${out:-build/xcheck/rtl}
else
  sources=(rtl/tile_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/tile_pkg.sv$'))
  out=${out:-build/xcheck/rtl}
fi
for file in "${sources[@]}" "${sram[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$out"

models=$("$here/cell_models.sh" "$out/models") || fail "no cell models"
read -r -a libraries <<< "$(echo $models)"

iverilog -g2012 -o "$out/xcheck.vvp" -s xcheck_tb "${libraries[@]}" \
  "${sources[@]}" "${sram[@]}" "$here/xcheck_tb.sv" > "$out/compile.log" 2>&1 \
  || { grep -v 'sorry: constant selects\|sorry: ifnone' "$out/compile.log" | tail -20; fail "iverilog failed"; }

status=0
timeout "$timeout" vvp -n "$out/xcheck.vvp" > "$out/sim.log" 2>&1 || status=$?
grep '^XCHECK' "$out/sim.log" | grep -v '^XCHECK \(PASS\|FAIL\)$' | head -30 || true
[ $status -eq 124 ] && fail "time-out after $timeout s"
[ $status -eq 0 ] || { tail -5 "$out/sim.log"; fail "vvp exit $status"; }
[ "$(grep '^XCHECK' "$out/sim.log" | tail -1)" = "XCHECK PASS" ] || fail "unknown outputs, see $out/sim.log"
echo "XCHECK PASS"
