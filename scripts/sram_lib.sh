#!/bin/sh
# Run-time copy of the SRAM's Liberty without the 0.04 ns max_transition on its address and mask pins.
set -e
source=$1
copy=$2
mkdir -p "$(dirname "$copy")"
sed '/max_transition *: *0\.04 *;/d' "$source" > "$copy"
if grep -q 'max_transition *: *0\.04' "$copy"; then
    echo "sram_lib.sh: a 0.04 ns limit is left in $copy" >&2
    exit 1
fi
