# Taps

set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
