# Global routing and antenna repair

# No capacity is taken off any layer. With 0.45, 0.35, 0.1 and 0.1 on met1 to met4 the placed design
# came to 42% usage and 5,512 overflow after three rip-up rounds, with 0.2, 0.2, 0.1 and 0.1 to 512,
# and with none to 112, nearly all of it in gcells that a macro edge covers.
set routing_adjustments {}

# Overflow of one wire in a gcell that a macro edge crosses is let through to the detailed router, which
# reaches those pins on its own tracks, up to macro_edge_overflow gcells. Any other overflow stops the
# stage. The gcell grid itself is in the floorplan settings.
set macro_edge_overflow 40
set congestion_iterations 100

# antennas
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_iterations 5
set antenna_margin 30
