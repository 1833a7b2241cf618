#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

results=build/flow/results/asap7/rtu/base
summary=build/signoff_summary.txt
config=signoff/rtu.toml
signoff_args=""
final=8_swap
build=1
judge=""
views=build/views
design=design.json
rtl=rtl
synth=""
checks=build/signoff_checks
base_views=""
base_results=""
base_final=8_swap
liberty=same
grade=""
floorplan_range=""
while [ $# -gt 0 ]; do
  case "$1" in
    --results)      results=$2; shift 2 ;;
    --summary)      summary=$2; shift 2 ;;
    --final)        final=$2; shift 2 ;;
    --config)       config=$2; shift 2 ;;
    --signoff-args) signoff_args=$2; shift 2 ;;
    --checks-only)  build=0; shift ;;
    --judge)        judge=$2; shift 2 ;;
    --views)        views=$2; shift 2 ;;
    --design)       design=$2; shift 2 ;;
    --rtl)          rtl=$2; shift 2 ;;
    --synth)        synth=$2; shift 2 ;;
    --checks)       checks=$2; shift 2 ;;
    --base-views)   base_views=$2; shift 2 ;;
    --base-results) base_results=$2; shift 2 ;;
    --base-final)   base_final=$2; shift 2 ;;
    --liberty)      liberty=$2; shift 2 ;;
    --grade)        grade=$2; shift 2 ;;
    --floorplan-range) floorplan_range=$2; shift 2 ;;
    *)              echo "signoff: FAIL (unknown argument $1)"; exit 2 ;;
  esac
done

# VERDICT
# The verdict is the sign-off command's last SIGNOFF line. Only one that
# starts with "SIGNOFF PASS", from a run that exited with 0, passes; the line
# goes on with the level and the counts ("SIGNOFF PASS rtu: 28 passed; ...").
# --judge LOG judges a saved log of a run that exited with 0 and nothing else.
judge_verdict() {
  local log=$1 status=$2 verdict
  verdict=$(grep -E '^SIGNOFF [A-Z]+' "$log" | tail -n 1)
  if [ -z "$verdict" ]; then
    echo "no verdict line, exit status $status ($log)"
    return 1
  fi
  if [ "$status" -eq 0 ] && [[ $verdict =~ ^SIGNOFF\ PASS(\ |$) ]]; then
    echo "$verdict"
    return 0
  fi
  echo "$verdict (exit status $status)"
  return 1
}
if [ -n "$judge" ]; then
  [ -r "$judge" ] || { echo "signoff: FAIL (no log $judge)"; exit 1; }
  if text=$(judge_verdict "$judge" 0); then
    echo "PASS  signoff       $text"
    exit 0
  fi
  echo "FAIL  signoff       $text"
  exit 1
fi

