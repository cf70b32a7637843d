# Placement

# The cells and the placer's pin-density allowance fill 42.5% of the free area before repair, so at 0.45
# the cells spread over the whole core. At 0.60 (base-7) a third of the free area stayed empty and the
# placed area ran at about 0.6.
set place_density 0.45
set buffer_gain 4.0

# The SRAMs' read-data buffers are placed with the cells (flow/place.tcl); a buf_4 loads a dout0 pin with
# 2.4 fF against its 27.56 fF limit.
set sram_read_buffer sky130_fd_sc_hd__buf_4
