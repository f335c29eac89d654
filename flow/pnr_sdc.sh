#!/usr/bin/env bash
# Layout constraints of the 1.2 top, written from its sign-off constraints
# usage: flow/pnr_sdc.sh SIGNOFF_SDC OUT
#
# The 1.2 top was placed, clocked and routed with no setup uncertainty at
# the slices' clock pins: its constraints then gave those pins their own
# hold uncertainty alone, which takes the place of the clock's 28 ps for
# setup as well. Its layout stages (flow/pnr.mk) keep that, so that the
# top rebuilds to its released layout, on which revision 0xCE02, 1.3.2 and
# 1.4 are built. The copy differs from the sign-off constraints in that
# one line, set to 0; sign-off and the project's own timing checks read
# the sign-off constraints, with the 28 ps.
set -euo pipefail

[ $# -eq 2 ] || { echo "usage: flow/pnr_sdc.sh SIGNOFF_SDC OUT" >&2; exit 2; }
sdc=$1
out=$2
[ -f "$sdc" ] || { echo "pnr_sdc: $sdc is missing" >&2; exit 1; }

line='set_clock_uncertainty -setup 28 [get_pins u_slice*/core_clk]'
count=$(grep -cxF -- "$line" "$sdc" || true)
if [ "$count" != 1 ]; then
  echo "pnr_sdc: $sdc has the line '$line' $count times, not once" >&2
  exit 1
fi

mkdir -p "$(dirname "$out")"
{
  echo "# Written by flow/pnr_sdc.sh from $sdc: the slices' clock pins get no setup uncertainty"
  while IFS= read -r text || [ -n "$text" ]; do
    if [ "$text" = "$line" ]; then
      echo 'set_clock_uncertainty -setup 0 [get_pins u_slice*/core_clk]'
    else
      printf '%s\n' "$text"
    fi
  done < "$sdc"
} > "$out.partial"
mv "$out.partial" "$out"
