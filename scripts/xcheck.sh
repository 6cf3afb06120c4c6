#!/bin/sh
# Four-state reset check of the RTL top on Icarus; exits nonzero on any failure
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out="${OUT:-$root/build/xcheck}"
rtl="${RTL_DIR:-$root/rtl}"
cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
iverilog=/usr/local/bin/iverilog
vvp=/usr/local/bin/vvp
cd "$root"

stop() {
  echo "xcheck: FAIL $1"
  echo "xcheck: 0 passed, 1 failed"
  exit 1
}

for tool in $iverilog $vvp; do
  command -v $tool > /dev/null || stop "$tool not found"
done
mkdir -p "$out" || stop "cannot create $out"

# Every module sits in a file of its own name, so Icarus takes the RTL and our macro models from
# their folders as libraries. The kit's clock-gate model needs the latch primitive of the other file.
kit="$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
for file in tests/xcheck/xcheck_tb.v "$rtl/paju_rtu.v" tb/fakeram7_64x256.v tb/fakeram_256x128.v \
    tb/fakeram7_64x28.v $kit; do
  [ -f "$file" ] || stop "missing $file"
done

if ! $iverilog -g2012 -o "$out/xcheck.vvp" -s xcheck_tb -y "$rtl" -y tb -Y .v tests/xcheck/xcheck_tb.v $kit \
    > "$out/build.log" 2>&1; then
  grep -i error "$out/build.log" | head -5
  stop "Icarus build (see $out/build.log)"
fi

timeout 120 $vvp -n "$out/xcheck.vvp" > "$out/run.log" 2>&1
status=$?
grep "^xcheck:" "$out/run.log"
[ $status -eq 0 ] || stop "simulation ended with status $status (see $out/run.log)"

# The bench's own closing line decides, and it must be there
summary=$(grep "^xcheck: [0-9]* passed, [0-9]* failed$" "$out/run.log" | tail -1)
[ -n "$summary" ] || stop "no closing line in $out/run.log"
passed=$(echo "$summary" | awk '{print $2}')
failed=$(echo "$summary" | awk '{print $4}')
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ] || exit 1
