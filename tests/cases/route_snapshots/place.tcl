# Places and routes globally the test block of the snapshot test (run.sh), in build/route_snapshots/.
set platform $::env(FLOW_HOME)/platforms/sky130hd
set lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_liberty $lib
read_verilog $::env(WORK)/block_syn.v
link_design block
initialize_floorplan -die_area {0 0 200 200} -core_area {5 5 195 195} -site unithd
source $platform/make_tracks.tcl
place_pins -hor_layers met3 -ver_layers met2
global_placement -density 0.8 -skip_io
detailed_placement
set_routing_layers -signal met1-met4
global_route
write_db $::env(WORK)/groute.odb
