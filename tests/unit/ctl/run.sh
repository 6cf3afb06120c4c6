#!/bin/sh
# Unit tests of the loop control units (Icarus); exits nonzero on any failure
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
out="${UNIT_OUT:-$root/build/unit/ctl}"
cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
mkdir -p "$out"
cd "$root"

# the kit's own models of the clock-gating cell and the primitives it uses
kit="$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
for file in $kit; do
  if [ ! -f "$file" ]; then
    echo "FAIL: missing kit model $file"
    exit 1
  fi
done

macros="tb/fakeram7_64x256.v tb/fakeram_256x128.v tb/fakeram7_64x28.v"
wrappers="rtl/rtu_clock_gate.v rtl/rtu_sync.v rtl/rtu_reset_sync.v rtl/rtu_sram_64x256.v rtl/rtu_sram_256x128.v rtl/rtu_sram_64x28.v"
control="rtl/rtu_scheduler.v rtl/rtu_sched_slot.v rtl/rtu_pick8.v rtl/rtu_first64.v rtl/rtu_add32.v rtl/rtu_stack.v rtl/rtu_stack_bank.v rtl/rtu_stack_push.v rtl/rtu_node_cache.v rtl/rtu_miss_table.v rtl/rtu_fetch.v rtl/rtu_ray_store.v rtl/rtu_intake.v rtl/rtu_hit_out.v"
standins="tests/unit/ctl/node_test_standin.v tests/unit/ctl/tri_isect_standin.v"

failed=0

build() {
  image=$1
  shift
  if ! iverilog -g2005 -o "$out/$image.vvp" "$@" $kit > "$out/$image.build.log" 2>&1; then
    echo "FAIL build of $image (see $out/$image.build.log)"
    exit 1
  fi
}

run() {
  name=$1
  shift
  timeout 1200 vvp -n "$@" > "$out/$name.log" 2>&1
  if grep -q "^PASS" "$out/$name.log" && ! grep -q "FAIL" "$out/$name.log"; then
    grep "^PASS" "$out/$name.log"
  else
    echo "FAIL $name (see $out/$name.log)"
    failed=1
  fi
}

build push tests/unit/ctl/tb_push.v rtl/rtu_stack_push.v
build bank tests/unit/ctl/tb_bank.v rtl/rtu_stack_bank.v rtl/rtu_clock_gate.v rtl/rtu_sram_256x128.v tb/fakeram_256x128.v
build cache tests/unit/ctl/tb_cache.v $control $wrappers $macros
build fetch tests/unit/ctl/tb_fetch.v $control $wrappers $macros
build pick tests/unit/ctl/tb_pick.v $control $wrappers $macros
build loop tests/unit/ctl/tb_loop.v rtl/paju_rtu.v rtl/rtu_apb_regs.v $control $wrappers $macros $standins

run push "$out/push.vvp"
run bank "$out/bank.vvp"
run cache "$out/cache.vvp"
run fetch "$out/fetch.vvp"
run pick "$out/pick.vvp"
for test in basic flush reset both; do
  run loop_$test "$out/loop.vvp" +test=$test +seed=7
done

# node rate with 24 rays resident: a slow intersector keeps about 10 of them on leaf work, and a
# slower one leaves so few node-ready rays that some slots find none, which is no fault of the loop
run loop_rate "$out/loop.vvp" +test=rate +seed=7 +tri_delay=62
run loop_rate_parked "$out/loop.vvp" +test=rate +seed=7 +tri_delay=66 +leaf_bound
run loop_seed2 "$out/loop.vvp" +test=basic +seed=2

if [ $failed -ne 0 ]; then
  echo "UNIT TESTS FAILED"
  exit 1
fi
echo "UNIT TESTS PASSED"
