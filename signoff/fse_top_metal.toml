# ----------------------------------------------------------------------------
# fse_top_metal.toml  Sign-off configuration of the base top's metal change
# ----------------------------------------------------------------------------

include  = ["signoff/fse_top_metal.limits.toml", "signoff/fse_top.bumps.toml"]
design   = "$metal_src/designs/fse_top_metal.json"
patience = 3

# eco/metal/apply.sh makes the patched copy that the design names
[vars]
metal_src = "build/metal/src"

# The synthesis of the patched RTL, and the base top's routed layout with
# the change made in metal by flow/metal_eco.tcl
[files]
synth = "build/metal/fse_top/synth.v"
def   = "build/metal/fse_top/final.def"
gds   = "build/metal/fse_top/final.gds"

# Every cell of the base, fill included, keeps its master and place. The
# check holds the layers named here unchanged: the edit rewires M1 to M7
# and the vias V1 to V6 (runs record 029), so V7 and the M8 and M9 grid
# stay the base's.
[frozen]
start  = "build/fse_top/final.def"
keep   = ["base_layers", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the new nets run on M2 and M3, and the nets that gain a pin are joined where their wire runs, up to M7 for the vector level's bit 8, which comes on M6 and M7 from the vector buffer"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/fse_top.sdc"]
vars = { SDC_SCAN_EN_FREE = "0", SDC_NO_DRIVERS = "0" }

[[mode]]
name = "shift"
sdc  = ["constraints/fse_top.sdc"]
vars = { SDC_SCAN_EN_FREE = "0", SDC_NO_DRIVERS = "0" }

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Kit SRAM of the vector buffer, 3 at the top and 12 in each slice
[[macro]]
name = "fakeram_256x128"

# Hardened slice partition, u_slice0 to u_slice3, from its own level's build
[[macro]]
name = "fse_slice"
lef  = "build/fse_slice/views/fse_slice.lef"
gds  = "build/fse_slice/final.gds"
lib  = { slow = "build/fse_slice/views/fse_slice_ss.lib", typical = "build/fse_slice/views/fse_slice_tt.lib", fast = "build/fse_slice/views/fse_slice_ff.lib" }

# ----------------------------------------------------------------------------
# Register-port crossing
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_front.request_q"]
reason = "the registered request enters u_cfg_regs.u_request_sync, two stages on clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_regs.ack_q"]
reason = "the acknowledge enters u_cfg_front.u_ack_sync, two stages on cfg_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_front.hold_write_q", "u_cfg_front.hold_addr_q", "u_cfg_front.hold_wdata_q"]
reason = "held from the request's rise until the acknowledge; clk copies them only when the synchronized request is taken"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_regs.read_data_q"]
reason = "held while the acknowledge is high; cfg_clk copies it only on the synchronized acknowledge's rise"

# Shift holds rst_n inactive by case analysis, so it makes no crossing there
# and needs no entry of its own.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "the core reset asserts asynchronously and reaches only the reset synchronizers on clk and cfg_clk"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops and stitched into the top's 12 chains after placement; the top's scan_out bits are tied low in the RTL"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

# Bits 4:0 of each record are reserved and ignored, so the input flops of
# those bits go and their pins drive nothing.
[[allow]]
what   = "unread_input"
names  = ["rec_data[4]", "rec_data[3]", "rec_data[2]", "rec_data[1]", "rec_data[0]",
          "rec_data[68]", "rec_data[67]", "rec_data[66]", "rec_data[65]", "rec_data[64]",
          "rec_data[132]", "rec_data[131]", "rec_data[130]", "rec_data[129]", "rec_data[128]",
          "rec_data[196]", "rec_data[195]", "rec_data[194]", "rec_data[193]", "rec_data[192]",
          "rec_data[260]", "rec_data[259]", "rec_data[258]", "rec_data[257]", "rec_data[256]",
          "rec_data[324]", "rec_data[323]", "rec_data[322]", "rec_data[321]", "rec_data[320]",
          "rec_data[388]", "rec_data[387]", "rec_data[386]", "rec_data[385]", "rec_data[384]",
          "rec_data[452]", "rec_data[451]", "rec_data[450]", "rec_data[449]", "rec_data[448]"]
reason = "record bits 4:0 are reserved and ignored by the block"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The chip's bumps feed the top at points on the M9 straps under each 16 um
# pad, listed in fse_top.bumps.toml, which the IR analysis script writes.
# Power is read over the workload's full-load traffic, which the run marks
# with two figures, so that runs of different length compare.
[power]
workload = "test=workload"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# A metal-only change: no cell added, removed, resized or moved, and no
# net rerouted but the 31 that the edit touches (15 new nets, 12 that gain
# or lose a pin, the tie nets of the 4 islands used)
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 31

# The workload's rate, and the VECTOR_FULL cases of the registers run
[[goal]]
figure = "bench_records_per_cycle"
min    = 4.0

[[goal]]
figure = "bench_vector_full_cases"
min    = 12
