# ---------------------------------------------------------------
# crabeater_mud_eco.toml  Sign-off configuration of the ECO revision
# ---------------------------------------------------------------

include  = ["signoff/crabeater_mud.limits.toml", "signoff/crabeater_mud.power.toml"]
design   = "$flow_out/eco_rev/design.json"
patience = 4

# The ECO revision lies under the base flow's output. A trial on another
# base database passes its folder with -D flow_out=FOLDER.
[vars]
flow_out = "build/flow"

# The synthesized netlist is that of the patched RTL, so equivalence is
# proved against the ECO's own RTL.
[files]
synth = "$flow_out/eco_rev/synth.v"
odb   = "$flow_out/eco_rev/final.odb"
gds   = "$flow_out/eco_rev/final.gds"

# ---------------------------------------------------------------
# Frozen base
# ---------------------------------------------------------------

# TopMetal1 holds only the block grid. Each register that the patched RTL
# adds is a new sink of an existing clock tree: CTRL bit 4 on a CTRL leaf,
# and in the sorter the copy of the bit, the alternate lags, the registered
# operands of ranks 0 and 1, the newest lag's energy and kept bit, and the
# kept_energy bits above bit 24 that the base netlist lacks. No clock cell
# is excepted: the sorter's registers take spare loads of the leaves that
# the base's last closure stage splits for them.
[frozen]
start  = "$flow_out/final.odb"
keep   = ["pins", "pin_order", "outline", "clock_tree"]
layers = ["TopMetal1"]
except = ["ctrl_peak_suppress_reg", "u_front.u_sorter.peak_suppress_reg", "u_front.u_sorter.alternate_*",
          "u_front.u_sorter.source_*", "u_front.u_sorter.newest_*", "u_front.u_sorter.kept_energy*"]
reason = "the registers that the patched RTL adds, each a new sink of an existing clock tree"

[[goal]]
figure = "cells_moved"
max    = 300

[[goal]]
figure = "cells_resized"
max    = 300

[[goal]]
figure = "cells_changed"
value  = "cells_moved + cells_resized"
max    = 300

# ---------------------------------------------------------------
# Modes
# ---------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/crabeater_mud_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/crabeater_mud_shift.sdc"]

# ---------------------------------------------------------------
# Macros
# ---------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ---------------------------------------------------------------
# Scan
# ---------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement, and the ECO links CTRL bit 4 into the registers' chain"

# ---------------------------------------------------------------
# Structure
# ---------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_pprot"]
reason = "the bridge ignores protection, as the interface table states"

# ---------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["access_request_reg", "access_acknowledge_reg"]
reason = "four-phase handshake of the APB bridge, each level through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["access_write_reg", "access_write_data", "access_strobe", "access_address"]
reason = "held in clk_apb from before the request rises until the acknowledge returns, and taken in clk_core only after the synchronized request; the held registers take no reset, so an APB reset leaves them stable while the synchronized request can still be high"

[[crossing]]
scheme = "qualified"
from   = ["access_read_data"]
reason = "held in clk_core while the acknowledge is high, and taken into apb_prdata only after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_core_reset_sync.first_stage_reg", "u_core_reset_sync.second_stage_reg"]
modes  = ["func"]
reason = "asynchronous assertion and synchronous release of the core reset"

[[crossing]]
scheme = "reset"
from   = ["rst_apb_n"]
to     = ["u_apb_reset_sync.first_stage_reg", "u_apb_reset_sync.second_stage_reg"]
modes  = ["func"]
reason = "asynchronous assertion and synchronous release of the APB reset"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset_sync.second_stage_reg"]
modes  = ["func"]
reason = "the released core reset reaches clk_apb only through the core_up synchronizer of the bridge"
