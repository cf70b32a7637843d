# Synthesis

set tie_cell {sky130_fd_sc_hd__conb_1 HI LO}
set buffer_cell {sky130_fd_sc_hd__buf_2 A X}
