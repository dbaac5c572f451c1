source flow/settings.tcl

read_db $build_dir/pdn.odb
foreach lib $kit_libs_slow {
  read_liberty $lib
}
read_sdc $flow_sdc
source $kit_rc
set_dont_use $kit_dont_use
set_routing_layers -signal $routing_layers
source flow/planned_clocks.tcl
apply_planned_clocks $flow_sdc

# GLOBAL PLACEMENT
set routability [expr {$place_routability_driven ? "-routability_driven" : ""}]
global_placement -timing_driven {*}$routability -density $place_density

# SCAN CHAINS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_masters [dict values $scan_twins]

proc driver_of {net} {
  if {$net eq "NULL"} {
    return {}
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return {}
}

# Follows a net back through buffers, inverters and clock gates. Returns the
# port, or the register or gate output that starts it.
proc source_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {[lindex $driver 0] ne "pin"} {
      return $driver
    }
    set inst [[lindex $driver 1] getInst]
    set through [$inst findITerm CLK]
    if {$through ne "NULL" && [[[lindex $driver 1] getMTerm] getName] ne "GCLK"} {
      return $driver
    }
    if {$through eq "NULL"} {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      if {[llength $inputs] != 1} {
        return $driver
      }
      set through [lindex $inputs 0]
    }
    set net [$through getNet]
  }
  return $driver
}

proc domain_of {inst} {
  set root [source_of [[$inst findITerm CLK] getNet]]
  if {[lindex $root 0] eq "port"} {
    return [lindex $root 1]
  }
  return [[[lindex $root 1] getInst] getName]
}

source flow/gplace_spares.tcl

set flops {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] >= 0} {
    lappend flops $inst
    set domain($inst) [domain_of $inst]
  }
}

# A synchronizer's first stage is a flop whose data comes from another
# domain's flop or from a constant. It is chained straight into the flop that
# it feeds, so no chain ends on it and it drives nothing else in shift.
set follower [dict create]
set first_stages 0
foreach inst $flops {
  set source [source_of [[$inst findITerm D] getNet]]
  if {[lindex $source 0] ne "pin"} {
    continue
  }
  set source_inst [[lindex $source 1] getInst]
  set source_master [[$source_inst getMaster] getName]
  if {[lsearch -exact $scan_masters $source_master] >= 0} {
    if {$domain($source_inst) eq $domain($inst)} {
      continue
    }
  } elseif {$source_master ni [list [lindex $kit_tie_high 0] [lindex $kit_tie_low 0]]} {
    continue
  }
  set q_net [[$inst findITerm Q] getNet]
  if {$q_net eq "NULL"} {
    continue
  }
  foreach iterm [$q_net getITerms] {
    set load [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [info exists domain($load)]
        && $domain($load) eq $domain($inst) && ![dict exists $follower $inst]} {
      dict set follower $inst $load
      set is_follower($load) 1
      incr first_stages
    }
  }
}

# Units of one flop, or a first stage with its follower, in column order
set die_top [[$block getDieArea] yMax]
proc location_key {inst} {
  lassign [$inst getLocation] x y
  set column [expr {int($x / ($::scan_column_width * $::dbu))}]
  set height [expr {$column % 2 ? $::die_top - $y : $y}]
  return [expr {wide($column) * 1000000000 + $height}]
}
set units {}
foreach inst $flops {
  if {[info exists is_follower($inst)]} {
    continue
  }
  set unit [list $inst]
  if {[dict exists $follower $inst]} {
    lappend unit [dict get $follower $inst]
  }
  lappend units [list [location_key $inst] $unit]
}
set units [lsort -integer -index 0 $units]

# Cut into chains of equal length, then group each chain by clock domain so
# that it changes domain as seldom as possible.
set total [llength $flops]
set chains {}
set chain {}
set count 0
set index 0
foreach unit $units {
  set members [lindex $unit 1]
  lappend chain $members
  incr count [llength $members]
  if {$index < $scan_chains - 1 && $count >= round(($index + 1) * double($total) / $scan_chains)} {
    lappend chains $chain
    set chain {}
    incr index
  }
}
lappend chains $chain

