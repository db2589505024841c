# Module patch on a flat database

# Name of a net or instance as the database keeps it
proc database_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_net_named {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [database_name $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  return NULL
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The nets on frozen cell pins, with their counts
proc pin_votes {prefix pins} {
  set block [ord::get_db_block]
  set votes [dict create]
  foreach pin $pins {
    set slash [string last / $pin]
    set inst [$block findInst "$prefix/[database_name [string range $pin 0 [expr {$slash - 1}]]]"]
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict incr votes [$iterm getNet]
    }
  }
  return $votes
}

# Net of a port bit, by the parent's name. The flow swaps like pins and
# adds buffers, so a frozen cell pin can carry another signal than the
# netlist gives it: looked up at the pins first, input resident[0] of the
# LOD decision found the net of another lane. An input's net must be
# driven from outside the instance. For an output, buffers that the flow
# put behind the instance's driver are walked back to the net that the
# instance itself drives. The frozen cell pins serve only where the
# parent's net is gone.
proc boundary_net {prefix entry} {
  set block [ord::get_db_block]
  lassign $entry bit direction parent pins loads
  set net [find_net_named $parent]
  if {$net ne "NULL"} {
    if {$direction eq "input"} {
      set driver [net_driver $net]
      if {$driver eq "NULL" || ![string match "$prefix/*" [$driver getName]]} {
        return $net
      }
    } else {
      for {set step 0} {$step < 8} {incr step} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
          break
        }
        if {[string match "$prefix/*" [$driver getName]]} {
          return $net
        }
        if {![string match BUF* [[$driver getMaster] getName]]} {
          break
        }
        set net [[$driver findITerm A] getNet]
      }
    }
  }
  # the net that most of the frozen cell pins still carry
  set votes [pin_votes $prefix $pins]
  # an input whose frozen pins all went with a buffer that the flow
  # removed: the net that the buffer's loads carry now, if driven from
  # outside the instance
  if {![dict size $votes] && $direction eq "input"} {
    dict for {net count} [pin_votes $prefix $loads] {
      set driver [net_driver $net]
      if {$driver eq "NULL" || ![string match "$prefix/*" [$driver getName]]} {
        dict set votes $net $count
      }
    }
    set pins $loads
    if {[dict size $votes]} {
      puts "Patch: port bit $bit found behind a removed buffer"
    }
  }
  if {![dict size $votes]} {
    error "Patch: no net for port bit $bit (parent net $parent)"
  }
  set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
  puts "Patch: port bit $bit found at [dict get $votes $best] of [llength $pins] frozen cell pins, not by its parent net $parent"
  return $best
}

# Replace every cell of the instance by the patched module's cells. Returns
# the new instances and the names of the removed ones.
proc patch_module {data_file} {
  source $data_file
  set block [ord::get_db_block]
  set prefix [database_name $patch_instance]

  # Find the boundary nets while the frozen cells still stand
  set ports [dict create]
  foreach entry $patch_boundary {
    dict set ports [lindex $entry 0] [boundary_net $prefix $entry]
  }
  puts "Patch: [dict size $ports] port bits of $patch_instance found"

  # Note the other cells on the frozen cells' inner nets, such as repair
  # buffers, which the sweep below may remove
  set boundary_nets [lsort -unique [dict values $ports]]
  set frozen_cells [lmap inst [$block getInsts] {expr {[string match "$prefix/*" [$inst getName]] ? $inst : [continue]}}]
  set neighbours {}
  foreach inst $frozen_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [lsearch -exact $boundary_nets $net] >= 0 || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        if {![string match "$prefix/*" [[$other getInst] getName]]} {
          lappend neighbours [[$other getInst] getName]
        }
      }
    }
  }
  set neighbours [lsort -unique $neighbours]

  # Remove the frozen cells and their inner nets
  set removed {}
  set inner {}
  foreach inst $frozen_cells {
    lappend removed [$inst getName]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [lsearch -exact $boundary_nets [$iterm getNet]] < 0} {
        lappend inner [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  foreach net [lsort -unique $inner] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getITermCount] == 0 && [$net getBTermCount] == 0} {
      odb::dbNet_destroy $net
    }
  }

  # Create the patched cells, one tie cell for each constant pin
  set added {}
  set nets [dict create]
  set ties 0
  foreach cell $patch_cells {
    lassign $cell master_name name connections
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "Patch: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master "$prefix/eco_[database_name $name]"]
    lappend added $inst
    foreach {pin reference} $connections {
      lassign [split $reference :] kind value
      switch $kind {
        port {
          set net [dict get $ports $value]
        }
        net {
          if {![dict exists $nets $value]} {
            dict set nets $value [odb::dbNet_create $block "$prefix/eco_[database_name $value]"]
          }
          set net [dict get $nets $value]
        }
        const {
          set tie_master [expr {$value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
          set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_master] "$prefix/eco_tie$ties"]
          set net [odb::dbNet_create $block "$prefix/eco_tie$ties"]
          [$tie findITerm [expr {$value ? "H" : "L"}]] connect $net
          lappend added $tie
          incr ties
        }
      }
      [$inst findITerm $pin] connect $net
    }
  }
  puts "Patch: [llength $removed] cells removed, [llength $added] added ($ties tie cells)"
  lappend removed {*}[sweep_dead_cells $neighbours]
  return [list $added $removed]
}

# Remove the named cells, and the cells that drive only them, once the
# patch has left them without loads (repair buffers between removed cells)
proc sweep_dead_cells {names} {
  set block [ord::get_db_block]
  set removed {}
  while {[llength $names]} {
    set name [lindex $names 0]
    set names [lrange $names 1 end]
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getType] ne "CORE" || [[$inst getMaster] isSequential]} {
      continue
    }
    set loads 0
    set inputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        incr loads [expr {[$net getITermCount] - 1 + [$net getBTermCount]}]
      } else {
        lappend inputs $net
      }
    }
    if {$loads} {
      continue
    }
    set nets [lmap iterm [$inst getITerms] {expr {[$iterm getNet] eq "NULL" ? [continue] : [$iterm getNet]}}]
    lappend removed $name
    odb::dbInst_destroy $inst
    foreach net $inputs {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend names [[$iterm getInst] getName]
        }
      }
    }
    foreach net $nets {
      if {[$net getSigType] ni {POWER GROUND} && [$net getITermCount] == 0 && [$net getBTermCount] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  puts "Patch: [llength $removed] cells left without loads removed"
  return $removed
}
