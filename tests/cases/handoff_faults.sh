#!/usr/bin/env bash
# ---------------------------------------------------------------
# handoff_faults.sh  Faults planted in copies of the hand-off views
# ---------------------------------------------------------------

# expect: pg_netlist
# expect: lef_pins
# expect: lef_obstruction
# expect: spef_func_slow
# expect: sdc_func_typ
# expect: liberty_shift_typ_1p20V_25C
# expect: model_order_func
# expect: gds_top

set -euo pipefail
cd "$1"
top=$DESIGN_TOP

# A view that gets a fault is first made a copy of its own.
own_copy() {
    cp --remove-destination "$(readlink -f "$1")" "$1"
}

# One cell's ground pin on VDD
own_copy $top.pg.v
sed -i '0,/\.VSS(VSS)/s//.VSS(VDD)/' $top.pg.v

# A sample pin on TopMetal2, and no Metal4 obstruction
own_copy $top.lef
sed -i '/^  PIN smp_ant0_i\[0\]$/,/^  END smp_ant0_i\[0\]$/s/LAYER Metal3 ;/LAYER TopMetal2 ;/' $top.lef
sed -i '/^  OBS$/,/^  END$/{/LAYER Metal4 ;/{N;d}}' $top.lef

# A slow SPEF that leaves its first net out
awk 'skip == 0 && /^\*D_NET/ { skip = 1 } skip == 1 { if (/^\*END/) skip = 2; next } { print }' \
    ${top}_slow_1p08V_125C.spef > ${top}_slow_1p08V_125C.spef.cut
mv ${top}_slow_1p08V_125C.spef.cut ${top}_slow_1p08V_125C.spef

# A functional constraint on a port that the block does not have
own_copy ${top}_func.sdc
echo "set_input_delay 1.0 -clock clk_core [get_ports smp_parity]" >> ${top}_func.sdc

# A shift model cut short
own_copy ${top}_shift_typ_1p20V_25C.lib
sed -i '200,$d' ${top}_shift_typ_1p20V_25C.lib

# The fast functional model is the slow one under the fast name
rm ${top}_func_fast_1p32V_m40C.lib
sed "s/^library (${top}_func_slow_1p08V_125C)/library (${top}_func_fast_1p32V_m40C)/" \
    "$(readlink -f ${top}_func_slow_1p08V_125C.lib)" > ${top}_func_fast_1p32V_m40C.lib

# A GDS whose top cell has another name
rm $top.gds
"${PYTHON_EXE:-python3}" - "$top" <<'END'
import sys
import klayout.db as db
layout = db.Layout()
cell = layout.create_cell(sys.argv[1] + "_old")
cell.shapes(layout.layer(8, 0)).insert(db.Box(0, 0, 1000, 1000))
layout.write(sys.argv[1] + ".gds")
END