lassign $kit_tie_high tie_cell tie_pin
set tie_master [[ord::get_db] findMaster $tie_cell]
set latch_master [[ord::get_db] findMaster $lockup_latch]
set scan_en_net [[$block findBTerm $scan_enable_port] getNet]

proc net_of_pin {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $iterm connect $net
  }
  return $net
}

proc lockup_after {inst chain_index number} {
  set name "scan_lockup_${chain_index}_${number}"
  set latch [odb::dbInst_create $::block $::latch_master $name]
  set tie [odb::dbInst_create $::block $::tie_master "${name}_tie"]
  lassign [$inst getLocation] x y
  foreach cell [list $latch $tie] {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  [$latch findITerm D] connect [net_of_pin [$inst findITerm Q] "[$inst getName]_scan_q"]
  [$latch findITerm GATE_N] connect [[$inst findITerm CLK] getNet]
  set high [odb::dbNet_create $::block "${name}_high"]
  [$tie findITerm $::tie_pin] connect $high
  [$latch findITerm RESET_B] connect $high
  set out [odb::dbNet_create $::block "${name}_q"]
  [$latch findITerm Q] connect $out
  $latch setDoNotTouch 1
  $tie setDoNotTouch 1
  return $out
}

set report [open $report_dir/scan_chains.rpt w]
set listing [open $build_dir/scan_chains.txt w]
set lengths {}
set lockups 0
set chain_index 0
foreach chain $chains {
  set domains {}
  foreach members $chain {
    set first [lindex $members 0]
    if {[lsearch -exact $domains $domain($first)] < 0} {
      lappend domains $domain($first)
    }
  }
  # The scan outputs are timed on core_clk, so a chain ends in that domain.
  # A chain that ended on a link or ring flop would cross into core_clk at
  # its scan output in mission mode.
  set core_at [lsearch -exact $domains $scan_out_domain]
  if {$core_at >= 0} {
    set domains [concat [lreplace $domains $core_at $core_at] [list $scan_out_domain]]
  }
  set sequence {}
  foreach wanted $domains {
    foreach members $chain {
      if {$domain([lindex $members 0]) eq $wanted} {
        lappend sequence {*}$members
      }
    }
  }

  set scan_in [$block findBTerm "scan_in\[$chain_index\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$chain_index"]
    $scan_in connect $previous
  }
  set previous_inst {}
  set number 0
  foreach inst $sequence {
    if {$previous_inst ne "" && $domain($previous_inst) ne $domain($inst)} {
      set previous [lockup_after $previous_inst $chain_index $number]
      incr number
    }
    [$inst findITerm SCD] connect $previous
    set previous [net_of_pin [$inst findITerm Q] "[$inst getName]_scan_q"]
    set previous_inst $inst
    puts $listing "$chain_index [$inst getName] $domain($inst)"
  }

  # The scan output leaves its tie cell for the chain's last flop.
  set scan_out [$block findBTerm "scan_out\[$chain_index\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set drivers {}
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
    }
    if {[llength [$old getITerms]] == [llength $drivers]} {
      foreach driver $drivers {
        odb::dbInst_destroy $driver
      }
      odb::dbNet_destroy $old
    }
  }
  $scan_out connect $previous

  lappend lengths [llength $sequence]
  incr lockups $number
  puts $report [format "chain %d: %d flops, domains %s, %d lockup latches, from %s to %s" \
    $chain_index [llength $sequence] [join $domains " "] $number \
    [[lindex $sequence 0] getName] [[lindex $sequence end] getName]]
  incr chain_index
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts $report [format "flops %d, chains %d, lengths %d to %d (%.2f%%), lockup latches %d, synchronizer first stages %d" \
  $total [llength $chains] $shortest $longest [expr {100.0 * ($longest - $shortest) / $longest}] $lockups $first_stages]
close $report
close $listing
if {($longest - $shortest) > $scan_balance * $longest} {
  error "scan chains differ by more than [expr {100 * $scan_balance}]% in length"
}
puts [exec cat $report_dir/scan_chains.rpt]

# LEGALIZE
# Legal sites here keep the halos clear for the checks that read this stage.
global_connect
detailed_placement
check_placement

# SAVE
write_db $build_dir/gplace.odb
write_def $build_dir/gplace.def
