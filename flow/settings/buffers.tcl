# Port and read-data buffers

# The SRAMs' read-data buffers are placed with the cells (flow/place.tcl); a buf_4 loads a dout0 pin with
# 2.4 fF against its 27.56 fF limit.
set sram_read_buffer sky130_fd_sc_hd__buf_4
