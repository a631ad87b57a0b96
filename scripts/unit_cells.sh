#!/bin/sh
# Cells of a flat netlist by unit, the first part of each instance name, and
# the share of SLVT cells.
awk '
  $1 ~ /_ASAP7_75t_|^fakeram/ && $3 == "(" {
    name = $2
    sub(/^\\/, "", name)
    unit = name
    if (index(name, ".") > 0) { unit = substr(name, 1, index(name, ".") - 1) } else { unit = "(top)" }
    count[unit]++
    total++
    if ($1 ~ /_SL$/) slvt++
  }
  END {
    printf "%-16s %8s %7s\n", "unit", "cells", "share"
    for (unit in count) printf "%-16s %8d %6.1f%%\n", unit, count[unit], 100 * count[unit] / total | "sort -k2 -nr"
    close("sort -k2 -nr")
    printf "%-16s %8d\n", "total", total
    printf "%-16s %8d %6.1f%%\n", "SLVT cells", slvt, 100 * slvt / total
  }' "$1"
