#!/bin/sh
# Unit tests of the triangle intersector and its FP units against the model
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/rtl_tri/unit}
here=$root/tests/unit/tri
rtl=$root/rtl
jobs=${JOBS:-2}

mkdir -p "$build"
python3 "$root/model/gen_fp_vectors.py" "$build/vectors" --count "${FP_COUNT:-20000}"

fp_files="$rtl/rtu_fp_lzc.v $rtl/rtu_fp_compound_add.v $rtl/rtu_clock_gate.v $here/icg_model.v"
failed=0

run_bench() {
  top=$1
  shift
  rm -rf "$build/$top"
  verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$top" -Mdir "$build/$top" "$here/$top.v" "$@" > "$build/$top.build.log" 2>&1 || {
    echo "FAIL $top: build, see $build/$top.build.log"
    failed=1
    return
  }
  (cd "$build/vectors" && "$build/$top/V$top") > "$build/$top.log" 2>&1 || true
  grep -E "^(PASS|FAIL|FIGURE)" "$build/$top.log" | head -n 20 || true
  if ! grep -q "^PASS" "$build/$top.log" || grep -q "^FAIL" "$build/$top.log"; then
    failed=1
  fi
}

run_bench tb_fp_add $rtl/rtu_fp_add.v $fp_files
run_bench tb_fp_fma $rtl/rtu_fp_fma.v $fp_files
run_bench tb_fp_div $rtl/rtu_fp_div.v $fp_files

python3 "$here/gen_tri_jobs.py" "$build/vectors/jobs.txt" --count "${JOB_COUNT:-600}"
python3 "$here/gen_tri_jobs.py" "$build/vectors/single.txt" --count 1 --triangles 1 --seed 3
python3 "$here/gen_tri_jobs.py" "$build/vectors/stream.txt" --count 24 --triangles 8 --seed 5
run_bench tb_tri_isect $rtl/rtu_tri_isect.v $rtl/rtu_tri_check.v $rtl/rtu_fp_add.v $rtl/rtu_fp_fma.v $rtl/rtu_fp_div.v $fp_files

if [ $failed -ne 0 ]; then
  echo "FAIL tests/unit/tri"
  exit 1
fi
echo "PASS tests/unit/tri"
