#------------------------------------------------------------------------------
# alnair_rob_eco.toml
# Sign-off configuration after the kit-update ECO
#------------------------------------------------------------------------------

include = "signoff/alnair_rob.limits.toml"
design  = "design.json"

# The synthesized netlist is the signed-off layout's own. The derived
# Liberty keeps its SLVT flip-flops, marked dont_use.
[files]
synth = "build/flow/1_synth.v"
def   = "build/eco/6_eco.def"
gds   = "build/eco/6_eco.gds"

#------------------------------------------------------------------------------
# Derived kit
#------------------------------------------------------------------------------

# scripts/derive_kit.py writes these views from the installed kit at build
# time. They keep every cell, mark the xp33 cells and the SLVT flip-flops
# dont_use, and raise the routing capacitance by 10%.
[platform]
lef = [
  "build/kit/lef/asap7_tech_1x_201209.lef",
  "build/kit/lef/asap7sc7p5t_28_R_1x_220121a.lef",
  "build/kit/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "build/kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

[[corner]]
name = "SS"
lib  = ["build/kit/lib/*_SS_*.lib*"]
rcx  = "build/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
lib  = ["build/kit/lib/*_TT_*.lib*"]
rcx  = "build/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
lib  = ["build/kit/lib/*_FF_*.lib*"]
rcx  = "build/kit/rcx_patterns.rules"

#------------------------------------------------------------------------------
# Start of the ECO
#------------------------------------------------------------------------------

# The ECO repairs cells on the signed-off layout, so its ports, pins,
# outline, placement, clock tree and logic stay as they were. The start is
# the signed-off DEF as its own sign-off judged it, read with the derived
# LEFs, which still hold the banned cells.
[frozen]
start = "build/flow/6_final.def"
keep  = ["ports", "pins", "pin_order", "outline", "logic", "placement", "clock_tree"]

#------------------------------------------------------------------------------
# Modes
#------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

#------------------------------------------------------------------------------
# Macros
#------------------------------------------------------------------------------

# The Liberty copies have no internal or leakage power, so that the locked
# macro power is the whole power of each macro; scripts/macro_liberty.py makes
# them from the kit's files.
[[macro]]
name  = "fakeram_256x128"
lib   = "build/macros/fakeram_256x128.lib"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_128x64"
lib   = "build/macros/fakeregfile_128x64.lib"
model = ["models/fakeregfile_128x64.sv"]

#------------------------------------------------------------------------------
# Ports held by the interface
#------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = [
  "wcmd_addr[52]", "wcmd_addr[53]", "wcmd_addr[54]", "wcmd_addr[55]", "wcmd_addr[56]", "wcmd_addr[57]", "wcmd_addr[58]", "wcmd_addr[59]", "wcmd_addr[60]", "wcmd_addr[61]", "wcmd_addr[62]", "wcmd_addr[63]",
  "cp_src[52]", "cp_src[53]", "cp_src[54]", "cp_src[55]", "cp_src[56]", "cp_src[57]", "cp_src[58]", "cp_src[59]", "cp_src[60]", "cp_src[61]", "cp_src[62]", "cp_src[63]",
  "cp_dst[52]", "cp_dst[53]", "cp_dst[54]", "cp_dst[55]", "cp_dst[56]", "cp_dst[57]", "cp_dst[58]", "cp_dst[59]", "cp_dst[60]", "cp_dst[61]", "cp_dst[62]", "cp_dst[63]",
]
reason = "addresses are 52 bits inside the block, and bits 63:52 of every address port are zero by the interface"

[[allow]]
what   = "unread_input"
names  = ["rx_tkeep[0]"]
reason = "the byte count of a last beat is the index of its highest set keep bit plus one, and a keep of zero counts as one byte, so bit 0 never changes it"

#------------------------------------------------------------------------------
# Scan
#------------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clk_tx and clk_core"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, their enables and the chains are put in by the layout flow"

#------------------------------------------------------------------------------
# Crossings
#------------------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_tx_n"]
modes  = ["shift"]
reason = "in shift the pins bypass the synchronizers, and the tester holds them still"

[[crossing]]
scheme = "other"
from   = ["u_passthru.stage1_data[9]"]
to     = ["scan_out"]
modes  = ["func"]
reason = "the first chain holds only pass-through flops and ends on scan_out[0], which carries shift data alone and is unused in functional mode"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_tx_n"]
modes  = ["func"]
reason = "asynchronous resets, asserted at once and released through two-stage synchronizers"

