#!/bin/sh
# Mask comparison of an A0 GDS against its faulty copies
# usage: run_cases.sh A0.gds WORK_DIR
set -u
gds=$1
work=$2
python=${KLAYOUT_PYTHON:-${PYTHON_EXE:-python3}}
here=$(dirname "$0")
compare="$python $here/../../../scripts/compare_masks.py --threads ${MASKS_THREADS:-2}"

test -f "$gds" || { echo "run_cases: no GDS $gds"; exit 1; }
mkdir -p "$work"
$python "$here/make_cases.py" "$gds" "$work" || { echo "run_cases: the cases were not written"; exit 1; }

misses=0

# expect: name, exit code it must give, arguments
expect() {
  name=$1 wanted=$2
  shift 2
  start=$(date +%s)
  $compare "$@" > "$work/$name.log" 2>&1
  status=$?
  grep -E 'DIFFER|^MASKS|^compare_masks' "$work/$name.log" | head -n 8
  if [ "$status" -eq "$wanted" ]; then
    echo "$name: exit $status as expected ($(( $(date +%s) - start )) s)"
  else
    echo "$name: exit $status, expected $wanted, log in $work/$name.log"
    misses=$((misses + 1))
  fi
}

expect same              0 "$gds" "$gds"
expect m1_moved          1 "$gds" "$work/m1_moved.gds"
expect cell_shifted      1 "$gds" "$work/cell_shifted.gds"
expect black_box_shifted 1 "$gds" "$work/black_box_shifted.gds"
expect m2_moved          0 "$gds" "$work/m2_moved.gds"
expect small_twice       1 "$work/small.gds" "$work/small_twice.gds"
expect small_extra_layer 1 "$work/small.gds" "$work/small_extra_layer.gds"

# A comparison that can't be made must not pass
expect m2_only           2 "$work/m2_only.gds" "$work/m2_only.gds"
expect cut_off           2 "$gds" "$work/cut_off.gds"
expect no_top            2 --top no_such_cell "$gds" "$gds"

if [ "$misses" -ne 0 ]; then
  echo "mask cases: $misses missed, the copies stay in $work"
  exit 1
fi
rm -f "$work"/*.gds
echo "mask cases: all as expected"
