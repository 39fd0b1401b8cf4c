#!/usr/bin/env bash
# Build and run the Murphi models of formal/ with rumur
set -euo pipefail

cd "$(dirname "$0")/.."

build=build/model
threads=4
limit_seconds=300
models=(rsp_segments rsp_pipeline)

if ! command -v rumur >/dev/null; then
  echo "run_models: rumur not found (apt-get install rumur)" >&2
  exit 1
fi
mkdir -p "$build"

failed=0
for model in "${models[@]}"; do
  rumur --threads "$threads" --output "$build/$model.c" "formal/$model.m"
  cc -O2 -mcx16 -o "$build/$model" "$build/$model.c" -lpthread

  # The verifier exits non-zero on an error, and timeout gives 124 when it runs too long.
  status=0
  start=$SECONDS
  timeout "$limit_seconds" "$build/$model" >"$build/$model.log" 2>&1 || status=$?
  elapsed=$((SECONDS - start))

  if [ "$status" -eq 124 ]; then
    echo "$model: FAIL, still running after $limit_seconds s"
    failed=1
  elif [ "$status" -ne 0 ] || ! grep -q "No error found" "$build/$model.log"; then
    echo "$model: FAIL (exit $status), see $build/$model.log"
    grep -E "failed|violated|deadlock|undefined|out-of-range" "$build/$model.log" | head -5 || true
    failed=1
  else
    states=$(grep -Eo "[0-9]+ states, [0-9]+ rules fired" "$build/$model.log" | tail -1)
    echo "$model: PASS, $states, ${elapsed} s"
  fi
done

exit "$failed"
