#!/bin/sh
# deliberate test bug: bit 2 of the board mask hold is stuck, at 1 by default (board 2 never masked) or at the value given
set -e
value=${1:-1}
file=build/eco/src/rtl/hit_input.sv

if [ "$value" = 1 ]; then
  sed -i 's/board_hold <= board_enable;/board_hold <= board_enable | 5'"'"'b00100;/' "$file"
else
  sed -i 's/board_hold <= board_enable;/board_hold <= board_enable \& 5'"'"'b11011;/' "$file"
fi
grep -q "board_hold <= board_enable [|&] 5'b" "$file"
