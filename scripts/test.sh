#!/usr/bin/env bash
# the project's test command: function checks at every level, the bank through placement,
# equivalence of that netlist, the early constraint checks and the floorplan and spare checks
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
export BUILD=build
mkdir -p build/ci
log=build/ci

passed=0
failed=0
result() {
  if [ "$2" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $1"
  else
    failed=$((failed + 1))
    echo "FAIL $1"
    tail -n 40 "$log/$1.log" | sed 's/^/    /'
  fi
}
step() {
  local name=$1
  shift
  "$@" >"$log/$name.log" 2>&1
  result "$name" $?
}

# tools this script needs
missing=""
for tool in signoff make python3 verilator openroad yosys; do
  command -v "$tool" >/dev/null || missing="$missing $tool"
done
if [ -n "$missing" ]; then
  echo "FAIL tools: missing$missing"
  echo "0 passed, 1 failed"
  exit 1
fi

step lock signoff lock

# function checks, one level per process
for level in tex_bank tex_coalescer tex_cache; do
  signoff run signoff/$level.toml --only lock,design,bench,mutants,coverage -j 4 --out $log/function-$level \
    >"$log/function-$level.log" 2>&1 &
  eval "pid_$level=$!"
done

step reference-model python3 model/tex_model.py --selftest
step bench-partitions make bench-partitions
step bench-a1 make bench-a1
step bench-a1-bad make bench-a1-bad
step synthesis make synth
step release-netlists make check-release-netlists
step place-tex_bank make place-tex_bank
step equivalence-tex_bank make equivalence-tex_bank
step floorplan-check make check-floorplan
step floorplan-check-bad make check-floorplan-bad
step spares-tex_bank make check-spares-tex_bank
step spares-check-bad make check-spares-bad
step flat-timing-check-bad make check-flat-timing-bad
step xor-check-bad make check-xor-bad
step release-hashes-check-bad make check-release-hashes-bad

for level in tex_bank tex_coalescer tex_cache; do
  eval "wait \$pid_$level"
  result function-$level $?
done

step early-tex_bank signoff run signoff/tex_bank.toml --early build/tex_bank/place/tex_bank.def -j 4 --out $log/early-tex_bank
step early-tex_coalescer signoff run signoff/tex_coalescer.toml --early build/tex_coalescer/synth/tex_coalescer.v -j 4 --out $log/early-tex_coalescer
step early-tex_cache signoff run signoff/tex_cache.toml --early build/tex_cache/synth/tex_cache.v -j 4 --out $log/early-tex_cache

# B0, the 1.1 GHz speed grade: its function checks, its bench at its period and the early
# checks of its synthesized netlists
for level in tex_bank tex_coalescer tex_cache; do
  signoff run signoff/${level}_b0.toml --only lock,design,bench,mutants,coverage -j 4 --out $log/function-${level}_b0 \
    >"$log/function-${level}_b0.log" 2>&1 &
  eval "pid_$level=$!"
done
step bench-b0 make bench-b0
step bench-b0-gate-bad make bench-b0-gate-bad
step synthesis-b0 make b0-synth
for level in tex_bank tex_coalescer tex_cache; do
  eval "wait \$pid_$level"
  result function-${level}_b0 $?
done
for level in tex_bank tex_coalescer tex_cache; do
  step early-${level}_b0 signoff run signoff/${level}_b0.toml --early build/b0/$level/synth/$level.v -j 4 --out $log/early-${level}_b0
done

# C0, B0 with one 256x256 a bank: its function checks, its benches, the shared port's cost
# against B0, its synthesis, whose coalescer must be B0's netlist, and the early checks
for level in tex_bank tex_coalescer tex_cache; do
  signoff run signoff/${level}_c0.toml --only lock,design,bench,mutants,coverage -j 4 --out $log/function-${level}_c0 \
    >"$log/function-${level}_c0.log" 2>&1 &
  eval "pid_$level=$!"
done
step bench-c0 make bench-c0
step bench-c0-gate-bad make bench-c0-gate-bad
step bench-c0-shared-port make bench-c0-shared-port
step bench-c0-shared-port-bad make bench-c0-shared-port-bad
step synthesis-c0 make c0-synth
step c0-coalescer-netlist make check-c0-coalescer-netlist
for level in tex_bank tex_coalescer tex_cache; do
  eval "wait \$pid_$level"
  result function-${level}_c0 $?
done
for level in tex_bank tex_coalescer tex_cache; do
  step early-${level}_c0 signoff run signoff/${level}_c0.toml --early build/c0/$level/synth/$level.v -j 4 --out $log/early-${level}_c0
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
