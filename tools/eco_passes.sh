#!/bin/sh
# The routed stage in passes: each pass exports its input layout, extracts it
# at the slow, typical and fast corners with OpenROAD's extractor (the one that
# sign-off runs; laypnr's own read clock branches up to 44 ps apart from it,
# runs/clock_tree_3_1.rst), and runs flow/eco_hold.tcl in laypnr: clock trim,
# hold repair at its margin, legalization, routing of the changed nets and the
# antenna cure. A pass whose trim moved nothing ends the loop, at most
# ECO_PASSES passes, of which the last only measures the tree, so the stage
# ends on a layout that the trim measured. The last written layout is then
# extracted once more and held to the trim's last measure by
# flow/check_trim.tcl.
#
# Environment: ECO_DIR, ROUTED (input database), OUT (final database),
# FLOW_DIR, LEFS, RULES, LIBS_SLOW, LIBS_TYP, LIBS_FAST, PLATFORM_DIR, SDC,
# THREADS, TRIM_LIMIT (ns), ECO_PASSES (most passes).
set -e
TIMER="laypnr -threads $THREADS -exit"
EXTRACTOR="openroad -no_splash -no_init -threads $THREADS -exit"

# Extraction of one pass folder's database at the three corners
extract() {
  dir=$1
  (cd "$dir" && ODB="$dir/layout.odb" laypnr -exit "$FLOW_DIR/export.tcl" > export.log 2>&1) \
    || { tail -20 "$dir/export.log"; exit 1; }
  top=$(basename "$(ls "$dir"/*.def)" .def)
  for corner in slow typ fast; do
    case $corner in slow) scale=1.12;; typ) scale=1;; fast) scale=0.88;; esac
    (cd "$dir" && LEFS="$LEFS" DEF="$dir/$top.def" RULES="$RULES" SPEF="$dir/routed_$corner.spef" C_SCALE=$scale \
      $EXTRACTOR "$FLOW_DIR/extract.tcl" > "extract_$corner.log" 2>&1) &
  done
  wait
  for corner in slow typ fast; do
    test -s "$dir/routed_$corner.spef" || { tail -20 "$dir/extract_$corner.log"; echo "eco_passes: no $corner extraction in $dir"; exit 1; }
  done
}

mkdir -p "$ECO_DIR/pass_0"
cp "$ROUTED" "$ECO_DIR/pass_0/layout.odb"
extract "$ECO_DIR/pass_0"
pass=0
while [ $pass -lt "$ECO_PASSES" ]; do
  previous=$ECO_DIR/pass_$pass
  pass=$((pass + 1))
  here=$ECO_DIR/pass_$pass
  mkdir -p "$here"
  measure=0
  [ $pass -lt "$ECO_PASSES" ] || measure=1
  (cd "$here" && LIBS_SLOW="$LIBS_SLOW" LIBS_TYP="$LIBS_TYP" LIBS_FAST="$LIBS_FAST" PLATFORM_DIR="$PLATFORM_DIR" \
    ODB="$previous/layout.odb" SDC="$SDC" TRIM_PASS=$pass TRIM_MEASURE_ONLY=$measure \
    SPEF_SLOW="$previous/routed_slow.spef" SPEF_TYP="$previous/routed_typ.spef" SPEF_FAST="$previous/routed_fast.spef" \
    DRC_REPORT="$here/drc.rpt" OUT="$here/layout.odb" \
    $TIMER "$FLOW_DIR/eco_hold.tcl" > eco.log 2>&1) || { tail -20 "$here/eco.log"; exit 1; }
  grep -E "^(eco|clock_trim: (before|after|last))" "$here/eco.log" | sed "s/^/pass $pass: /"
  moves=$(sed -n 's/^clock_trim: last .* moves \([0-9]*\)$/\1/p' "$here/eco.log")
  test -n "$moves" || { echo "eco_passes: pass $pass printed no trim figures"; exit 1; }
  extract "$here"
  if [ "$moves" -eq 0 ]; then
    break
  fi
done

# The written layout against the trim's last measure
last=$(sed -n 's/^clock_trim: last \(.*\) moves [0-9]*$/\1/p' "$here/eco.log" \
  | awk '{print $1, $2, $3, $4, $5, $6, $7, $8, $9}')
(cd "$ECO_DIR" && LIBS_SLOW="$LIBS_SLOW" LIBS_TYP="$LIBS_TYP" LIBS_FAST="$LIBS_FAST" PLATFORM_DIR="$PLATFORM_DIR" \
  ODB="$here/layout.odb" SDC="$SDC" LAST="$last" LIMIT="$TRIM_LIMIT" \
  SPEF_SLOW="$here/routed_slow.spef" SPEF_TYP="$here/routed_typ.spef" SPEF_FAST="$here/routed_fast.spef" \
  $TIMER "$FLOW_DIR/check_trim.tcl" > check_trim.log 2>&1) || { tail -20 "$ECO_DIR/check_trim.log"; exit 1; }
grep -E "^trim_check" "$ECO_DIR/check_trim.log"
echo "eco_passes: $pass passes"
cp "$here/layout.odb" "$OUT"
