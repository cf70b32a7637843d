# Clock tree

# Leaf clusters of about 20 flops within 60 um keep each leaf net short on met3 and met4.
set cts_root_buffer sky130_fd_sc_hd__clkbuf_16
set cts_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts_cluster_size 20
set cts_cluster_diameter 60
set macro_clock_pin clk0
set trellis_registers u_trl.*
