#!/bin/bash
# The 100th scan flop's SE is tied low, so it captures D while its chain shifts.
awk -v target=100 -v tie="1'b0" '
  /^[[:space:]]*SDFH[[:alnum:]]*_ASAP7_75t_[[:alnum:]]+[[:space:]]/ {
    count++
    if (count == target)
      active = 1
  }
  active && sub(/\.SE\([^()]*\)/, ".SE(" tie ")") {
    active = 0
    done = 1
  }
  { print }
  END { exit !done }
' "$1" > "$2"
