#!/bin/bash
# Bad inputs for the routed-level check (checks/routed_level.tcl)
# Usage: bad_inputs.sh NAME REPORTS SCENES FOLDER
# REPORTS holds a level's real 6_final_checks.rpt and 6_final_timing.rpt, SCENES the scenes that the
# timing report must give. Each case copies both reports into FOLDER/CASE with a pending list of its own,
# plants one fault and runs the check. Every case must fail but the last, whose planted violation its
# pending list names, so that it must be reported open. The script passes when every case ends so.
set -u
name=$1
reports=$2
scenes=$3
folder=$4
rm -rf "$folder"
failed=0

# copy the real reports and an empty pending list into a case's folder
prepare() {
  local case=$1
  mkdir -p "$folder/$case"
  cp "$reports/6_final_checks.rpt" "$reports/6_final_timing.rpt" "$folder/$case/" || failed=1
  : > "$folder/$case/pending"
}

# change exactly one line of a copy with an awk program
plant() {
  local file=$1
  local program=$2
  awk "$program" "$file" > "$file.new"
  local hunks
  hunks=$(diff "$file" "$file.new" | grep '^[0-9]')
  mv "$file.new" "$file"
  if ! [[ "$hunks" =~ ^[0-9]+[acd][0-9]+$ ]]; then
    echo "route bad input $name: FAIL, the fault could not be written into $file"
    failed=1
  fi
}

# run the check on a case and find the line that starts with the expected text
run_check() {
  local case=$1
  ROUTE_NAME=$name ROUTE_CHECKS="$folder/$case/6_final_checks.rpt" ROUTE_TIMING="$folder/$case/6_final_timing.rpt" \
    ROUTE_SCENES="$scenes" ROUTE_PENDING="$folder/$case/pending" tclsh checks/routed_level.tcl \
    > "$folder/$case/check.log" 2>&1
  status=$?
  verdict=$(tail -n 1 "$folder/$case/check.log")
}
find_line() {
  awk -v expected="$2" 'index($0, expected) == 1 { print; exit }' "$folder/$1/check.log"
}

# expect the check to fail on the planted item, with a line holding the given words
expect_failure() {
  local case=$1
  local expected=$2
  local words=${3:-}
  run_check "$case"
  local line
  line=$(find_line "$case" "$expected")
  if [ $status -eq 1 ] && [ "$verdict" = "route $name: FAIL" ] && [ -n "$line" ] && [[ "$line" == *"$words"* ]]; then
    echo "route bad input $name $case: PASS, the check failed: $line"
  else
    echo "route bad input $name $case: FAIL, the check did not fail as expected (exit $status, $verdict), see $folder/$case/check.log"
    failed=1
  fi
}

# the format of the timing report's head
slack_format='%-5s %-5s worst slack %8.3f ns, failing %5d, total negative %9.3f ns'

# one router violation
prepare drc
plant "$folder/drc/6_final_checks.rpt" '/^router violations /{ $0 = sprintf("router violations       %d", $3 + 1) } 1'
expect_failure drc "FAIL  $name-route.drc  "

# one unrouted net
prepare unrouted
plant "$folder/unrouted/6_final_checks.rpt" '/^unrouted nets /{ $0 = sprintf("unrouted nets           %d", $3 + 1) } 1'
expect_failure unrouted "FAIL  $name-route.unrouted  "

# one wiring fault
prepare wiring
plant "$folder/wiring/6_final_checks.rpt" '/^wiring faults /{ $0 = sprintf("wiring faults           %d", $3 + 1) } 1'
expect_failure wiring "FAIL  $name-route.wiring  "

# negative setup slack at the slow corner
prepare setup
plant "$folder/setup/6_final_timing.rpt" "/^slow +setup /{ \$0 = sprintf(\"$slack_format\", \"slow\", \"setup\", -0.050, 1, -0.050) } 1"
expect_failure setup "FAIL  $name-route.setup  " "slow -0.050 ns"

# negative hold slack at the fast corner
prepare hold
plant "$folder/hold/6_final_timing.rpt" "/^fast +hold /{ \$0 = sprintf(\"$slack_format\", \"fast\", \"hold\", -0.020, 3, -0.041) } 1"
expect_failure hold "FAIL  $name-route.hold  " "fast -0.020 ns"

# a pending row for an item that passes
prepare stale
printf '%s  %s\n' "$name-route.wiring" "planted row for an item that passes" > "$folder/stale/pending"
expect_failure stale "FAIL  $name-route.wiring  " "still lists"

# a pending row for an item that the check does not judge
prepare unknown
printf '%s  %s\n' "$name-route.antennas" "planted row for no item of the check" > "$folder/unknown/pending"
expect_failure unknown "FAIL  $name-route.antennas  " "names no item"

# a missing checks report
prepare missing_report
rm "$folder/missing_report/6_final_checks.rpt"
expect_failure missing_report "FAIL  $name-route  cannot read"

# a missing figure: the fast corner's hold line is gone
prepare missing_figure
plant "$folder/missing_figure/6_final_timing.rpt" '!/^fast +hold /'
expect_failure missing_figure "FAIL  $name-route.hold  no hold slack for fast"

# a line that the check cannot read
prepare unparsed
plant "$folder/unparsed/6_final_checks.rpt" 'NR == 2 { print "detoured nets           2" } 1'
expect_failure unparsed "FAIL  $name-route  unparsed line 2"

# a router violation that a pending row lists is open, and the check passes
prepare listed
plant "$folder/listed/6_final_checks.rpt" '/^router violations /{ $0 = sprintf("router violations       %d", $3 + 1) } 1'
printf '%s  %s\n' "$name-route.drc" "planted row for the planted violation" > "$folder/listed/pending"
run_check listed
line=$(find_line listed "OPEN  $name-route.drc  ")
if [ $status -eq 0 ] && [ "$verdict" = "route $name: OPEN" ] && [ -n "$line" ]; then
  echo "route bad input $name listed: PASS, the check reported the listed miss open: $line"
else
  echo "route bad input $name listed: FAIL, the listed miss was not reported open (exit $status, $verdict), see $folder/listed/check.log"
  failed=1
fi
exit $failed
