# Flat timing of hcu_top with each lane's own netlist and parasitics, one corner a session

set corner [expr {[info exists ::env(FLAT_CORNER)] ? $::env(FLAT_CORNER) : "slow"}]
set lane_out [expr {[info exists ::env(FLAT_LANE_OUT)] ? $::env(FLAT_LANE_OUT) : "build/signoff/hcu_lane"}]
set top_out [expr {[info exists ::env(FLAT_TOP_OUT)] ? $::env(FLAT_TOP_OUT) : "build/signoff/hcu_top"}]
set cells_dir [expr {[info exists ::env(CELLS_DIR)] ? $::env(CELLS_DIR) : "build/cells"}]
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# The SRAMs have no -40 C view, so the fast corner takes their -55 C one
switch $corner {
  slow {
    set extraction slow_1p08V_125C
    set sram_corner slow_1p08V_125C
  }
  fast {
    set extraction fast_1p32V_m40C
    set sram_corner fast_1p32V_m55C
  }
  default {
    puts "FAIL  flat timing: unknown corner $corner (slow or fast)"
    exit 1
  }
}

# The top's functional constraints as its own sign-off run resolved them at
# this corner. hcu_top_func.sdc counts the port budgets from the register
# whose clock arrival lies nearest the mean. Read flat, that mean takes in
# every lane register, and the budgets then count from a lane register
# (run R07: u_lane2/u_walk/s8_high[2], 5.064 ns at the slow corner, where
# the top's sign-off counted from a top register); the resolved file keeps
# the top's reference register, so that ports are timed here as there.
set sdc $top_out/timing/func/$extraction/effective.sdc

set inputs [list \
  $cells_dir/lib/sg13g2_stdcell_$extraction.lib \
  $sram_dir/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram_corner.lib \
  $sram_dir/RM_IHPSG13_2P_512x32_c2_bm_bist_$sram_corner.lib \
  $lane_out/layout/final.v \
  $top_out/layout/final.v \
  $lane_out/parasitics/$extraction.spef \
  $top_out/parasitics/$extraction.spef \
  $sdc]
set missing {}
foreach path $inputs {
  if {![file exists $path]} {
    lappend missing $path
  }
}
if {[llength $missing] > 0} {
  puts "FAIL  flat timing $corner: missing [join $missing {, }]"
  exit 1
}
lassign $inputs cell_lib sp_lib tp_lib lane_netlist top_netlist lane_spef top_spef

# Netlists
read_liberty $cell_lib
read_liberty $sp_lib
read_liberty $tp_lib
read_verilog $lane_netlist
read_verilog $top_netlist
if {![link_design hcu_top]} {
  puts "FAIL  flat timing $corner: hcu_top does not link"
  exit 1
}

set lanes [get_cells -quiet -filter "ref_name == hcu_lane" *]
if {[llength $lanes] == 0} {
  puts "FAIL  flat timing $corner: no hcu_lane instance in $top_netlist"
  exit 1
}

# Parasitics, the lane's once for every instance
read_spef $top_spef
foreach lane $lanes {
  read_spef -path [get_full_name $lane] $lane_spef
}

# Constraints with the built tree, the clocks propagated. The resolved file
# gives port loads in fF (10 for the 0.010 pF of hcu_top_func.sdc) and
# carries no unit line, so it is read with fF as the command unit, and any
# other load value stops the check.
set channel [open $sdc]
set loads [regexp -all -inline {set_load -pin_load ([0-9.]+)} [read $channel]]
close $channel
set odd_loads [lsort -unique [lmap {line value} $loads {expr {$value == 10.0 ? [continue] : $value}}]]
if {[llength $loads] == 0 || [llength $odd_loads] > 0} {
  puts "FAIL  flat timing $corner: port loads in $sdc are not the expected 10 fF: [llength $loads] loads, others [join $odd_loads {, }]"
  exit 1
}
set_cmd_units -capacitance fF
read_sdc $sdc
set_cmd_units -capacitance pF
set_propagated_clock [all_clocks]

# Lane crossings
# The top's SDC sees a lane as a block, so the lane's own crossing bounds
# from hcu_lane_func.sdc are applied here to each instance, with the link
# clock of that lane. Bound, pins and reasons are the same as there.
set crossing_bound 5.0
set drop_count_bound 3.0

proc lane_pins {lane patterns} {
  set pins {}
  foreach pattern $patterns {
    lappend pins {*}[get_pins -quiet $lane/$pattern]
  }
  if {[llength $pins] == 0} {
    puts "FAIL  flat timing: no pin of $lane matches $patterns"
    exit 1
  }
  return $pins
}

foreach lane $lanes {
  set name [get_full_name $lane]
  if {![regexp {(\d+)$} $name -> index]} {
    puts "FAIL  flat timing: no lane number in $name"
    exit 1
  }
  set link_clock [get_clocks link${index}_clk]
  set core_sync_inputs [lane_pins $name {
    u_fifo/write_sync*.u_sync.stage1*/D
    u_fifo/u_link_state_sync.stage1*/D
    u_fifo/u_write_state_sync.stage1*/D
  }]
  set drop_sync_inputs [lane_pins $name {u_fifo/drop_sync*.u_sync.stage1*/D}]
  set link_sync_inputs [lane_pins $name {u_fifo/read_sync*.u_sync.stage1*/D}]
  set fifo_read_inputs [lane_pins $name {u_fifo/read_word*/D u_fifo/flush_mark*/D}]

  # Write pointer and link reset state into the core synchronizers
  set_max_delay $crossing_bound -ignore_clock_latency -from $link_clock -to $core_sync_inputs
  # The synchronizer resolves a change in any cycle, which leaves no hold relation
  set_false_path -hold -from $link_clock -to $core_sync_inputs

  # Drop count into the core synchronizers
  set_max_delay $drop_count_bound -ignore_clock_latency -from $link_clock -to $drop_sync_inputs
  set_false_path -hold -from $link_clock -to $drop_sync_inputs

  # Read pointer into the link synchronizers
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to $link_sync_inputs
  # The synchronizer resolves a change in any cycle, which leaves no hold relation
  set_false_path -hold -from [get_clocks core_clk] -to $link_sync_inputs

  # FIFO words into the core read register, read only behind the synchronized pointer
  set_max_delay $crossing_bound -ignore_clock_latency -from $link_clock -to $fifo_read_inputs
  # A word stays unchanged for two core cycles or more before it is read
  set_false_path -hold -from $link_clock -to $fifo_read_inputs
}

report_parasitic_annotation
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 3
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 3

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "flat timing %s: %d lanes, worst setup %.3f ns, worst hold %.3f ns" $corner [llength $lanes] $setup $hold]
if {$setup < 0 || $hold < 0} {
  puts [format "FAIL  flat timing %s: negative slack (setup %.3f ns, hold %.3f ns)" $corner $setup $hold]
  exit 1
}
puts [format "PASS  flat timing %s: setup %.3f ns, hold %.3f ns" $corner $setup $hold]
