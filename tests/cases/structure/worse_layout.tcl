# Copy of a level's final layout made worse for the structure report's self-test

read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster sg13g2_buf_8]

proc chain {name input stages x y} {
  global block buffer
  set net $input
  for {set stage 0} {$stage < $stages} {incr stage} {
    set inst [odb::dbInst_create $block $buffer ${name}_$stage]
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_${stage}_net]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  return $net
}

proc move_loads {loads net} {
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
}

# One tie per tied pin
set added 0
foreach tie [$block getInsts] {
  if {[[$tie getMaster] getName] ni {sg13g2_tiehi sg13g2_tielo}} {
    continue
  }
  foreach output [$tie getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    foreach iterm [lrange $loads 1 end] {
      set copy [odb::dbInst_create $block [$tie getMaster] "worse_tie_$added"]
      set net [odb::dbNet_create $block "worse_tie_${added}_net"]
      [lindex [lmap term [$copy getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0] connect $net
      $iterm disconnect
      $iterm connect $net
      lassign [[$iterm getInst] getLocation] x y
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr added
    }
  }
}
puts "$added ties added"

# The clock port's net, and the first net down the tree from it that a
# buffer drives and that reaches registers
set port [$block findBTerm core_clk]
set root [$port getNet]
set port_x [[$port getBBox] xMin]
set port_y [[$port getBBox] yMin]
set leaf ""
set queue [list $root]
while {[llength $queue] > 0 && $leaf eq ""} {
  set queue [lassign $queue net]
  set registers {}
  set driver ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[string match sg13g2_buf_* [$master getName]]} {
      lappend queue [[$inst findITerm X] getNet]
    } elseif {[string match sg13g2_slgcp_* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend queue [[$inst findITerm GCLK] getNet]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [$master findMTerm SCD] ne "NULL"} {
      lappend registers $iterm
    }
  }
  if {$driver ne "" && [string match sg13g2_buf_* [[$driver getMaster] getName]] && [llength $registers] >= 2} {
    set leaf $net
  }
}
if {$leaf eq ""} {
  error "no buffer on core_clk's tree drives registers"
}

switch $::env(PNR_LEVEL) {
  hcu_lane {
    # Twenty-four buffers at the root delay every core_clk register past
    # the mean's target, thirty more delay one leaf's registers past the
    # spread's, and a dead-end chain passes the clock cell target of 1000.
    # An unloaded buffer takes 0.05 ns at least.
    lassign [[[lindex $registers 0] getInst] getLocation] x y
    move_loads $registers [chain worse_leaf $leaf 30 $x $y]
    set loads [lmap iterm [$root getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set delayed [chain worse_root $root 24 $port_x $port_y]
    move_loads $loads $delayed
    chain worse_dead_end $delayed 1001 $port_x $port_y
    puts "clock chains: 30 buffers ahead of [llength $registers] registers on [$leaf getName], 24 at the root, 1001 in a dead end"
  }
  hcu_top {
    # Balancing buffers past the target of 300, in a dead end
    set net $root
    for {set index 0} {$index < 301} {incr index} {
      set inst [odb::dbInst_create $block $buffer "branch_delay_[expr {900000 + $index}]"]
      [$inst findITerm A] connect $net
      set net [odb::dbNet_create $block "branch_delay_[expr {900000 + $index}]_net"]
      $net setSigType CLOCK
      [$inst findITerm X] connect $net
      $inst setLocation $port_x $port_y
      $inst setPlacementStatus PLACED
    }
    puts "301 balancing buffers in a dead end on [$root getName]"
  }
}

write_db $::env(WORSE_DB)
