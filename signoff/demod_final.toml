# Golconda-DEMOD final revision, from the base sources with eco/final.patch applied ('make final_src')
include = "signoff/demod_final.limits.toml"
design = "build/final/design.json"
patience = 4

# The layout entries ([files], [frozen] and the grid's [power] sources) are added when the final
# revision is placed.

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

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "An AHB-Lite slave tells a transfer (NONSEQ or SEQ) from IDLE and BUSY by HTRANS[1] alone; the bus interface treats sequential and non-sequential transfers alike, so bit 0 has no reader (rtl/ahb.sv)."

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
