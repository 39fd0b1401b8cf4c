#!/usr/bin/env bash
# Four-state reset simulation of a level's synthesized netlist in Icarus
# Usage: scripts/run_xcheck.sh rsp_engine|rsp_top   (from the repository root)
set -euo pipefail

level=${1:-}

fail() {
  echo "XCHECK FAIL ${level:-?}: $*"
  exit 1
}

if [[ ! -f design.json || ! -d rtl || ! -d tb/xcheck ]]; then
  fail "run this from the repository root"
fi

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
cell_dir=$FLOW_HOME/platforms/asap7/verilog/stdcell
engine_netlist=${XCHECK_ENGINE_NETLIST:-build/rsp_engine/results/asap7/rsp_engine/base/1_2_yosys.v}
top_netlist=${XCHECK_TOP_NETLIST:-build/rsp_top/results/asap7/rsp_top/base/1_2_yosys.v}

case $level in
  rsp_engine)
    netlists=("$engine_netlist")
    ;;
  rsp_top)
    netlists=("$top_netlist" "$engine_netlist")
    ;;
  *)
    fail "unknown level (usage: scripts/run_xcheck.sh rsp_engine|rsp_top)"
    ;;
esac

bench=tb/xcheck/${level}_xcheck_tb.v
work=build/checks/xcheck/$level
start=$(date +%s)

# Tools and inputs
for tool in iverilog vvp sed awk; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
for file in "${netlists[@]}" sim/fakeram_256x64.v "$bench"; do
  [[ -s $file ]] || fail "$file is missing or empty"
done

rm -rf "$work"
mkdir -p "$work/cells"

# Cell models
# The kit has RVT models only. The netlists also use LVT and SLVT cells of the same
# function, so we derive their models by renaming, here in the build folder.
models=()
for group in AO INVBUF OA SEQ SIMPLE; do
  model=$(ls "$cell_dir"/asap7sc7p5t_${group}_RVT_*.v 2> /dev/null | head -n 1)
  [[ -n $model && -s $model ]] || fail "no $group cell model in $cell_dir"
  for flavour in R L SL; do
    derived=$work/cells/$(basename "$model" .v)_$flavour.v
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$model" > "$derived"
    models+=(-l "$derived")
  done
done

# Netlists
# The top's netlist may declare the engine as a black box. That declaration is dropped so
# that the engine's own netlist defines it.
cp "$engine_netlist" "$work/engine_netlist.v"
sources=("$work/engine_netlist.v")
grep -q '^module rsp_engine[ (]' "$work/engine_netlist.v" || fail "the engine netlist has no module rsp_engine"
if [[ $level == rsp_top ]]; then
  awk '/^module rsp_engine[ (]/ { skip = 1 } !skip { print } skip && /^endmodule/ { skip = 0 }' \
    "$top_netlist" > "$work/top_netlist.v"
  sources=("$work/top_netlist.v" "${sources[@]}")
  duplicates=$(cat "${sources[@]}" | sed -n 's/^module \([^ (]*\).*/\1/p' | sort | uniq -d | head -n 5)
  [[ -z $duplicates ]] || fail "modules defined in both netlists: $duplicates"
fi

# Compile
# Icarus declines the ifnone edge paths in the kit's specify blocks with a "sorry" and
# ignores them, which costs nothing since the check runs without delays. Any
# other message fails the check.
echo "XCHECK $level: compiling ${netlists[*]}"
if ! iverilog -g2012 -s "${level}_xcheck_tb" -o "$work/sim.vvp" \
  "$bench" sim/fakeram_256x64.v "${sources[@]}" "${models[@]}" > "$work/compile.log" 2>&1; then
  grep -v 'sorry: ifnone with an edge-sensitive path' "$work/compile.log" | head -n 20
  fail "compile failed ($work/compile.log)"
fi
unexpected=$(grep -v 'sorry: ifnone with an edge-sensitive path' "$work/compile.log" || true)
if [[ -n $unexpected ]]; then
  echo "$unexpected" | head -n 20
  fail "compiler messages ($work/compile.log)"
fi

# Simulate
status=0
timeout 1800 vvp -n "$work/sim.vvp" > "$work/sim.log" 2>&1 || status=$?
grep '^XCHECK' "$work/sim.log" || true
[[ $status -eq 0 ]] || fail "simulation ended with status $status ($work/sim.log)"
if grep -q '^XCHECK FAIL' "$work/sim.log"; then
  fail "unknown control output or missing handshake ($work/sim.log)"
fi
grep -qx "XCHECK PASS $level" "$work/sim.log" || fail "no verdict in $work/sim.log"

echo "XCHECK PASS $level ($(( $(date +%s) - start )) s)"
