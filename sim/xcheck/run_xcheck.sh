#!/bin/bash
# Four-state reset simulation of the RTL
# run_xcheck.sh FOLDER SOURCE...
set -u
folder=$1
shift
mkdir -p "$folder"

if ! iverilog -g2012 -o "$folder/xcheck.vvp" -s xcheck_tb sim/xcheck/xcheck_tb.sv "$@" > "$folder/compile.log" 2>&1; then
  tail -20 "$folder/compile.log"
  echo "FAIL xcheck: compile"
  exit 1
fi

timeout "${TIMEOUT:-900}" vvp -n "$folder/xcheck.vvp" > "$folder/xcheck.log" 2>&1
status=$?
grep -v '\$finish called' "$folder/xcheck.log"
if [ $status -ne 0 ]; then
  echo "FAIL xcheck: simulation stopped"
  exit 1
fi
grep -q '^PASS xcheck' "$folder/xcheck.log"
