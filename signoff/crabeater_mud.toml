# ---------------------------------------------------------------
# crabeater_mud.toml  Sign-off configuration of the base revision
# ---------------------------------------------------------------

include  = ["signoff/crabeater_mud.limits.toml", "signoff/crabeater_mud.power.toml"]
design   = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb   = "build/flow/final.odb"
gds   = "build/flow/final.gds"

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
reason = "scan chains are stitched after global placement"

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
