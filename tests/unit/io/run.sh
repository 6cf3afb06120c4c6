#!/bin/sh
# Unit tests of the register file, synchronizers, clock gate and SRAM wrappers, on Icarus and Verilator
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
out="${OUT:-$root/build/unit/io}"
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
for tool in iverilog vvp verilator; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done

cells_files="tests/unit/io/rtu_io_cells_tb.v rtl/rtu_sync.v rtl/rtu_reset_sync.v rtl/rtu_clock_gate.v
  rtl/rtu_sram_64x256.v rtl/rtu_sram_256x128.v rtl/rtu_sram_64x28.v
  tb/fakeram7_64x256.v tb/fakeram_256x128.v tb/fakeram7_64x28.v"
apb_files="tests/unit/io/rtu_apb_regs_tb.v rtl/rtu_apb_regs.v rtl/rtu_sync.v rtl/rtu_reset_sync.v rtl/rtu_clock_gate.v"

# Clock periods and offsets in ps, chosen so that the phase of the two clocks drifts through every
# alignment. The last four sets run core_clk at 3, 7, 10 and 20 ns, so that the handshake and the
# order of a write against the next access are shown not to rely on the clock ratio. The 3, 7 and
# 10 ns sets put some rising edges of both clocks at the same instant.
clock_sets="1111:5003:0:1 1111:4997:333:2 1111:5000:777:3 1109:5011:50:4 1113:4989:901:5 1111:5021:555:6
  3000:5000:999:8 7000:5000:3999:9 10000:5000:2499:10 20011:5003:123:7"

failed=0

verdict() {
  if grep -q "^PASS" "$out/$1.log" && ! grep -q "^FAIL" "$out/$1.log"; then
    echo "$(grep "^PASS" "$out/$1.log") [$2]"
  else
    echo "FAIL $1 (see $out/$1.log)"
    failed=1
  fi
}

build_icarus() {
  image=$1
  shift
  if ! iverilog -g2005 -o "$out/$image.vvp" "$@" $kit > "$out/$image.build.log" 2>&1; then
    echo "FAIL Icarus build of $image (see $out/$image.build.log)"
    exit 1
  fi
}

build_verilator() {
  image=$1
  top=$2
  shift 2
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module "$top" \
      -Mdir "$out/$image" "$@" $kit > "$out/$image.build.log" 2>&1; then
    echo "FAIL Verilator build of $image (see $out/$image.build.log)"
    exit 1
  fi
}

build_icarus cells $cells_files
build_icarus apb $apb_files
build_verilator cells_vl rtu_io_cells_tb $cells_files
build_verilator apb_vl rtu_apb_regs_tb $apb_files

vvp -n "$out/cells.vvp" > "$out/cells.log" 2>&1
verdict cells Icarus
"$out/cells_vl/Vrtu_io_cells_tb" > "$out/cells_vl.log" 2>&1
verdict cells_vl Verilator

index=0
for clocks in $clock_sets; do
  index=$((index + 1))
  args=$(echo "$clocks" | awk -F: '{printf "+core_period=%s +apb_period=%s +core_offset=%s +seed=%s", $1, $2, $3, $4}')
  vvp -n "$out/apb.vvp" $args > "$out/apb_$index.log" 2>&1
  verdict apb_$index Icarus
  "$out/apb_vl/Vrtu_apb_regs_tb" $args > "$out/apb_vl_$index.log" 2>&1
  verdict apb_vl_$index Verilator
done

if [ $failed -ne 0 ]; then
  echo "UNIT TESTS FAILED"
  exit 1
fi
echo "UNIT TESTS PASSED"
