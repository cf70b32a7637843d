# Golconda-DEMOD base revision: limits from the statement of work
kind = "block"
kit = "sky130hd"

# planned 38,000 placed cells, doubled as a ceiling for synthesis settings
cells = 76000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0

# clocks, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.60]

# clocks, scan shift at 25 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.60]

# sample port, west edge, from timing recovery
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# decision port, east edge, toward the decoder
[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# AHB-Lite slave, south edge, from the fabric
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# interrupt, south edge, to the fabric
[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# scan data in shift mode
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# sustained throughput, one symbol per 8 cycles
[[goal]]
figure = "bench_symbol_cycles"
max = 8.0

# outline frozen at RTL freeze: 2,627.06 x 2,020.96 um, 44% utilization of the base netlist
[[goal]]
figure = "die_area_um2"
max = 5309184
