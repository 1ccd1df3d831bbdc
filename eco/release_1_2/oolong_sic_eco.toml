# =============================================================================
# oolong_sic_eco.toml -- sign-off of the timeout ECO on release 1.1's layout
# =============================================================================

include = ["signoff/oolong_sic.limits.toml", "signoff/oolong_sic_eco.frozen.toml"]
design  = "eco/design.json"

[vars]
synth_dir = "build/eco/synth"
flow_dir  = "build/eco/flow"

[files]
synth = "$synth_dir/oolong_sic.v"
def   = "$flow_dir/final.def"
gds   = "$flow_dir/final.gds"

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# =============================================================================
# Macros
# =============================================================================

# The kit's SRAM LEF states no antenna gate area. The flow's run-time copy
# gives every input pin 0.06 um2, so the antenna check sees the nets into it.
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "$flow_dir/sky130_sram_2kbyte_1rw1r_32x512_8.antenna.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[timing.macro_pin]]
name   = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "The SRAM view limits its address and mask pins to 0.04 ns, which no cell of the kit can drive. They are held to the SDC's limit here, and the flow and the project's SRAM check hold them to 0.14 ns."

# =============================================================================
# Scan
# =============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "Flops are swapped for scan flops after the floorplan and stitched into chains after global placement. The RTL ties scan_out low. The ECO adds no flop."

# =============================================================================
# Clock-domain crossings
# =============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.request_toggle", "u_regs.ack_toggle_q"]
reason = "Register requests and their acknowledges cross between reg_clk and clk as toggles, each through a two-flop sic_sync."

[[crossing]]
scheme = "qualified"
from   = ["u_regs.hold_write", "u_regs.hold_addr", "u_regs.hold_wdata"]
reason = "The register half holds direction, address and data from the request toggle until the acknowledge returns. The core copies them only after its synchronized request toggle has changed."

[[crossing]]
scheme = "qualified"
from   = ["u_regs.read_hold"]
reason = "Read data is held in clk before the acknowledge toggle changes, and reg_rdata_q loads it only once the synchronized acknowledge toggle equals the request toggle."

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "The core reset is asserted asynchronously and released through sic_reset_sync in clk, and through a second one in reg_clk for the register half."

[[crossing]]
scheme = "reset"
from   = ["reg_rst_n"]
modes  = ["func"]
reason = "The register reset is asserted asynchronously and released through sic_reset_sync in reg_clk."

# =============================================================================
# Goals of the ECO
# =============================================================================

# Bounds on what the ECO changes of release 1.1's layout, derived from the
# cone of the patch in section 14.7 of the block specification.
[[goal]]
figure = "cells_added"
max    = 2940

[[goal]]
figure = "cells_removed"
max    = 2660

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 11700
