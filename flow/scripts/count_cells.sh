#!/bin/sh
# Cell counts from a Yosys statistics report of a hierarchical netlist. Macros
# and the hardened blocks named after the report are left out, and the buffers
# that ABC inserts are counted apart, since the floorplan removes them.
set -eu
stat=$1
shift
awk -v names="$*" '
  /=== design hierarchy ===/ { totals = 1 }
  totals && NF == 3 && $3 == "cells" { cells = $1 }
  totals && NF == 3 && $3 ~ /^RM_IHPSG13_/ { macros += $1 }
  totals && NF == 3 && index(" " names " ", " " $3 " ") { blocks = $1 }
  totals && NF == 3 && $3 ~ /^sg13g2_buf_/ { buffers += $1 }
  totals && /Chip area for top module/ { area = $NF }
  END {
    printf "cells %d\n", cells - macros - blocks
    printf "cells_without_buffers %d\n", cells - macros - blocks - buffers
    printf "macros %d\n", macros
    printf "blocks %d\n", blocks
    printf "area_with_macros_um2 %.1f\n", area
  }
' "$stat"
