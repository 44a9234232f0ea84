#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/tb}
top=${BENCH_TOP:-swe_radon_tb}
kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
jobs=${JOBS:-4}

default_runs=(
  "+test=workload"
  "+test=random +seed=1"
  "+test=random +seed=2"
  "+test=random +seed=3"
  "+test=malformed +seed=1"
  "+test=malformed +seed=2"
  "+test=reset_in"
  "+test=reset_out"
  "+test=reset_min +seed=1"
  "+test=reset_min +seed=2"
  "+test=edges"
  "+test=review"
)

# SOURCES AND RUNS
# The design description, when present, gives the RTL, the bench files, the runs, the
# period and the defines. DESIGN names a grade's own description.
design=${DESIGN:-}
for candidate in ${DESIGN:-design.json designs/swe_radon.json}; do
  if [ -f "$candidate" ]; then
    design=$candidate
    break
  fi
done

mkdir -p "$build"
if [ -n "$design" ]; then
  python3 - "$design" > "$build/sources.txt" <<'EOF'
import json, sys
d = json.load(open(sys.argv[1]))
bench = d.get("bench") or {}
for f in (d.get("files") or []) + (bench.get("files") or []):
    print("file", f)
for p in bench.get("plusargs") or []:
    print("run", p)
for name in d.get("defines") or []:
    print("define", name)
period = (d.get("clocks") or [{}])[0].get("period_ns")
if period is not None:
    print("period", period)
EOF
else
  : > "$build/sources.txt"
fi

files=()
defines=()
while read -r kind value; do
  [ "$kind" = file ] && files+=("$value")
  [ "$kind" = define ] && defines+=("-D$value")
done < "$build/sources.txt"
if [ ${#files[@]} -eq 0 ]; then
  files=($(ls rtl/*_pkg.sv 2>/dev/null) $(ls rtl/*.sv | grep -v '_pkg\.sv$'))
fi
for f in tb/*.sv; do
  case " ${files[*]} " in
    *" $f "*) ;;
    *) files+=("$f") ;;
  esac
done

# Each argument, when given, is one run (e.g. "+test=random +seed=3").
runs=()
if [ $# -gt 0 ]; then
  runs=("$@")
else
  while read -r kind value; do
    [ "$kind" = run ] && runs+=("$value")
  done < "$build/sources.txt"
  [ ${#runs[@]} -eq 0 ] && runs=("${default_runs[@]}")
fi
period=$(awk '$1 == "period" { print $2 }' "$build/sources.txt")
period=${period:-12}

# BUILD
# The clock gate cell comes from the PDK's functional models, read in place.
echo "building $top from ${#files[@]} files"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
      -DFUNCTIONAL -DUNIT_DELAY= "${defines[@]}" --top-module "$top" --Mdir "$build/obj" \
      --build-jobs "$jobs" -o "$top" \
      "${files[@]}" "$kit/primitives.v" "$kit/sky130_fd_sc_hd.v" > "$build/build.log" 2>&1; then
  grep -m 20 '%Error' "$build/build.log"
  echo "build failed, see $build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# RUNS
mkdir -p "$build/runs"
passed=0
failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/runs/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/$top" $run +period_ns=$period > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
  figure=$(grep -m 1 '^FIGURE' "$log")
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && \
     ! grep -q 'BENCH FAIL\|%Error\|%Fatal\|Assertion failed' "$log"; then
    passed=$((passed + 1))
    printf 'PASS  %-28s %6.2f s  %s\n' "$name" "$seconds" "$figure"
  else
    failed=$((failed + 1))
    printf 'FAIL  %-28s %6.2f s  %s\n' "$name" "$seconds" "$(grep -m 1 'ERROR\|BENCH FAIL\|%Error' "$log")"
  fi
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf 'runs took %.1f s together\n' "$total"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
