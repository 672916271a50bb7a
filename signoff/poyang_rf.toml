include = "signoff/poyang_rf.limits.toml"
design = "design.json"

# 65,000 cells and 16 macros: every tool gets twice its default time.
patience = 2

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by location after synthesis"


# CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.request", "u_cdc.acknowledge", "u_core_reset.port_open_q"]
reason = "request and acknowledge levels of the four-phase handshake, and the core-open level, each through a two-flop rf_sync"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.held_write", "u_cdc.held_addr", "u_cdc.held_wdata", "u_cdc.held_strb"]
to = ["u_cdc.access_write", "u_cdc.access_addr", "u_cdc.access_wdata", "u_cdc.access_strb"]
reason = "held in pclk while the request is high, and taken in clk only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.rdata_c"]
to = ["u_cdc.rdata_p"]
reason = "held in clk from the acknowledge until the request falls, and taken in pclk only on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
modes = ["func"]
reason = "asserts asynchronously into rf_reset_sync, released through its two flops"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.stage1", "u_apb_reset.stage2"]
modes = ["func"]
reason = "asserts asynchronously into rf_reset_sync, released through its two flops"

# STRUCTURE

[[allow]]
what = "unread_input"
names = ["apb_penable", "apb_paddr[0]", "apb_paddr[1]", "apb_pprot", "apb_pstrb[1]", "apb_pstrb[2]", "apb_pstrb[3]",
         "apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]",
         "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]",
         "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]",
         "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]",
         "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the slave decodes the phase from its own state and word addresses only, ignores PPROT, and its only writable bits are CTRL bits 0 and 1 in byte 0"

# Bumps of each rail stand on a 50 um lattice, the two rails staggered by
# 25 um, on M7 straps of their own net (Implementation plan, Power grid). Each
# bump feeds the grid at one point.
[power]
mode = "func"
sources.VDD = [
    ["M7", 8.08, 20.0], ["M7", 58.08, 20.0], ["M7", 108.08, 20.0], ["M7", 158.08, 20.0],
    ["M7", 208.08, 20.0], ["M7", 258.08, 20.0], ["M7", 308.08, 20.0], ["M7", 358.08, 20.0],
    ["M7", 8.08, 70.0], ["M7", 58.08, 70.0], ["M7", 108.08, 70.0], ["M7", 158.08, 70.0],
    ["M7", 208.08, 70.0], ["M7", 258.08, 70.0], ["M7", 308.08, 70.0], ["M7", 358.08, 70.0],
    ["M7", 8.08, 120.0], ["M7", 58.08, 120.0], ["M7", 108.08, 120.0], ["M7", 158.08, 120.0],
    ["M7", 208.08, 120.0], ["M7", 258.08, 120.0], ["M7", 308.08, 120.0], ["M7", 358.08, 120.0],
    ["M7", 8.08, 170.0], ["M7", 58.08, 170.0], ["M7", 8.08, 220.0], ["M7", 58.08, 220.0],
]
sources.VSS = [
    ["M7", 33.08, 20.0], ["M7", 83.08, 20.0], ["M7", 133.08, 20.0], ["M7", 183.08, 20.0],
    ["M7", 233.08, 20.0], ["M7", 283.08, 20.0], ["M7", 333.08, 20.0], ["M7", 383.08, 20.0],
    ["M7", 33.08, 70.0], ["M7", 83.08, 70.0], ["M7", 133.08, 70.0], ["M7", 183.08, 70.0],
    ["M7", 233.08, 70.0], ["M7", 283.08, 70.0], ["M7", 333.08, 70.0], ["M7", 383.08, 70.0],
    ["M7", 33.08, 120.0], ["M7", 83.08, 120.0], ["M7", 133.08, 120.0], ["M7", 183.08, 120.0],
    ["M7", 233.08, 120.0], ["M7", 283.08, 120.0], ["M7", 333.08, 120.0], ["M7", 383.08, 120.0],
    ["M7", 33.08, 170.0], ["M7", 83.08, 170.0], ["M7", 33.08, 220.0], ["M7", 83.08, 220.0],
]
