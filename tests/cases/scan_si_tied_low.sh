#!/bin/bash
# The 100th scan flop's SI is tied low, which cuts its chain in two.
awk -v target=100 -v tie="1'b0" '
  /^[[:space:]]*SDFH[[:alnum:]]*_ASAP7_75t_[[:alnum:]]+[[:space:]]/ {
    count++
    if (count == target)
      active = 1
  }
  active && sub(/\.SI\([^()]*\)/, ".SI(" tie ")") {
    active = 0
    done = 1
  }
  { print }
  END { exit !done }
' "$1" > "$2"
