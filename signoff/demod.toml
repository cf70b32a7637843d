# Golconda-DEMOD base revision
include = "signoff/demod.limits.toml"
design = "design.json"
patience = 4

# The layout under judgement; an earlier stage's database is named with -D layout=...
[vars]
layout = "build/flow/final/demod"

[files]
synth = "build/flow/synth/demod.v"
odb = "$layout.odb"
gds = "$layout.gds"

# The chip's grid feeds each met5 strap at both ends. The points follow the outline, so they are written
# again by scripts/power_sources.tcl whenever it changes.
[power]
sources.VPWR = [
    ["met5", 11.12, 1914.88],
    ["met5", 2517.04, 1914.88],
    ["met5", 11.12, 1860.48],
    ["met5", 2517.04, 1860.48],
    ["met5", 11.12, 1806.08],
    ["met5", 2517.04, 1806.08],
    ["met5", 11.12, 1751.68],
    ["met5", 2517.04, 1751.68],
    ["met5", 11.12, 1697.28],
    ["met5", 2517.04, 1697.28],
    ["met5", 11.12, 1642.88],
    ["met5", 2517.04, 1642.88],
    ["met5", 11.12, 1588.48],
    ["met5", 2517.04, 1588.48],
    ["met5", 11.12, 1534.08],
    ["met5", 2517.04, 1534.08],
    ["met5", 11.12, 1479.68],
    ["met5", 2517.04, 1479.68],
    ["met5", 11.12, 1425.28],
    ["met5", 2517.04, 1425.28],
    ["met5", 11.12, 1370.88],
    ["met5", 2517.04, 1370.88],
    ["met5", 11.12, 1316.48],
    ["met5", 2517.04, 1316.48],
    ["met5", 11.12, 1262.08],
    ["met5", 2517.04, 1262.08],
    ["met5", 11.12, 1207.68],
    ["met5", 2517.04, 1207.68],
    ["met5", 11.12, 1153.28],
    ["met5", 2517.04, 1153.28],
    ["met5", 11.12, 1098.88],
    ["met5", 2517.04, 1098.88],
    ["met5", 11.12, 1044.48],
    ["met5", 2517.04, 1044.48],
    ["met5", 11.12, 990.08],
    ["met5", 2517.04, 990.08],
    ["met5", 11.12, 935.68],
    ["met5", 2517.04, 935.68],
    ["met5", 11.12, 881.28],
    ["met5", 2517.04, 881.28],
    ["met5", 11.12, 826.88],
    ["met5", 2517.04, 826.88],
    ["met5", 11.12, 772.48],
    ["met5", 2517.04, 772.48],
    ["met5", 11.12, 718.08],
    ["met5", 2517.04, 718.08],
    ["met5", 11.12, 663.68],
    ["met5", 2517.04, 663.68],
    ["met5", 11.12, 609.28],
    ["met5", 2517.04, 609.28],
    ["met5", 11.12, 554.88],
    ["met5", 2517.04, 554.88],
    ["met5", 11.12, 500.48],
    ["met5", 2517.04, 500.48],
    ["met5", 11.12, 446.08],
    ["met5", 2517.04, 446.08],
    ["met5", 11.12, 391.68],
    ["met5", 2517.04, 391.68],
    ["met5", 11.12, 337.28],
    ["met5", 2517.04, 337.28],
    ["met5", 11.12, 282.88],
    ["met5", 2517.04, 282.88],
    ["met5", 11.12, 228.48],
    ["met5", 2517.04, 228.48],
    ["met5", 11.12, 174.08],
    ["met5", 2517.04, 174.08],
    ["met5", 11.12, 119.68],
    ["met5", 2517.04, 119.68],
    ["met5", 11.12, 65.28],
    ["met5", 2517.04, 65.28]
]
sources.VGND = [
    ["met5", 11.12, 1887.68],
    ["met5", 2517.04, 1887.68],
    ["met5", 11.12, 1833.28],
    ["met5", 2517.04, 1833.28],
    ["met5", 11.12, 1778.88],
    ["met5", 2517.04, 1778.88],
    ["met5", 11.12, 1724.48],
    ["met5", 2517.04, 1724.48],
    ["met5", 11.12, 1670.08],
    ["met5", 2517.04, 1670.08],
    ["met5", 11.12, 1615.68],
    ["met5", 2517.04, 1615.68],
    ["met5", 11.12, 1561.28],
    ["met5", 2517.04, 1561.28],
    ["met5", 11.12, 1506.88],
    ["met5", 2517.04, 1506.88],
    ["met5", 11.12, 1452.48],
    ["met5", 2517.04, 1452.48],
    ["met5", 11.12, 1398.08],
    ["met5", 2517.04, 1398.08],
    ["met5", 11.12, 1343.68],
    ["met5", 2517.04, 1343.68],
    ["met5", 11.12, 1289.28],
    ["met5", 2517.04, 1289.28],
    ["met5", 11.12, 1234.88],
    ["met5", 2517.04, 1234.88],
    ["met5", 11.12, 1180.48],
    ["met5", 2517.04, 1180.48],
    ["met5", 11.12, 1126.08],
    ["met5", 2517.04, 1126.08],
    ["met5", 11.12, 1071.68],
    ["met5", 2517.04, 1071.68],
    ["met5", 11.12, 1017.28],
    ["met5", 2517.04, 1017.28],
    ["met5", 11.12, 962.88],
    ["met5", 2517.04, 962.88],
    ["met5", 11.12, 908.48],
    ["met5", 2517.04, 908.48],
    ["met5", 11.12, 854.08],
    ["met5", 2517.04, 854.08],
    ["met5", 11.12, 799.68],
    ["met5", 2517.04, 799.68],
    ["met5", 11.12, 745.28],
    ["met5", 2517.04, 745.28],
    ["met5", 11.12, 690.88],
    ["met5", 2517.04, 690.88],
    ["met5", 11.12, 636.48],
    ["met5", 2517.04, 636.48],
    ["met5", 11.12, 582.08],
    ["met5", 2517.04, 582.08],
    ["met5", 11.12, 527.68],
    ["met5", 2517.04, 527.68],
    ["met5", 11.12, 473.28],
    ["met5", 2517.04, 473.28],
    ["met5", 11.12, 418.88],
    ["met5", 2517.04, 418.88],
    ["met5", 11.12, 364.48],
    ["met5", 2517.04, 364.48],
    ["met5", 11.12, 310.08],
    ["met5", 2517.04, 310.08],
    ["met5", 11.12, 255.68],
    ["met5", 2517.04, 255.68],
    ["met5", 11.12, 201.28],
    ["met5", 2517.04, 201.28],
    ["met5", 11.12, 146.88],
    ["met5", 2517.04, 146.88],
    ["met5", 11.12, 92.48],
    ["met5", 2517.04, 92.48],
    ["met5", 11.12, 38.08],
    ["met5", 2517.04, 38.08]
]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAM views: run-time copies made by 'make views' from the kit's files
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = { typical = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib = { typical = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" }

# Clocks and resets come from the chip's own buffers, as the other ports do.
[[timing.port]]
name = "clk"
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "hclk"
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "rst_n"
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "hresetn"
driver = "sky130_fd_sc_hd__buf_2"

# The functional ports keep their budgets while the chains shift.
[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "dec_*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# Scan pins are static in functional mode, yet still timed into and out of the chains' end flops.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/wmask0*", "*u_macro/addr1*"]
reason = "The kit's SRAM views limit these pins to 0.04 ns of slew, which no cell of the library can drive, so they are held to the design's set_max_transition instead."

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops and chains are inserted in the layout flow, and scan_en is low in functional mode."

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "Both resets are outside pins that assert asynchronously and are released through a reset synchronizer in each clock domain."

# bridge between hclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.bridge_req_toggle*", "u_regs.bridge_ack_toggle*", "u_regs.irq_core*",
        "u_crg.u_core_reset.rst_sync_n*", "u_crg.u_fab_reset.rst_sync_n*"]
reason = "The request and acknowledge toggles, the interrupt level and both reset flags each cross through a two-flop synchronizer."

[[crossing]]
scheme = "qualified"
from = ["u_ahb.bridge_write*", "u_ahb.bridge_addr*", "u_ahb.bridge_wdata*", "u_regs.bridge_rdata*", "u_regs.bridge_err*"]
reason = "Address, data and the response are held stable from before their toggle changes until the other side has synchronized it and taken them."
