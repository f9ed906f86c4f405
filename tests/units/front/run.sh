#!/usr/bin/env bash
# Builds and runs the front-end and control unit tests with Verilator.
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${FRONT_BUILD:-$root/build/front}
mkdir -p "$build"

rtl=${UNIT_RTL:-$root/rtl}
models="$here/RM_IHPSG13_1P_512x64_c2_bm_bist.sv $here/sg13g2_slgcp_1.sv"
passed=0
failed=0

build_bench() {
  local top=$1
  shift
  echo "build $top"
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
      --top-module "$top" --Mdir "$build/$top" -o "$top" "$@" > "$build/$top.build.log" 2>&1; then
    echo "FAIL build $top (see $build/$top.build.log)"
    tail -n 15 "$build/$top.build.log"
    failed=$((failed + 1))
    return 1
  fi
}

# FRONT_RUNS limits the runs to the listed names, such as "tb_front.clear.1".
wanted() {
  [ -z "${FRONT_RUNS:-}" ] || [[ " $FRONT_RUNS " == *" $1"[.\ ]* ]]
}

run_bench() {
  local top=$1
  local name=$2
  shift 2
  local log="$build/$top.$name.log"
  wanted "$top.$name" || return 0
  if [ ! -x "$build/$top/$top" ]; then
    echo "FAIL $top $name (not built)"
    failed=$((failed + 1))
    return
  fi
  timeout 900 "$build/$top/$top" "$@" > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && grep -q "^TEST PASS" "$log" && ! grep -q "TEST FAIL\|%Error" "$log"; then
    echo "pass $top $name: $(grep -v '^TEST\|^- ' "$log" | tail -n 1)"
    passed=$((passed + 1))
  else
    echo "FAIL $top $name (status $status, see $log)"
    grep "%Error\|TEST FAIL" "$log" | head -n 5
    failed=$((failed + 1))
  fi
}

front_files="$rtl/hog_pkg.sv $rtl/hog_sync.sv $rtl/hog_sram_512x64.sv $rtl/hog_clock_gate.sv $models \
  $rtl/hog_input.sv $rtl/hog_feature_plane.sv $rtl/hog_resampler.sv $here/tb_front.sv"
control_files="$rtl/hog_pkg.sv $rtl/hog_sync.sv $rtl/hog_reset_sync.sv $rtl/hog_clock_gate.sv $models $rtl/hog_ahb_slave.sv \
  $rtl/hog_regs.sv $here/tb_control.sv"

if wanted tb_front && build_bench tb_front $front_files; then
  for seed in 1 2 3; do
    run_bench tb_front "rules.$seed" +test=rules +seed=$seed
  done
  run_bench tb_front frames.1 +test=frames +seed=1
  for seed in 1 2; do
    run_bench tb_front "clear.$seed" +test=clear +seed=$seed
  done
  for test in cell_clear cell_reset; do
    for seed in 1 2; do
      run_bench tb_front "$test.$seed" +test=$test +seed=$seed
    done
  done
  for seed in 1 2; do
    wanted "tb_front.model.$seed" || continue
    vectors="$build/vectors.$seed"
    if python3 "$here/model_vectors.py" --out "$vectors" --seed $seed > "$build/vectors.$seed.log" 2>&1; then
      run_bench tb_front "model.$seed" +test=model +seed=$seed +vectors="$vectors"
    else
      echo "FAIL tb_front model.$seed (vectors, see $build/vectors.$seed.log)"
      failed=$((failed + 1))
    fi
  done
fi

# Every flop starts random, so the first reset is taken from an arbitrary state.
if wanted tb_control && build_bench tb_control --x-assign unique --x-initial unique $control_files; then
  for test in registers errors drain hreset hreset_queued core_reset both_resets; do
    for seed in 1 2; do
      run_bench tb_control "$test.$seed" +test=$test +seed=$seed +verilator+rand+reset+2 \
        +verilator+seed+$seed
    done
  done
  for seed in 1 2 3; do
    run_bench tb_control "reset_release.$seed" +test=reset_release +seed=$seed +verilator+rand+reset+2 \
      +verilator+seed+$seed
  done
fi

if [ $((passed + failed)) -eq 0 ]; then
  echo "FAIL no run matches FRONT_RUNS"
  failed=1
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
