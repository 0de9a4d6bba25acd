#!/usr/bin/env bash
# Overlap of the scan_en windows that scan_en_window.tcl found at each corner
# Each log must hold one open and one close figure. The window common to all
# corners opens at the latest open and closes at the earliest close, and
# the check fails when it is empty or a log lacks its figures.

set -u
if [ $# -eq 0 ]; then
  echo "scan_en window: FAIL: no corner logs given"
  exit 1
fi
open=""
close=""
for log in "$@"; do
  if [ ! -r "$log" ]; then
    echo "scan_en window: FAIL: no log $log"
    exit 1
  fi
  corner_open=$(sed -n 's/^FIGURE scan_en_window_[a-z]*_open_ps \(-\{0,1\}[0-9][0-9.]*\)$/\1/p' "$log")
  corner_close=$(sed -n 's/^FIGURE scan_en_window_[a-z]*_close_ps \(-\{0,1\}[0-9][0-9.]*\)$/\1/p' "$log")
  if [ "$(echo "$corner_open" | wc -w)" -ne 1 ] || [ "$(echo "$corner_close" | wc -w)" -ne 1 ]; then
    echo "scan_en window: FAIL: $log does not hold one open and one close figure"
    exit 1
  fi
  if [ -z "$open" ] || awk "BEGIN { exit !($corner_open > $open) }"; then
    open=$corner_open
  fi
  if [ -z "$close" ] || awk "BEGIN { exit !($corner_close < $close) }"; then
    close=$corner_close
  fi
done
echo "FIGURE scan_en_window_open_ps $open"
echo "FIGURE scan_en_window_close_ps $close"
if awk "BEGIN { exit !($close > $open) }"; then
  echo "scan_en window: PASS: at every corner scan_en may change from $open ps to $close ps after test_phase3's edge"
else
  echo "scan_en window: FAIL: the corners' windows do not overlap ($open ps to $close ps)"
  exit 1
fi
