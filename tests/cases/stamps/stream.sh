#!/bin/sh
# Stand-in for flow/stream.sh in make test-stamps
# usage: stream.sh RESULTS DESIGN KIT [GDS...]
set -eu
echo "stub stream $2" > "$1/6_final.gds"
