#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

out_dir=build/scripts/lanes4
runs=(sizes gpm ciip mixed errors)
design=design.json
while [ $# -gt 0 ]; do
  case "$1" in
    --out)    out_dir=$2; shift 2 ;;
    --runs)   read -r -a runs <<< "$2"; shift 2 ;;
    --design) design=$2; shift 2 ;;
    *)      echo "check_lanes4: FAIL (unknown argument $1)"; exit 2 ;;
  esac
done

fail() {
  echo "check_lanes4: FAIL ($1)"
  exit 1
}

# TOOLS
command -v verilator >/dev/null || fail "verilator not found"
command -v python3 >/dev/null || fail "python3 not found"
[ -f "$design" ] || fail "$design not found"

# FILE LIST FROM DESIGN.JSON
# Each run's plusargs follow the top-level lines, one run a line.
mapfile -t bench < <(python3 - "$design" <<'EOF'
import json
import sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
print(bench["top"])
print(bench.get("timescale") or "1ns/1ps")
print(design["clocks"][0]["period_ns"])
print(" ".join(design["files"]))
print(" ".join(bench["files"]))
for plusargs in bench["plusargs"]:
    print(plusargs)
EOF
) || fail "$design could not be read"
[ ${#bench[@]} -gt 5 ] || fail "$design lacks a bench entry"
top=${bench[0]}
timescale=${bench[1]}
period_ns=${bench[2]}
read -r -a design_files <<< "${bench[3]}"
read -r -a bench_files <<< "${bench[4]}"
listed_runs=("${bench[@]:5}")

# With LANES = 4 the cost comes 9 edges later than with 8. The testbench adds
# that to its own latency but not to a +latency given to it, so a run that
# the design file gives a latency gets that latency plus 9.
lanes4_extra=9
declare -A run_args
for run in "${runs[@]}"; do
  for plusargs in "${listed_runs[@]}"; do
    read -r -a words <<< "$plusargs"
    [ "${words[0]}" = "+test=$run" ] || continue
    args=()
    for word in "${words[@]}"; do
      case "$word" in
        +latency=*)
          latency=${word#+latency=}
          [[ $latency =~ ^[0-9]+$ ]] || fail "$design gives run $run the latency '$latency'"
          args+=("+latency=$((latency + lanes4_extra))")
          ;;
        *)
          args+=("$word")
          ;;
      esac
    done
    run_args[$run]="${args[*]}"
    break
  done
  [ -n "${run_args[$run]:-}" ] || fail "$design lists no run +test=$run"
done

# LANES = 4 COPY OF THE TOP
# Verilator's -G reaches only the top module, which is the testbench, and the
# testbench may not override a parameter of its design. So the top is copied
# with LANES = 4 as its default, and the copy must differ in that line alone.
mkdir -p "$out_dir"
top_rtl=""
sources=()
for file in "${design_files[@]}"; do
  [ -f "$file" ] || fail "missing $file"
  if grep -q "^module rtu #" "$file"; then
    top_rtl=$file
    sources+=("$out_dir/rtu_lanes4.sv")
  else
    sources+=("$file")
  fi
done
[ -n "$top_rtl" ] || fail "no file of $design holds module rtu"
[ "$(grep -c 'parameter int LANES = 8' "$top_rtl")" -eq 1 ] || fail "$top_rtl does not declare LANES = 8 exactly once"
sed 's/parameter int LANES = 8/parameter int LANES = 4/' "$top_rtl" > "$out_dir/rtu_lanes4.sv"
[ "$(diff "$top_rtl" "$out_dir/rtu_lanes4.sv" | grep -c '^[<>]')" -eq 2 ] || fail "the LANES = 4 copy differs in more than one line"

for file in "${bench_files[@]}" sim/ICGx1_ASAP7_75t_L.v; do
  [ -f "$file" ] || fail "missing $file"
  sources+=("$file")
done

# BUILD
rm -rf "$out_dir/obj"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
     --timescale "$timescale" --top-module "$top" -j 2 --build-jobs 2 \
     --Mdir "$out_dir/obj" -o bench "${sources[@]}" > "$out_dir/build.log" 2>&1; then
  tail -n 30 "$out_dir/build.log"
  fail "Verilator could not build the bench with LANES = 4, see $out_dir/build.log"
fi

# RUNS
# +lanes=4 gives the testbench's own model one read every second cycle.
failed=()
for run in "${runs[@]}"; do
  log="$out_dir/$run.log"
  status=0
  read -r -a args <<< "${run_args[$run]}"
  echo "plusargs ${args[*]} +lanes=4 +period_ns=$period_ns" > "$log"
  timeout 600 "$out_dir/obj/bench" "${args[@]}" +lanes=4 "+period_ns=$period_ns" >> "$log" 2>&1 || status=$?
  last=$(grep -v '^\s*$' "$log" | grep -v '^- ' | tail -n 1 || true)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "run $run: PASS"
  else
    echo "run $run: FAIL (exit status $status)"
    grep -m 5 "BENCH FAIL\|Error\|Assertion" "$log" | sed 's/^/  /' || true
    failed+=("$run")
  fi
done

if [ ${#failed[@]} -gt 0 ]; then
  fail "LANES = 4 runs failing: ${failed[*]}"
fi
echo "check_lanes4: PASS (LANES = 4 runs: ${runs[*]})"
