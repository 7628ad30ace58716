#!/usr/bin/env bash
# Runs checks/reset_ack.tcl in the timer with the RESET_ACK_* settings of the
# environment and writes its output to LOG: checks/reset_ack.sh LOG
# Exits 1 unless the session ends in PASS with no message it does not know.
set -u
log=$1
sta=${STA:-sta}
if ! command -v "$sta" > /dev/null; then
  echo "reset_ack: FAIL no timer $sta" | tee "$log"
  exit 1
fi
"$sta" -no_init -no_splash -exit checks/reset_ack.tcl > "$log" 2>&1
status=$?
grep '^reset_ack: ' "$log"

# clk_core and clk_reg share no period, and their crossings are bounded
known='^Warning 1010: No common period was found between clocks clk_core and clk_reg\.$'
unknown=$(grep -v '^reset_ack: ' "$log" | grep -v -E "$known" | grep -v '^$')
if [ -n "$unknown" ]; then
  echo "reset_ack: FAIL unknown messages in $log:"
  echo "$unknown" | head -5 | sed 's/^/  | /'
  exit 1
fi
if [ $status -ne 0 ] || ! tail -1 "$log" | grep -q '^reset_ack: PASS$'; then
  exit 1
fi
