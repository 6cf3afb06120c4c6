#!/bin/sh
# Unit tests of the register file, synchronizers, clock gate and SRAM wrappers (Icarus)
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
out="$root/build/rtl_io/unit"
cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
mkdir -p "$out"
cd "$root"

# The kit's own models of its cells; its sequential file takes the primitives from the other
kit="$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
for file in $kit; do
  if [ ! -f "$file" ]; then
    echo "FAIL: missing kit model $file"
    exit 1
  fi
done

failed=0

run() {
  name=$1
  shift
  if ! grep -q "^PASS" "$out/$name.log"; then
    echo "FAIL $name (see $out/$name.log)"
    failed=1
  else
    grep "^PASS" "$out/$name.log"
  fi
}

build() {
  image=$1
  shift
  if ! iverilog -g2005 -o "$out/$image.vvp" "$@" $kit > "$out/$image.build.log" 2>&1; then
    echo "FAIL build of $image (see $out/$image.build.log)"
    exit 1
  fi
}

build cells tests/unit/io/rtu_io_cells_tb.v rtl/rtu_sync.v rtl/rtu_reset_sync.v rtl/rtu_clock_gate.v \
  rtl/rtu_sram_64x256.v rtl/rtu_sram_256x128.v rtl/rtu_sram_64x28.v \
  tb/fakeram7_64x256.v tb/fakeram_256x128.v tb/fakeram7_64x28.v
build apb tests/unit/io/rtu_apb_regs_tb.v rtl/rtu_apb_regs.v rtl/rtu_sync.v rtl/rtu_reset_sync.v rtl/rtu_clock_gate.v

vvp -n "$out/cells.vvp" > "$out/cells.log" 2>&1
run cells

# Clock periods and offsets in ps, chosen so that the phase of the two clocks drifts through every
# alignment. The last pair runs core_clk slower than apb_clk, so that the handshake is shown not to
# rely on the clock ratio.
index=0
for clocks in "1111 5003 0 1" "1111 4997 333 2" "1111 5000 777 3" "1109 5011 50 4" "1113 4989 901 5" "1111 5021 555 6" "20011 5003 123 7"; do
  set -- $clocks
  index=$((index + 1))
  vvp -n "$out/apb.vvp" +core_period=$1 +apb_period=$2 +core_offset=$3 +seed=$4 > "$out/apb_$index.log" 2>&1
  run apb_$index
done

if [ $failed -ne 0 ]; then
  echo "UNIT TESTS FAILED"
  exit 1
fi
echo "UNIT TESTS PASSED"
