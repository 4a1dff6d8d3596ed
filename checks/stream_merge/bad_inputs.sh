#!/bin/bash
# Bad inputs for the GDS merge (flow/common/gds_merge.py), each of which it must refuse
# Usage: bad_inputs.sh STREAM.gds FINAL.gds FOLDER MACRO.gds...
# STREAM is a level's stream with empty macros, FINAL a GDS whose macros are filled, MACRO the files
# that fill STREAM. The script passes when the merge exits 1 on every case and writes no final.gds.
set -u
stream=$1
final=$2
folder=$3
shift 3
macros=("$@")
rm -rf "$folder"
failed=0

# run the merge on one case and expect a refusal
expect_refusal() {
  local name=$1
  local input=$2
  shift 2
  local build="$folder/$name"
  mkdir -p "$build/reports"
  cp "$input" "$build/6_stream.gds"
  BUILD="$build" MACRO_GDS="$*" klayout -zz -r flow/common/gds_merge.py > "$build/merge.log" 2>&1
  local status=$?
  if [ $status -eq 1 ] && [ ! -e "$build/final.gds" ]; then
    echo "stream-merge bad input $name: PASS, refused: $(grep '^gds_merge:' "$build/merge.log")"
  else
    echo "stream-merge bad input $name: FAIL, merge exit $status"
    failed=1
  fi
}

# one macro file given twice
expect_refusal twice "$stream" "${macros[@]}" "${macros[0]}"
# one macro file left out
expect_refusal missing "$stream" "${macros[@]:1}"
# a stream whose macros are already filled
expect_refusal filled "$final" "${macros[@]}"
# a macro placed one cell below the level's top cell
mkdir -p "$folder"
klayout -zz -r checks/stream_merge/wrap_macro.py -rd stream="$stream" -rd out="$folder/wrapped.gds"
expect_refusal wrapped "$folder/wrapped.gds" "${macros[@]}"
exit $failed
