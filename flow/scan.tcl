# Scan insertion

source $::env(FLOW_DIR)/common.tcl
load_checkpoint 3_pdn
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]

# Chains of each clock: port name and chain count, numbered in this order
set scan_clocks {clk 8}
if {[info exists ::env(SCAN_CLOCKS)] && $::env(SCAN_CLOCKS) ne ""} {
  set scan_clocks $::env(SCAN_CLOCKS)
}

# A chain never ends on a synchronizer's first stage, which the reset
# handshakes name *_alive_first
set no_chain_end {*first_stage* *_alive_first*}

proc pin {inst name} {
  return [$inst findITerm $name]
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "Port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_[[$iterm getMTerm] getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Follow a clock net back through buffers and clock gates to its port
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input ""
    foreach name {CLK A} {
      set candidate [[$driver getInst] findITerm $name]
      if {$candidate ne "NULL" && [$candidate getNet] ne "NULL"} {
        set input $candidate
        break
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Remove tie cells and buffers whose outputs drive nothing
proc remove_idle_drivers {} {
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
        continue
      }
      set used 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && $net ne "NULL"
            && ([$net getITermCount] > 1 || [$net getBTermCount] > 0)} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $inst
        incr removed
      }
    }
  }
}

# Swap each flop for its scan twin under the same name. The twin has two
# more pins, so swapMaster refuses it: rebuild the instance instead.
proc swap_for_twin {inst twin} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin_name net} $nets {
    set iterm [$scan_flop findITerm $pin_name]
    if {$iterm eq "NULL"} {
      error "Scan twin [$twin getName] has no pin $pin_name"
    }
    $iterm connect $net
  }
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  return $scan_flop
}

set scan_en [port_net scan_en]
set flops {}
set unscanned 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF([HL])QNx([1-3])_ASAP7_75t_(L|R|SL)$} $master -> edge size vt]} {
    set scan_flop [swap_for_twin $inst [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]]
    [pin $scan_flop SE] connect $scan_en
    lappend flops $scan_flop
  } elseif {[string match SDF* $master]} {
    lappend flops $inst
  } elseif {[regexp {^(DFF|ASYNC_DFF)} $master]} {
    incr unscanned
  }
}
puts "Scan: [llength $flops] scan flops, $unscanned flops without a scan twin stay out"

# Open every clock gate in shift
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set enable [pin $inst SE]
    $enable disconnect
    $enable connect $scan_en
    incr gates
  }
}
puts "Scan: $gates clock gates take scan_en"

# Rough placement to order the chains by location
global_placement -density 0.65 -overflow 0.3

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Sort the flops of each clock into chains: strips from west to east, each
# run north on its west half and back south on its east half, so that both
# chain ends lie near the south edge
set chain 0
foreach {clock count} $scan_clocks {
  set members {}
  foreach inst $flops {
    if {[clock_port [[pin $inst CLK] getNet]] eq $clock} {
      lappend members [list {*}[location $inst] $inst]
    }
  }
  set total [llength $members]
  if {$total < $count} {
    error "Scan: $total flops on $clock for $count chains"
  }
  set members [lsort -integer -index 0 $members]

  # Chains take the strips in the order of their input pins
  set ports {}
  for {set index $chain} {$index < $chain + $count} {incr index} {
    set box [[[$block findBTerm "scan_in\[$index\]"] getBBox] xMin]
    lappend ports [list $box $index]
  }
  set order [lmap entry [lsort -integer -index 0 $ports] {lindex $entry 1}]

  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * $total / $count}]
    set last [expr {($strip + 1) * $total / $count - 1}]
    set group [lrange $members $first $last]
    set half [expr {[llength $group] / 2}]
    set north [lsort -integer -index 1 [lrange $group 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 1 [lrange $group $half end]]
    set cells [lmap entry [concat $north $south] {lindex $entry 2}]

    # Move a synchronizer's first stage off the chain end
    set end [lindex $cells end]
    foreach pattern $no_chain_end {
      if {[string match $pattern [$end getName]]} {
        set cells [linsert [lrange $cells 0 end-1] end-1 $end]
        break
      }
    }

    # Stitch: QN of each flop into SI of the next, so the chain inverts
    set index [lindex $order $strip]
    set previous [port_net "scan_in\[$index\]"]
    foreach inst $cells {
      [pin $inst SI] connect $previous
      set previous [output_net [pin $inst QN]]
    }
    set out [$block findBTerm "scan_out\[$index\]"]
    set old [$out getNet]
    $out disconnect
    if {$old ne "NULL" && [$old getITermCount] == 0 && [$old getBTermCount] == 0} {
      odb::dbNet_destroy $old
    }
    $out connect $previous
    puts "Scan: chain $index on $clock, [llength $cells] flops, from [[lindex $cells 0] getName] to [[lindex $cells end] getName]"
  }
  incr chain $count
}

# Let a level join its chains to those of its blocks
if {[file exists $flow_dir/scan_$level.tcl]} {
  source $flow_dir/scan_$level.tcl
}

# Drop the tie cells and buffers that the chain outputs replaced
remove_idle_drivers

# Buffer each scan output, which the chain's last flop drove straight.
# In run 20c the timing-driven global placement took all eight out again;
# marked dont-touch here, they lost their supply connections instead.
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    buffer_port $bterm BUFx4f_ASAP7_75t_SL
  }
}

global_connect
check_supplies
write_checkpoint 4_scan
