#!/bin/bash
set -euo pipefail

kit=$FLOW_HOME/platforms/asap7/verilog
out=$1

# rvt models renamed for every threshold flavour, with 10 ps on flop and latch
# outputs so that a zero-delay clock tree of any depth clocks every register
# before the data of its neighbours moves
for vt in R L SL; do
  mkdir -p "$out/$vt"
  for file in "$kit"/stdcell/asap7sc7p5t_*.v "$kit"/stdcell/empty.v; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
      -e 's/^\(\s*\)buf (\(QN\?\), int_fwire_\(IQN\?\));/\1buf #0.01 (\2, int_fwire_\3);/' \
      "$file" > "$out/$vt/$(basename "$file")"
    echo "-l $out/$vt/$(basename "$file")"
  done
done

# icarus reads neither the bench's sram model (package arrays with assignment
# patterns) nor the timing block of the kit's, so the kit's is taken without it
sed '/^\s*specify/,/^\s*endspecify/d' "$kit/fakeram_256x64.v" > "$out/fakeram_256x64.v"
echo "-l $out/fakeram_256x64.v"
