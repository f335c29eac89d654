#!/usr/bin/env bash
# Stand-in for openroad, yosys and klayout in make test-stamps
# usage: stub.sh TOOL ARGUMENT...
#
# Each output holds the tool, the script and the script's SHA-256, so an
# output changes exactly when the script that writes it does.
set -euo pipefail

tool=$1
shift

write() {
  mkdir -p "$(dirname "$1")"
  echo "stub $tool ${DESIGN:-} $script $(sha256sum < "$script" | cut -d ' ' -f 1)" > "$1"
}

case $tool in
  openroad)
    script=${!#}
    results=${RESULTS:?stub: RESULTS is not set}
    case $(basename "$script") in
      floorplan.tcl) write "$results/2_floorplan.odb" ;;
      pdn.tcl) write "$results/2_pdn.odb" ;;
      place.tcl) write "$results/3_place.odb"; write "$results/reports/3_place_boxes.txt" ;;
      cts.tcl) write "$results/4_cts.odb"; write "$results/scan_chains.txt" ;;
      global_route.tcl) write "$results/5_1_global_route.odb" ;;
      detail_route.tcl) write "$results/5_2_detail_route.odb"; write "$results/5_3_eco.odb" ;;
      touchup.tcl) write "$results/5_4_touchup.odb" ;;
      final.tcl) write "$results/6_final.odb"; write "$results/6_final.def"; write "$results/6_final.v" ;;
      abstract.tcl)
        write "$results/views/emulator_slice_${CORNER:?stub: CORNER is not set}.lib"
        if [ "$CORNER" = ss ]; then
          write "$results/views/emulator_slice.lef"
        fi
        ;;
      *) echo "stub: no outputs known for $script" >&2; exit 1 ;;
    esac
    ;;

  # Netlist and statistics in the form that the synthesis recipe reads
  yosys)
    script=${!#}
    write "${NETLIST:?stub: NETLIST is not set}"
    printf 'module %s ();\nendmodule\n' "$DESIGN" >> "$NETLIST"
    mkdir -p "$REPORTS"
    printf '       12 cells\n        4   DFFHQNx1_ASAP7_75t_R\n' > "$REPORTS/stat.txt"
    ;;

  klayout)
    script=
    image=
    while [ $# -gt 0 ]; do
      case $1 in
        -r) script=$2; shift ;;
        -rd) case $2 in image=*) image=${2#image=} ;; esac; shift ;;
      esac
      shift
    done
    [ -n "$script" ] && [ -n "$image" ] || { echo "stub: klayout needs -r and -rd image=" >&2; exit 1; }
    write "$image"
    ;;

  *) echo "stub: unknown tool $tool" >&2; exit 1 ;;
esac
