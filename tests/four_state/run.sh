#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/four_state}
mkdir -p "$build"

if ! iverilog -g2012 -s fpc_x_tb -o "$build/fpc_x_tb.vvp" \
  $(find "$root/rtl" -name '*.sv' | sort) "$root"/tb/models/*.sv "$root/tb/fpc_x_tb.sv" \
  > "$build/compile.log" 2>&1; then
  grep -v -e '^.*: sorry: ' -e '^.*: warning: ' "$build/compile.log"
  echo "0 passed, 1 failed"
  exit 1
fi

vvp -n "$build/fpc_x_tb.vvp" > "$build/fpc_x_tb.log" 2>&1
status=$?
cat "$build/fpc_x_tb.log"
[ "$status" -eq 0 ] || exit 1
[ "$(tail -n 1 "$build/fpc_x_tb.log")" = "1 passed, 0 failed" ]
