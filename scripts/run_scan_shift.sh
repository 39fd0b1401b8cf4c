#!/usr/bin/env bash
# Scan shift simulation through every chain of a level's placed or routed netlist
# Usage: scripts/run_scan_shift.sh LEVEL CHAINS   (from the repository root)
# SCAN_DATABASE, SCAN_CHAIN_FILE and SCAN_WORK replace the level's database, chain order
# file and work folder. SCAN_FINAL names the final variant of every level (for example
# leakage), which must then exist.
set -euo pipefail

level=${1:-}
chains=${2:-}
max_length=800

fail() {
  echo "SCAN FAIL ${level:-?}: $*"
  exit 1
}

if [[ ! -f design.json || ! -d rtl || ! -d tb/xcheck ]]; then
  fail "run this from the repository root"
fi
if [[ -z $level || ! $chains =~ ^[1-9][0-9]*$ ]]; then
  fail "usage: scripts/run_scan_shift.sh LEVEL CHAINS"
fi

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
cell_dir=$FLOW_HOME/platforms/asap7/verilog/stdcell
bench=tb/xcheck/${level}_scan_tb.v
work=${SCAN_WORK:-build/checks/scan/$level}
start=$(date +%s)

# Tools and inputs
for tool in openroad iverilog vvp sed awk; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[[ -s $bench ]] || fail "$bench is missing"
[[ -s sim/fakeram_256x64.v ]] || fail "sim/fakeram_256x64.v is missing"

# The top's netlist holds the engines as macros, so their own netlist is linked in, and
# engine e carries the top's chains 8e to 8e+7.
blocks=()
block_instances=0
block_chains=0
if [[ $level == rsp_top ]]; then
  blocks=(rsp_engine)
  block_instances=8
  block_chains=8
fi

rm -rf "$work"
mkdir -p "$work/cells"

# The closing ECO's, final or routed database when it was written after the chains were
# stitched, else the placement. The placement's copy is refreshed by every place run, so
# its date alone does not tell which database is the latest.
pick_database() {
  local name=$1
  local stitched=$2
  local results=build/$name/results/asap7/$name
  local candidate
  if [[ -n ${SCAN_FINAL:-} ]]; then
    [[ -s $results/$SCAN_FINAL/6_final.odb ]] || fail "$results/$SCAN_FINAL/6_final.odb is missing"
    echo "$results/$SCAN_FINAL/6_final.odb"
    return
  fi
  for candidate in "$results/eco/6_final.odb" "$results/base/6_final.odb" "$results/base/5_route.odb"; do
    if [[ -s $candidate && $candidate -nt $stitched ]]; then
      echo "$candidate"
      return
    fi
  done
  echo "build/$name/placed.odb"
}

write_netlist() {
  local name=$1
  local database=$2
  [[ -s $database ]] || fail "$database is missing"
  echo "SCAN $level: writing the netlist of $database ($(date -r "$database" '+%F %T'))"
  printf 'read_db %s\nwrite_verilog %s\n' "$database" "$work/$name.v" > "$work/write_$name.tcl"
  if ! openroad -exit -no_init -threads 1 "$work/write_$name.tcl" > "$work/write_$name.log" 2>&1; then
    tail -n 20 "$work/write_$name.log"
    fail "openroad could not write the netlist of $database ($work/write_$name.log)"
  fi
  grep -q "^module $name " "$work/$name.v" || fail "the netlist of $database has no module $name"
}

# Netlists and chain order files
chain_file=${SCAN_CHAIN_FILE:-build/$level/reports/asap7/$level/base/scan_chains.txt}
[[ -s $chain_file ]] || fail "chain order file $chain_file is missing"
cp "$chain_file" "$work/scan_chains.txt"
write_netlist "$level" "${SCAN_DATABASE:-$(pick_database "$level" "$chain_file")}"
netlists=("$work/$level.v")
for block in "${blocks[@]}"; do
  block_file=build/$block/reports/asap7/$block/base/scan_chains.txt
  [[ -s $block_file ]] || fail "chain order file $block_file is missing"
  write_netlist "$block" "$(pick_database "$block" "$block_file")"
  netlists+=("$work/$block.v")
  awk -v instances="$block_instances" -v per="$block_chains" '/^chain / {
      for (instance = 0; instance < instances; instance++) {
        print "chain", instance * per + $2, $3
      }
    }' "$block_file" >> "$work/scan_chains.txt"
done

# Cell models
# The kit has RVT models only. The netlist also uses LVT and SLVT cells of the same
# function, so we derive their models by renaming, here in the build folder. Taps and
# fillers come from the flow's empty models.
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
[[ -s $cell_dir/empty.v ]] || fail "no empty.v in $cell_dir"
for flavour in R L SL; do
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$cell_dir/empty.v" > "$work/cells/empty_$flavour.v"
  models+=(-l "$work/cells/empty_$flavour.v")
done

# Compile
# Icarus declines the ifnone edge paths in the kit's specify blocks with a "sorry" and
# ignores them, which costs nothing since the check runs without delays. Any
# other message, a port width that differs from the chain count for one, fails the check.
if ! iverilog -g2012 -s "${level}_scan_tb" -o "$work/sim.vvp" \
  -P"${level}_scan_tb.CHAINS=$chains" -P"${level}_scan_tb.MAX_LENGTH=$max_length" \
  "$bench" sim/fakeram_256x64.v "${netlists[@]}" "${models[@]}" > "$work/compile.log" 2>&1; then
  grep -v 'sorry: ifnone with an edge-sensitive path' "$work/compile.log" | head -n 20
  fail "compile failed ($work/compile.log)"
fi
unexpected=$(grep -v 'sorry: ifnone with an edge-sensitive path' "$work/compile.log" || true)
if [[ -n $unexpected ]]; then
  echo "$unexpected" | head -n 20
  fail "compiler messages ($work/compile.log)"
fi

# Shift
status=0
timeout 1800 vvp -n "$work/sim.vvp" > "$work/sim.log" 2>&1 || status=$?
grep '^SCAN' "$work/sim.log" || true
[[ $status -eq 0 ]] || fail "simulation ended with status $status ($work/sim.log)"
grep -q '^SCAN FAIL' "$work/sim.log" && fail "shift mismatch ($work/sim.log)"
grep -q "^SCAN PASS $level: $chains chains" "$work/sim.log" || fail "no verdict in $work/sim.log"

# Measured lengths against the stitched order
awk -v chains="$chains" -v max="$max_length" '
  FNR == NR && /^chain / { stitched[$2] = $3; next }
  /^SCAN chain [0-9]+ length / { measured[$3] = $5 }
  END {
    bad = 0
    for (chain = 0; chain < chains; chain++) {
      if (!(chain in measured) || !(chain in stitched) || measured[chain] != stitched[chain] || measured[chain] > max) {
        printf "SCAN chain %d: measured %s, stitched %s\n", chain, measured[chain], stitched[chain]
        bad = 1
      }
    }
    if (length(stitched) != chains) {
      printf "SCAN chain order file lists %d chains, not %d\n", length(stitched), chains
      bad = 1
    }
    exit bad
  }' "$work/scan_chains.txt" "$work/sim.log" || fail "chain lengths differ from the chain order ($work/scan_chains.txt)"

echo "SCAN PASS $level: $chains chains, at most $max_length flops each ($(( $(date +%s) - start )) s)"