#------------------------------------------------------------------------------
# Power
#------------------------------------------------------------------------------

[power]
workload = "test=workload"
from_ns  = "long_phase_start_ns"
to_ns    = "long_phase_end_ns"

# Feed points for the drop analysis. The package is taken to have a bump of
# each rail every 50 um, VSS bumps 25 um east of VDD ones, each on a 16 um
# pad. A pad feeds the M9 straps of its net beneath it at three points each.
sources.VDD = [
  ["M9", 9.45, 21.76], ["M9", 9.45, 27.76], ["M9", 9.45, 33.76], ["M9", 14.85, 21.76],
  ["M9", 14.85, 27.76], ["M9", 14.85, 33.76], ["M9", 20.25, 21.76], ["M9", 20.25, 27.76],
  ["M9", 20.25, 33.76], ["M9", 9.45, 71.76], ["M9", 9.45, 77.76], ["M9", 9.45, 83.76],
  ["M9", 14.85, 71.76], ["M9", 14.85, 77.76], ["M9", 14.85, 83.76], ["M9", 20.25, 71.76],
  ["M9", 20.25, 77.76], ["M9", 20.25, 83.76], ["M9", 9.45, 121.76], ["M9", 9.45, 127.76],
  ["M9", 9.45, 133.76], ["M9", 14.85, 121.76], ["M9", 14.85, 127.76], ["M9", 14.85, 133.76],
  ["M9", 20.25, 121.76], ["M9", 20.25, 127.76], ["M9", 20.25, 133.76], ["M9", 58.05, 21.76],
  ["M9", 58.05, 27.76], ["M9", 58.05, 33.76], ["M9", 63.45, 21.76], ["M9", 63.45, 27.76],
  ["M9", 63.45, 33.76], ["M9", 68.85, 21.76], ["M9", 68.85, 27.76], ["M9", 68.85, 33.76],
  ["M9", 58.05, 71.76], ["M9", 58.05, 77.76], ["M9", 58.05, 83.76], ["M9", 63.45, 71.76],
  ["M9", 63.45, 77.76], ["M9", 63.45, 83.76], ["M9", 68.85, 71.76], ["M9", 68.85, 77.76],
  ["M9", 68.85, 83.76], ["M9", 58.05, 121.76], ["M9", 58.05, 127.76], ["M9", 58.05, 133.76],
  ["M9", 63.45, 121.76], ["M9", 63.45, 127.76], ["M9", 63.45, 133.76], ["M9", 68.85, 121.76],
  ["M9", 68.85, 127.76], ["M9", 68.85, 133.76], ["M9", 106.65, 21.76], ["M9", 106.65, 27.76],
  ["M9", 106.65, 33.76], ["M9", 112.05, 21.76], ["M9", 112.05, 27.76], ["M9", 112.05, 33.76],
  ["M9", 117.45, 21.76], ["M9", 117.45, 27.76], ["M9", 117.45, 33.76], ["M9", 106.65, 71.76],
  ["M9", 106.65, 77.76], ["M9", 106.65, 83.76], ["M9", 112.05, 71.76], ["M9", 112.05, 77.76],
  ["M9", 112.05, 83.76], ["M9", 117.45, 71.76], ["M9", 117.45, 77.76], ["M9", 117.45, 83.76],
  ["M9", 106.65, 121.76], ["M9", 106.65, 127.76], ["M9", 106.65, 133.76], ["M9", 112.05, 121.76],
  ["M9", 112.05, 127.76], ["M9", 112.05, 133.76], ["M9", 117.45, 121.76], ["M9", 117.45, 127.76],
  ["M9", 117.45, 133.76], ["M9", 155.25, 21.76], ["M9", 155.25, 27.76], ["M9", 155.25, 33.76],
  ["M9", 160.65, 21.76], ["M9", 160.65, 27.76], ["M9", 160.65, 33.76], ["M9", 166.05, 21.76],
  ["M9", 166.05, 27.76], ["M9", 166.05, 33.76], ["M9", 155.25, 71.76], ["M9", 155.25, 77.76],
  ["M9", 155.25, 83.76], ["M9", 160.65, 71.76], ["M9", 160.65, 77.76], ["M9", 160.65, 83.76],
  ["M9", 166.05, 71.76], ["M9", 166.05, 77.76], ["M9", 166.05, 83.76], ["M9", 155.25, 121.76],
  ["M9", 155.25, 127.76], ["M9", 155.25, 133.76], ["M9", 160.65, 121.76], ["M9", 160.65, 127.76],
  ["M9", 160.65, 133.76], ["M9", 166.05, 121.76], ["M9", 166.05, 127.76], ["M9", 166.05, 133.76],
]
sources.VSS = [
  ["M9", 33.75, 21.76], ["M9", 33.75, 27.76], ["M9", 33.75, 33.76], ["M9", 39.15, 21.76],
  ["M9", 39.15, 27.76], ["M9", 39.15, 33.76], ["M9", 44.55, 21.76], ["M9", 44.55, 27.76],
  ["M9", 44.55, 33.76], ["M9", 33.75, 71.76], ["M9", 33.75, 77.76], ["M9", 33.75, 83.76],
  ["M9", 39.15, 71.76], ["M9", 39.15, 77.76], ["M9", 39.15, 83.76], ["M9", 44.55, 71.76],
  ["M9", 44.55, 77.76], ["M9", 44.55, 83.76], ["M9", 33.75, 121.76], ["M9", 33.75, 127.76],
  ["M9", 33.75, 133.76], ["M9", 39.15, 121.76], ["M9", 39.15, 127.76], ["M9", 39.15, 133.76],
  ["M9", 44.55, 121.76], ["M9", 44.55, 127.76], ["M9", 44.55, 133.76], ["M9", 82.35, 21.76],
  ["M9", 82.35, 27.76], ["M9", 82.35, 33.76], ["M9", 87.75, 21.76], ["M9", 87.75, 27.76],
  ["M9", 87.75, 33.76], ["M9", 93.15, 21.76], ["M9", 93.15, 27.76], ["M9", 93.15, 33.76],
  ["M9", 82.35, 71.76], ["M9", 82.35, 77.76], ["M9", 82.35, 83.76], ["M9", 87.75, 71.76],
  ["M9", 87.75, 77.76], ["M9", 87.75, 83.76], ["M9", 93.15, 71.76], ["M9", 93.15, 77.76],
  ["M9", 93.15, 83.76], ["M9", 82.35, 121.76], ["M9", 82.35, 127.76], ["M9", 82.35, 133.76],
  ["M9", 87.75, 121.76], ["M9", 87.75, 127.76], ["M9", 87.75, 133.76], ["M9", 93.15, 121.76],
  ["M9", 93.15, 127.76], ["M9", 93.15, 133.76], ["M9", 130.95, 21.76], ["M9", 130.95, 27.76],
  ["M9", 130.95, 33.76], ["M9", 136.35, 21.76], ["M9", 136.35, 27.76], ["M9", 136.35, 33.76],
  ["M9", 141.75, 21.76], ["M9", 141.75, 27.76], ["M9", 141.75, 33.76], ["M9", 130.95, 71.76],
  ["M9", 130.95, 77.76], ["M9", 130.95, 83.76], ["M9", 136.35, 71.76], ["M9", 136.35, 77.76],
  ["M9", 136.35, 83.76], ["M9", 141.75, 71.76], ["M9", 141.75, 77.76], ["M9", 141.75, 83.76],
  ["M9", 130.95, 121.76], ["M9", 130.95, 127.76], ["M9", 130.95, 133.76], ["M9", 136.35, 121.76],
  ["M9", 136.35, 127.76], ["M9", 136.35, 133.76], ["M9", 141.75, 121.76], ["M9", 141.75, 127.76],
  ["M9", 141.75, 133.76], ["M9", 179.55, 21.76], ["M9", 179.55, 27.76], ["M9", 179.55, 33.76],
  ["M9", 184.95, 21.76], ["M9", 184.95, 27.76], ["M9", 184.95, 33.76], ["M9", 190.35, 21.76],
  ["M9", 190.35, 27.76], ["M9", 190.35, 33.76], ["M9", 179.55, 71.76], ["M9", 179.55, 77.76],
  ["M9", 179.55, 83.76], ["M9", 184.95, 71.76], ["M9", 184.95, 77.76], ["M9", 184.95, 83.76],
  ["M9", 190.35, 71.76], ["M9", 190.35, 77.76], ["M9", 190.35, 83.76], ["M9", 179.55, 121.76],
  ["M9", 179.55, 127.76], ["M9", 179.55, 133.76], ["M9", 184.95, 121.76], ["M9", 184.95, 127.76],
  ["M9", 184.95, 133.76], ["M9", 190.35, 121.76], ["M9", 190.35, 127.76], ["M9", 190.35, 133.76],
]
