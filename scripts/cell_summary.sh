#!/bin/sh
set -eu

# Reads a flat cell usage table (count, area, cell) and sums it by kind and
# threshold. Threshold shares count standard cells only.
awk '
  $3 ~ /_ASAP7_75t_/ {
    split($3, part, "_ASAP7_75t_")
    vt[part[2]] += $1
    cells += $1
    area += $2
    if ($3 ~ /^(DFF|SDF)/) { flops += $1 }
    next
  }
  $3 ~ /^fake/ { macros += $1; macro_area += $2 }
  END {
    printf "standard cells  %d\n", cells
    printf "flops           %d\n", flops
    printf "cell area       %.1f um2\n", area
    printf "macros          %d\n", macros
    printf "macro area      %.1f um2\n", macro_area
    printf "LVT             %.1f %%\n", 100 * vt["L"] / cells
    printf "RVT             %.1f %%\n", 100 * vt["R"] / cells
    printf "SLVT            %.1f %%\n", 100 * vt["SL"] / cells
  }
' "$1"
