#!/usr/bin/env bash
set -uo pipefail
if [ $# -ne 3 ]; then
  echo "usage: flow/handoff.sh LAYOUT FOLDER MAKE_TARGET (LAYOUT without .odb, as build/ulrx/6_final)" >&2
  exit 2
fi
layout=$1
out=$2
builder=$3
name=$(basename "$out")

# INPUTS
# The views are written from the layout as it stands. Nothing here rebuilds it,
# so the hand-off holds the database that sign-off judged.
missing=""
for file in "$layout.odb" "$layout.gds" "$layout.v" "$layout"_pg.v; do
  if [ ! -s "$file" ]; then
    missing="$missing $file"
  fi
done
if [ -n "$missing" ]; then
  echo "handoff $name: missing or empty:$missing; 'make $builder' builds the layout" >&2
  exit 1
fi

work=build/handoff/work/$name
package=$work/package
rm -rf "$work"
mkdir -p "$package"

# The layout's views are written into a work folder and take the hand-off folder's
# place only when every step has passed.
fail() {
  echo "handoff $name: $1" >&2
  exit 1
}

check_output() {
  if [ ! -s "$1" ]; then
    fail "$1 is missing or empty"
  fi
}

# One openroad session a view. A tool error fails the step even where openroad
# still exits with 0.
run_view() {
  local log=$work/$1.log
  local view=$2
  shift 2
  env ULRX_HANDOFF_DB="$layout.odb" ULRX_HANDOFF_OUT="$view" "$@" \
    openroad -no_init -no_splash -exit flow/handoff.tcl > "$log" 2>&1
  local status=$?
  if [ "$status" -ne 0 ] || grep -q "^\[ERROR" "$log"; then
    grep "^\[ERROR" "$log" | head -5 >&2
    tail -5 "$log" >&2
    fail "$(basename "$view") failed, exit $status (see $log)"
  fi
  check_output "$view"
  printf "%-34s %12d bytes\n" "$(basename "$view")" "$(stat -c %s "$view")"
}

# GDS AND NETLIST
cp "$layout.gds" "$package/ulrx.gds"
check_output "$package/ulrx.gds"
cp "$layout.v" "$package/ulrx.v"
check_output "$package/ulrx.v"
cp "$layout"_pg.v "$package/ulrx_pg.v"
check_output "$package/ulrx_pg.v"

# SPEF BY EXTRACTION CORNER
for corner in ss tt ff; do
  rc=$(case $corner in ss) echo max ;; tt) echo nom ;; ff) echo min ;; esac)
  run_view "spef_$rc" "$package/ulrx_$rc.spef" ULRX_HANDOFF_STEP=spef ULRX_CORNER=$corner
done

# LEF ABSTRACT
run_view lef "$package/ulrx.lef" ULRX_HANDOFF_STEP=lef

# SDC BY MODE
for mode in func scan; do
  run_view "sdc_$mode" "$package/ulrx_$mode.sdc" ULRX_HANDOFF_STEP=sdc ULRX_MODE=$mode ULRX_CORNER=ss \
    ULRX_HANDOFF_SDC="constraints/ulrx_$mode.sdc constraints/ulrx_common.sdc"
done

# LIBERTY BY CORNER AND MODE
# write_timing_model counts the driving cell of the clock port into every arc, so
# the models are written from a copy of the constraints without set_driving_cell.
# The integrator's own drivers then add to the arcs at the chip level.
for mode in func scan; do
  model_sdc=""
  for file in "constraints/ulrx_$mode.sdc" constraints/ulrx_common.sdc; do
    if grep -q set_driving_cell "$file"; then
      copy=$work/model_$(basename "$file")
      grep -v "^[[:space:]]*set_driving_cell" "$file" > "$copy"
      if grep -q set_driving_cell "$copy"; then
        fail "$file sets a driving cell that the model copy cannot remove"
      fi
      model_sdc="$model_sdc $copy"
    else
      model_sdc="$model_sdc $file"
    fi
  done
  for corner in ss tt ff; do
    corner_name=$(case $corner in ss) echo ss_100C_1v60 ;; tt) echo tt_025C_1v80 ;; ff) echo ff_n40C_1v95 ;; esac)
    run_view "liberty_${mode}_$corner" "$package/ulrx_${mode}_$corner_name.lib" ULRX_HANDOFF_STEP=liberty \
      ULRX_MODE=$mode ULRX_CORNER=$corner ULRX_HANDOFF_SDC="${model_sdc# }"
  done
  # Each model comes from a session with its one corner loaded. The check fails the
  # hand-off if a model's clock-to-output or clock-tree arcs are not slower at ss
  # than at tt, and at tt than at ff, as they would be if a faster model had been
  # written with a slower corner's delays.
  python3 flow/check_models.py "$package/ulrx_${mode}_ss_100C_1v60.lib" \
    "$package/ulrx_${mode}_tt_025C_1v80.lib" "$package/ulrx_${mode}_ff_n40C_1v95.lib" \
    > "$work/check_models_$mode.log" 2>&1
  status=$?
  cat "$work/check_models_$mode.log"
  if [ "$status" -ne 0 ]; then
    fail "the $mode models are out of corner order (see $work/check_models_$mode.log)"
  fi
done

rm -rf "$out"
mkdir -p "$(dirname "$out")"
mv "$package" "$out"
echo "handoff $name: $(ls "$out" | wc -l) files in $out from $layout.odb"
