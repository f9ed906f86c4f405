#!/bin/bash
# Builds and runs the engine unit harnesses; prints one line per run and a closing count.
set -u
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=${ENGINE_BUILD:-$ROOT/build/engine}
HERE=$ROOT/tests/units/engine
SOURCES=${UNIT_RTL:-$ROOT/rtl}
RTL="$SOURCES/hog_pkg.sv $SOURCES/hog_clock_gate.sv $SOURCES/hog_sram_512x64.sv
     $SOURCES/hog_rsqrt.sv $SOURCES/hog_normalizer.sv $SOURCES/hog_operand_rf.sv
     $SOURCES/hog_column.sv $SOURCES/hog_weight_mem.sv $SOURCES/hog_sequencer.sv
     $SOURCES/hog_detect.sv"
MODELS="$HERE/models/sg13g2_slgcp_1.sv $HERE/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"
passed=0
failed=0

build() {
  local name=$1 top=$2 bench=$3 columns=$4
  local dir=$OUT/obj_$name
  if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
        --build-jobs 4 -GNUM_COLUMNS="$columns" --top-module "$top" -Mdir "$dir" \
        $RTL $MODELS "$bench" > "$OUT/build_$name.log" 2>&1; then
    echo "build $name: FAIL (see $OUT/build_$name.log)"
    tail -n 15 "$OUT/build_$name.log"
    return 1
  fi
}

vectors() {
  local case=$1
  python3 "$HERE/make_vectors.py" "$ROOT/tests/cases/$case" "$OUT/vectors/$case" > /dev/null
}

run() {
  local label=$1 binary=$2
  shift 2
  local log=$OUT/run_$label.log
  if timeout 1800 "$binary" "$@" > "$log" 2>&1 && grep -q "PASS$" "$log" && ! grep -qE "FAIL|%Error|Assertion failed" "$log"; then
    echo "$label: pass"
    passed=$((passed + 1))
  else
    echo "$label: FAIL (see $log)"
    failed=$((failed + 1))
  fi
}

mkdir -p "$OUT"
for case in oct2_single oct2_pair oct2_oct1 rows_bad oct0_short oct1_short vga vga_thresh; do
  vectors $case || { echo "vectors $case: FAIL"; failed=$((failed + 1)); }
done

for columns in ${ENGINE_COLUMNS:-4 5 6}; do
  if build engine_n$columns engine_tb "$HERE/engine_tb.sv" "$columns"; then
    binary=$OUT/obj_engine_n$columns/Vengine_tb
    for case in ${ENGINE_CASES:-oct2_single oct2_pair oct2_oct1 rows_bad oct1_short}; do
      run "n${columns}_$case" "$binary" +vectors="$OUT/vectors/$case" +seed=1
    done
    if [ -z "${ENGINE_CASES:-}" ]; then
      # Every full group of an item takes 1,760 cycles and one or two stalls at each of its
      # 11 block-row changes. The case gives 130 such groups at six columns in about a second.
      run n${columns}_rate_oct1_short "$binary" +vectors="$OUT/vectors/oct1_short" +seed=1 \
        +group_cycles_min=1760 +group_cycles_max=1782 +groups_min=4
    fi
    if [ "$columns" -le 5 ] && [ -z "${ENGINE_CASES:-}" ]; then
      # held fetches and records, pauses of ctl_run, a drain and clear part way, fast rings
      run n${columns}_stall_oct2_oct1 "$binary" +vectors="$OUT/vectors/oct2_oct1" +seed=2 +fetch_hold=30 +det_hold=60
      run n${columns}_pause_oct2_pair "$binary" +vectors="$OUT/vectors/oct2_pair" +seed=3 +run_gap=5000 +det_hold=90
      run n${columns}_clear_oct2_oct1 "$binary" +vectors="$OUT/vectors/oct2_oct1" +seed=4 +clear_at=30000
      run n${columns}_fast_oct1_short "$binary" +vectors="$OUT/vectors/oct1_short" +seed=5 +row_cycles=0
      # Scale 1 and 2 rows arrive far slower than scale 0 rows, so their items wait for their own rings
      # while the scale-0 ring is full. At the top level the resampler always finishes first.
      run n${columns}_slow_scales_oct2_oct1 "$binary" +vectors="$OUT/vectors/oct2_oct1" +seed=7 +row_cycles=0 \
        +resampled_row_cycles=60000
      # one full frame, 2.9 million cycles at five columns and 3.7 million at four
      run n${columns}_vga "$binary" +vectors="$OUT/vectors/vga" +seed=6
    fi
  else
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
