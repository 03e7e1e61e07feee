#!/usr/bin/env bash
# Full sign-off of both levels
set -uo pipefail
cd "$(dirname "$0")/.."

# Start every part as from a shell
# Under make signoff the level's exported settings (the flat timing
# netlists among them) would otherwise carry the slice's paths into the
# top's parts.
unset MAKEFLAGS MFLAGS MAKELEVEL
unset FLAT_SLICE_NETLIST FLAT_SLICE_SPEF FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_MACRO_LIBS FLAT_SDC
unset FLOW_LEVEL FLOW_TOP FLOW_BUILD FLOW_THREADS FLOW_PLATFORM FLOW_SDC
unset FLOW_MACRO_LEFS FLOW_MACRO_LIBS_SS FLOW_MACRO_LIBS_FF FLOW_MACRO_LIBS_TT
unset SIM_CHECK_RUN SIM_NETLIST_FLAGS
unset CHECK_NAME CHECK_SOURCE CHECK_DESIGN CHECK_FINAL FLOW_CONSTRAINTS

jobs=${SIGNOFF_JOBS:-10}
flags=${SIGNOFF_FLAGS:-}
out=build/signoff
summary=$out/summary.txt
mkdir -p $out/logs
: > $summary
failed=0
pids=()

# Print and keep one verdict line
verdict() {
  echo "signoff-all: $*" | tee -a $summary
}

# Run one part, time it and judge it by its exit status
part() {
  local name=$1
  shift
  local log=$out/logs/$name.log
  local start=$SECONDS
  echo "signoff-all: start $name: $*"
  if "$@" > $log 2>&1; then
    verdict "PASS $name in $((SECONDS - start)) s"
  else
    verdict "FAIL $name in $((SECONDS - start)) s, see $log"
    return 1
  fi
}

# Judge a sign-off run by its verdict line and by every check in its report
# A partial run (the shift cases) passes when each check that it ran passed.
signoff_part() {
  local name=$1
  local config=$2
  shift 2
  local log=$out/logs/$name.log
  local report=$out/$(basename $config .toml)/report.json
  local start=$SECONDS
  echo "signoff-all: start $name: signoff run $config $*"
  signoff run $config "$@" > $log 2>&1
  local status=$?
  local last
  last=$(grep -E '^SIGNOFF ' $log | tail -1)
  local open
  open=$(python3 scripts/report_checks.py $report 2>&1)
  local judged=$?
  if [ $status -eq 0 ] && [ $judged -eq 0 ] && { [[ $last == "SIGNOFF PASS"* ]] || [[ $last == "SIGNOFF PARTIAL"* ]]; }; then
    verdict "PASS $name in $((SECONDS - start)) s: $last ($open)"
  else
    verdict "FAIL $name in $((SECONDS - start)) s, exit $status: ${last:-no verdict line}; $open; see $log"
    return 1
  fi
}

# Run a level's project checks one after another
project_checks() {
  local level=$1
  local short=${level#voqs_}
  local status=0
  part $short-targets make check LEVEL=$level || status=1
  part $short-gate make gate LEVEL=$level || status=1
  if [ $level = voqs_top ]; then
    part $short-gate-fault make gate-fault LEVEL=$level || status=1
    part $short-groups make groups LEVEL=$level || status=1
  fi
  part $short-checks make scan-shift reset-outputs netlist-bist slvt-share scan-enable flat bench-rules spares \
    LEVEL=$level || status=1
  part $short-equiv make equiv LEVEL=$level || status=1
  return $status
}

# Start a part in the background
background() {
  "$@" &
  pids+=($!)
}

# Wait for every background part
collect() {
  local pid
  for pid in "${pids[@]}"; do
    wait $pid || failed=1
  done
  pids=()
}

# Build every level to GDS, the slice's abstract before the top
part slice-build make gds abstract LEVEL=voqs_slice || failed=1
part top-build make gds LEVEL=voqs_top || failed=1
if [ $failed -ne 0 ]; then
  verdict "FAIL the build did not finish, nothing is signed off"
  exit 1
fi

# Slice shift case and its agreement with the top's
# The top's case takes each slice's shift power from its configuration, so
# the slice's case must agree with it within 1%.
slice_shift() {
  signoff_part slice-shift signoff/voqs_slice_shift.toml --only power,ir -j $shift_jobs || return 1
  part slice-shift-power python3 scripts/shift_power.py $out/voqs_slice_shift/report.json \
    signoff/voqs_top_shift.toml
}

# Sign off the slice, with its project checks and its shift case beside it
shift_jobs=$((jobs / 2))
background signoff_part slice-signoff signoff/voqs_slice.toml -j $jobs $flags
background project_checks voqs_slice
background slice_shift
collect

# Sign off the top, with its project checks and its shift case beside it
background signoff_part top-signoff signoff/voqs_top.toml -j $jobs $flags
background project_checks voqs_top
background signoff_part top-shift signoff/voqs_top_shift.toml --only power,ir -j $shift_jobs
collect

if [ $failed -ne 0 ] || grep -q '^signoff-all: FAIL' $summary; then
  verdict "FAIL one or more parts failed"
  exit 1
fi
verdict "PASS both levels signed off, and every project check passed"
