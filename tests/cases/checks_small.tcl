# Builds the small block's good and bad databases for the check self-tests:
#   openroad -no_init -exit tests/cases/checks_small.tcl
# The good one has a drive-4 clock root and no hold buffers. The bad one has
# hold buffers from a 0.5 ns hold margin and a drive-2 clock root.

set_thread_count 4
set out build/checks/cases
file mkdir $out

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty build/cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog tests/cases/checks_small.v
link_design checks_small

create_clock -name core_clk -period 8.333 [get_ports clk]
set_propagated_clock [all_clocks]

initialize_floorplan -site CoreSite -utilization 20 -aspect_ratio 1 -core_space 5
source $platform/make_tracks.tcl
place_pins -hor_layers Metal3 -ver_layers Metal2
global_placement -skip_io -density 0.3
detailed_placement
source $platform/setRC.tcl
estimate_parasitics -placement
write_db $out/checks_small_good.odb

# Hold margin far beyond the flops' clock-to-output, so every stage is padded
set_clock_uncertainty -hold 0.5 [all_clocks]
repair_timing -hold -hold_margin 0.5
[[ord::get_db_block] findInst u_clock_root] swapMaster [[ord::get_db] findMaster sg13g2_buf_2]
detailed_placement
write_db $out/checks_small_bad.odb
