#!/bin/bash
set -euo pipefail

here=$(dirname "$0")
top=""
tile=""
out=build/mbist_netlist
fault=5
plusargs=()
timeout=3600

fail() {
  echo "mbist_netlist: $1"
  echo "MBIST NETLIST FAIL"
  exit 1
}

while [ $# -gt 0 ]; do
  case $1 in
    -top) top=$2; shift 2 ;;
    -tile) tile=$2; shift 2 ;;
    -out) out=$2; shift 2 ;;
    -fault) fault=$2; shift 2 ;;
    -plusarg) plusargs+=("$2"); shift 2 ;;
    -timeout) timeout=$2; shift 2 ;;
    *) fail "unknown argument $1, expected -top FILE, -tile FILE, -out DIR, -fault SRAM, -plusarg +ARG or -timeout SECONDS" ;;
  esac
done

# inputs
[ -n "$top" ] && [ -n "$tile" ] || fail "both -top and -tile netlists are needed"
sources=("$top" "$tile" "$here/fakeram_256x64.v" "$here/mbist_netlist_tb.sv")
for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done
[[ $fault =~ ^[0-7]$ ]] || fail "-fault takes an SRAM index from 0 to 7, not $fault"
mkdir -p "$out"

# The SRAM model is this folder's, with the bench model's stuck cell, because
# icarus reads neither the bench's model nor the timing block of the kit's,
# and the kit's ORs each write into the word, so fails March C- on a good array.
models=$("$here/../xcheck/cell_models.sh" "$out/models") || fail "no cell models"
read -r -a libraries <<< "$(echo "$models" | grep -v '/fakeram_' | tr '\n' ' ')"

start=$(date +%s)
status=0
timeout "$timeout" iverilog -g2012 -o "$out/mbist_netlist.vvp" -s mbist_netlist_tb "${libraries[@]}" \
  "${sources[@]}" > "$out/compile.log" 2>&1 || status=$?
[ $status -eq 124 ] && fail "compile time-out after $timeout s"
[ $status -eq 0 ] || { grep -v 'sorry: constant selects\|sorry: ifnone' "$out/compile.log" | tail -20; fail "iverilog exit $status"; }

# a port of another width than the harness's is padded or cut without an error
grep -m 10 'warning: Port' "$out/compile.log" && fail "port widths differ, see $out/compile.log"
echo "compile: $(( $(date +%s) - start )) s"

# good SRAMs and one SRAM with a stuck cell, side by side
simulate() {
  local name=$1
  shift
  local status=0
  local start

  start=$(date +%s)
  timeout "$timeout" vvp -n "$out/mbist_netlist.vvp" "$@" "${plusargs[@]}" > "$out/$name.log" 2>&1 || status=$?
  echo "$status $(( $(date +%s) - start ))" > "$out/$name.status"
}

verdict() {
  local name=$1
  local status
  local seconds

  [ -f "$out/$name.status" ] || { echo "$name: no result"; return 1; }
  read -r status seconds < "$out/$name.status"
  grep '^MBIST' "$out/$name.log" | sed "s/^/$name: /" || true
  echo "$name: $seconds s"
  [ "$status" -eq 124 ] && { echo "$name: time-out after $timeout s"; return 1; }
  [ "$status" -eq 0 ] || { echo "$name: vvp exit $status, see $out/$name.log"; return 1; }
  [ "$(grep '^MBIST NETLIST' "$out/$name.log" | tail -1)" = "MBIST NETLIST PASS" ]
}

rm -f "$out"/*.status
simulate pass &
simulate fail "+sram_fault=$fault" "+expect_fail=$fault" &
wait
failed=0
verdict pass || failed=$((failed + 1))
verdict fail || failed=$((failed + 1))
[ $failed -eq 0 ] || fail "$failed of 2 runs did not give the expected result"
echo "MBIST NETLIST PASS"
