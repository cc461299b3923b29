#!/bin/sh
# Run-time copy of the kit's cell LEF in which the antenna diodes carry no gate area.
# The kit gives the DIODE pin of its antenna cell (CLASS CORE ANTENNACELL) an ANTENNAGATEAREA equal to
# its diffusion area, though the cell draws no gate. The router's antenna check divides by it, so every
# diode it puts on a net lowers the net's ratio as a gate would, besides raising the limit as a diode
# does: on the routed partition a met3 ratio of 3,053 against 2,774 was taken for 818, and the net
# passed with one diode. The copy drops that one line in each antenna cell, and nothing else.
set -e
source=$1
copy=$2
mkdir -p "$(dirname "$copy")"
awk '
    /^MACRO / { antenna_cell = 0 }
    /^ *CLASS CORE ANTENNACELL *;/ { antenna_cell = 1 }
    antenna_cell && /^ *ANTENNAGATEAREA / { dropped++; next }
    { print }
' "$source" > "$copy"
cells=$(grep -c 'CLASS CORE ANTENNACELL' "$copy")
removed=$(( $(grep -c 'ANTENNAGATEAREA' "$source") - $(grep -c 'ANTENNAGATEAREA' "$copy") ))
if [ "$cells" -eq 0 ] || [ "$removed" -ne "$cells" ]; then
    echo "cell_lef.sh: $cells antenna cells but $removed gate areas dropped in $copy" >&2
    exit 1
fi
