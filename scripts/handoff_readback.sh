#!/usr/bin/env bash
# ---------------------------------------------------------------
# handoff_readback.sh  Hand-off views read back by their consumers
# ---------------------------------------------------------------
set -uo pipefail

views=$1
work=$2
here=$(cd "$(dirname "$0")" && pwd)
openroad=${OPENROAD:-openroad}
threads=${THREADS:-2}
klayout=${KLAYOUT:-klayout}
export READBACK_DIR=$views READBACK_WORK=$work DESIGN_TOP

status=0

# Each reader prints PASS and FAIL lines and ends on its own READBACK
# line. A reader that crashes, or ends without that line, fails here.
read_back() {
    local name=$1
    shift
    "$@" > "$work/$name.log" 2>&1 || status=1
    grep -E "^(PASS|FAIL) " "$work/$name.log"
    if ! grep -qE "^READBACK (PASS|FAIL)" "$work/$name.log"; then
        echo "FAIL reader_$name: ended without a verdict, see $work/$name.log"
        tail -n 5 "$work/$name.log"
        status=1
    fi
}

# Abstract and netlist with supply pins
read_back layout $openroad -no_init -threads "$threads" -exit "$here/handoff_readback_layout.tcl"

# Netlist, SPEF and SDC: every corner in the functional mode, the shift
# mode at the slow and fast corners
for session in func:slow func:typ func:fast shift:slow shift:fast; do
    READBACK_MODE=${session%%:*} READBACK_CORNER=${session##*:} \
        read_back "timing_${session%%:*}_${session##*:}" $openroad -no_init -threads "$threads" -exit "$here/handoff_readback_timing.tcl"
done

# Timing models, one session each, then their corner order
for mode in func shift; do
    for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do
        READBACK_MODE=$mode READBACK_CORNER=$corner \
            read_back "model_${mode}_$corner" sta -no_init -exit "$here/handoff_readback_model.tcl"
    done
    READBACK_MODE=$mode read_back "model_order_$mode" sta -no_init -exit "$here/handoff_readback_model.tcl"
done

# GDS
read_back gds $klayout -b -r "$here/handoff_readback_gds.py"

if [ $status -eq 0 ] && ! grep -qh "^FAIL " "$work"/*.log; then
    echo "READBACK PASS $views"
else
    echo "READBACK FAIL $views"
    exit 1
fi