reports=${results/\/results\//\/reports\/}
base_results=${base_results:-$results}
base_reports=${base_results/\/results\//\/reports\/}

# Every make call takes the grade, so that its folders, constraints and
# stage table limits apply. A grade's sign-off runs inside make GRADE=...,
# which hands the setting down to every make below, so the base views are
# written with GRADE set empty.
grade_args=()
[ -z "$grade" ] || grade_args=(GRADE="$grade")
mkdir -p "$checks" "$(dirname "$summary")"
: > "$summary"
failed=0
steps=0

last=""
record() {
  printf '%-4s  %-13s %s\n' "$1" "$2" "$3" | tee -a "$summary"
  last=$1
  steps=$((steps + 1))
  [ "$1" = PASS ] || failed=$((failed + 1))
}

# A step passes only when its command exits with 0 and, where a pass line is
# given, prints it. The command's output goes to the console and to its log.
step() {
  local name=$1 pass_line=$2
  shift 2
  local log=$checks/$name.log
  echo "=== $name: $*"
  local status=0
  "$@" 2>&1 | tee "$log"
  status=${PIPESTATUS[0]}
  if [ "$status" -ne 0 ]; then
    record FAIL "$name" "exit status $status ($log)"
  elif [ -n "$pass_line" ] && ! grep -q -- "$pass_line" "$log"; then
    record FAIL "$name" "no line '$pass_line' ($log)"
  else
    record PASS "$name" "$log"
  fi
}

commit=$(git rev-parse --short HEAD 2>/dev/null || echo unknown)
git diff --quiet HEAD 2>/dev/null || commit="$commit with local changes"
echo "commit $commit, ${grade:+grade $grade, }results $results" | tee -a "$summary"

# BUILD
# make swap rebuilds every stage whose inputs differ from its stamp, which
# in a clean checkout is every stage. The views need its results. A grade
# builds the stage that make lists as writing its final database.
final_files=($final.odb $final.gds $final.v $final.spef)
view_files=(rtu.gds rtu.lef rtu_ss.lib rtu_ff.lib rtu.v rtu.spef rtu_func.sdc rtu_shift.sdc
  sdc_readback.txt stage_table.txt clones.txt)
have_files() {
  local folder=$1 file
  shift
  for file in "$@"; do
    [ -s "$folder/$file" ] || { echo "missing $folder/$file"; return 1; }
  done
}
build_flow() {
  local stages=swap
  [ "$final" = 7_eco ] && stages=eco
  [ "$final" = 6_final ] && stages=finish
  [ "$final" = 9_eco1 ] && stages="eco1-synth eco1"
  [ -z "$grade" ] || stages="final FINAL=$final"
  make --no-print-directory "${grade_args[@]}" $stages && have_files "$results" "${final_files[@]}"
}
# The flow step has just built the final database, so the views take it as
# it stands and run no stage again.
build_views() {
  make --no-print-directory "${grade_args[@]}" views FINAL="$final" VIEWS_ONLY=1 RESULTS="$results" REPORTS="$reports" \
    VIEWS="$(pwd)/$views" && have_files "$views" "${view_files[@]}"
}
if [ "$build" -eq 0 ]; then
  record FAIL flow "not run (--checks-only)"
  record FAIL views "not run (--checks-only)"
else
  step flow "" build_flow
  if [ "$last" = PASS ]; then
    step views "" build_views
  else
    record FAIL views "not run, the flow failed"
  fi
fi

# VIEW CHANGES
# With --base-views, the views of the base database (--base-final in
# --base-results, release 1.1's 8_swap unless given) are written there too,
# and the two sets are compared: the LEF's pins must not differ, nor the
# Liberty arcs unless --liberty report is given.
compare_views() {
  make --no-print-directory GRADE= views FINAL="$base_final" VIEWS_ONLY=1 RESULTS="$base_results" \
    REPORTS="$base_reports" VIEWS="$(pwd)/$base_views" &&
    python3 scripts/compare_views.py --liberty "$liberty" "$base_views" "$views"
}
if [ -n "$base_views" ]; then
  if [ "$last" = PASS ]; then
    step view_changes "compare_views: PASS" compare_views
  else
    record FAIL view_changes "not run, the views failed"
  fi
fi

# SIGN-OFF COMMAND
# Only SIGNOFF PASS passes here. OPEN exits with 0 but is not signed off.
signoff_log=$checks/signoff.log
echo "=== signoff: signoff run $config -D final=$final $signoff_args"
signoff run "$config" -D final="$final" $signoff_args 2>&1 | tee "$signoff_log"
signoff_status=${PIPESTATUS[0]}
if text=$(judge_verdict "$signoff_log" "$signoff_status"); then
  record PASS signoff "$text"
else
  record FAIL signoff "$text"
fi

# OWN CHECKS
# The floorplan check runs on the placed database as CI runs it, since its
# utilization counts every instance and the final database holds the filler.
# --floorplan-range gives its bounds on the starting utilization, which
# are the grade's own.
step floorplan "FLOORPLAN CHECK PASSED" \
  env RESULTS_DIR="$results" ${floorplan_range:+FLOORPLAN_START_RANGE="$floorplan_range"} openroad -no_init -no_splash -exit -threads 2 scripts/check_floorplan.tcl
# The stage table is timed again here, so that --checks-only judges it too.
# It fails only on a stage under the floor and reports each stage's slack.
step stage_table "STAGE TABLE PASSED" \
  make --no-print-directory "${grade_args[@]}" stage-table FINAL="$final" VIEWS_ONLY=1 RESULTS="$results" \
  VIEWS="$(pwd)/$views"
step fanout "FANOUT CHECK PASSED" \
  env RESULTS_DIR="$results" REPORTS_DIR="$reports" PLACED_ODB="$results/$final.odb" \
  openroad -no_init -no_splash -exit -threads 2 scripts/check_fanout.tcl
# The clock tree check times each corner in a session of its own and fails
# the target when any corner fails.
step clock_tree "" make --no-print-directory "${grade_args[@]}" clock-tree FINAL="$final" VIEWS_ONLY=1 \
  RESULTS="$results"
step scan_shift "check_scan_shift: PASS" \
  bash scripts/check_scan_shift.sh "$results/$final.odb" --out "$checks/scan_shift"
step vt_mix "check_vt_mix: PASS" \
  python3 scripts/check_vt_mix.py "$results/$final.odb"
step clock_gating "check_clock_gating: PASS" \
  python3 scripts/check_clock_gating.py "${synth:-$results/1_2_yosys.v}"
step reset_x "check_reset_x: PASS" \
  bash scripts/check_reset_x.sh --rtl "$rtl" --out "$checks/reset_x"
step lanes4 "check_lanes4: PASS" \
  bash scripts/check_lanes4.sh --design "$design" --out "$checks/lanes4"

# SUMMARY
if [ "$failed" -eq 0 ]; then
  echo "SIGN-OFF SUMMARY PASS ($steps steps)" | tee -a "$summary"
  exit 0
fi
echo "SIGN-OFF SUMMARY FAIL ($failed of $steps steps failed)" | tee -a "$summary"
exit 1
