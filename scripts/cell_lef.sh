#!/bin/sh
# Run-time view of the kit for the flow's OpenROAD sessions: every entry of the kit is a link to the
# kit's own, down the path to the cell LEF, which is a copy whose antenna diode carries no gate area.
# The kit gives the DIODE pin of its antenna cell (CLASS CORE ANTENNACELL) an ANTENNAGATEAREA equal to
# its diffusion area, though the cell draws no gate. The router's antenna check divides by it, so every
# diode it puts on a net lowers the net's ratio as a gate would, besides raising the limit as a diode
# does. The copy drops that one line in each antenna cell, and nothing else.
# usage: cell_lef.sh KIT_ROOT VIEW_ROOT
set -e
kit=$1
view=$2
rm -rf "$view"
path=
for part in sky130A libs.ref sky130_fd_sc_hd lef; do
    mkdir -p "$view$path/$part"
    for entry in "$kit$path"/*; do
        name=$(basename "$entry")
        [ "$name" = "$part" ] || ln -s "$entry" "$view$path/$name"
    done
    path=$path/$part
done
lef=sky130_fd_sc_hd.lef
rm -f "$view$path/$lef"
awk '
    /^MACRO / { antenna_cell = 0 }
    /^ *CLASS CORE ANTENNACELL *;/ { antenna_cell = 1 }
    antenna_cell && /^ *ANTENNAGATEAREA / { next }
    { print }
' "$kit$path/$lef" > "$view$path/$lef"
cells=$(grep -c 'CLASS CORE ANTENNACELL' "$view$path/$lef")
removed=$(( $(grep -c 'ANTENNAGATEAREA' "$kit$path/$lef") - $(grep -c 'ANTENNAGATEAREA' "$view$path/$lef") ))
if [ "$cells" -eq 0 ] || [ "$removed" -ne "$cells" ]; then
    echo "cell_lef.sh: $cells antenna cells but $removed gate areas dropped in $view$path/$lef" >&2
    exit 1
fi
