# Power grid

set power_net VPWR
set ground_net VGND
set rail_width 0.48
set strap4_width 1.6
set strap4_pitch 54.4
set strap5_width 1.6
set strap5_pitch 54.4
