#!/bin/bash
# the test command of README: function sign-off of every level, each layout's flow through placement and its checks
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
out=build/ci
rm -rf "$out"
mkdir -p "$out"

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local started=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name  ($((SECONDS - started)) s)"
    tail -n 25 "$out/$name.log"
  fi
}

vectors_current() {
  local copy=$out/cases
  cp -r tests/cases "$copy"
  python3 model/make_vectors.py
  diff -r "$copy" tests/cases
}

# reference model and the vectors that the bench reads
step model python3 model/reference.py
step vectors vectors_current

# bench, coverage and mutants on the RTL at the specification's grade (clk_s 8.695 ns); lock, design and bench
# again at the speed grade (8.0 ns), since the RTL and the bench are the same and only the period differs; the
# derivative's own function checks, with its four banks
step function signoff run signoff/extrinsic_store.toml --only lock,design,bench,coverage,mutants --out "$out/function"
step function_125 signoff run signoff/extrinsic_store_125.toml --only lock,design,bench --out "$out/function_125"
step function_4x1024 signoff run signoff/extrinsic_store_4x1024.toml --only lock,design,bench,coverage,mutants \
  --out "$out/function_4x1024"

# synthesis through global placement, its constraint and floorplan checks, and equivalence with the RTL
step flow make ci THREADS="$threads"
step flow_4x1024 make ci DESIGN=extrinsic_store_4x1024 THREADS="$threads"

# placement, the floorplan and scan targets, and the early sign-off run on the placed design
step placed make place check THREADS="$threads"
step early signoff run signoff/extrinsic_store.toml --early build/flow/3_placed.def --out "$out/early"
step early_125 signoff run signoff/extrinsic_store_125.toml --early build/flow/3_placed.def --out "$out/early_125"
step placed_4x1024 make place check DESIGN=extrinsic_store_4x1024 THREADS="$threads"
step early_4x1024 signoff run signoff/extrinsic_store_4x1024.toml --early build/extrinsic_store_4x1024/flow/3_placed.def \
  --out "$out/early_4x1024"

echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
  exit 1
fi
