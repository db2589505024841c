# Common setup

set level $::env(LEVEL)
set build $::env(BUILD)
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set flow_dir $::env(FLOW_DIR)
set sdc_file $::env(SDC_FILE)
file mkdir $build/reports

# Technology and cell views
source $platform/liberty_suppressions.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# Timing views: the slow corner unless CORNERS names others
set corners ss
if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
  set corners $::env(CORNERS)
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set tag [string toupper $corner]
  set libs {}
  foreach vt {LVT RVT SLVT} {
    lappend libs \
      $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  if {$corner eq "ff"} {
    lappend libs {*}$::env(MACRO_LIBS_FF)
  } else {
    lappend libs {*}$::env(MACRO_LIBS)
  }
  foreach lib $libs {
    if {[llength $corners] > 1} {
      read_liberty -corner $corner $lib
    } else {
      read_liberty $lib
    }
  }
}

# Cells that the tools must not pick
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}

proc load_checkpoint {name} {
  global build
  read_db $build/$name.odb
}

proc read_constraints {} {
  global sdc_file platform
  read_sdc $sdc_file
  source $platform/setRC.tcl
  set_dont_use $::dont_use_cells

  # Limit fanout in the flow only. Without it repair_design buffers scan_en
  # and the reset along their Steiner trees, a chain of 60 buffers.
  set_max_fanout 24 [current_design]
}

proc write_checkpoint {name} {
  global build
  write_db $build/$name.odb
}

# Fail on any endpoint that no clock or port delay constrains
proc check_constrained {report} {
  # Inputs bounded only by set_max_delay have no input delay, so a level that
  # has them leaves the input-delay test to sign-off's constrained check.
  set input_check -no_input_delay
  if {[info exists ::env(ASYNC_INPUTS)] && $::env(ASYNC_INPUTS) ne ""} {
    set input_check {}
  }
  check_setup -verbose -unconstrained_endpoints {*}$input_check -no_output_delay \
    -no_clock -loops -multiple_clock > $report
  set file [open $report]
  set text [read $file]
  close $file
  if {[string trim $text] ne ""} {
    puts [join [lrange [split $text "\n"] 0 40] "\n"]
    error "Unconstrained or unclocked timing points, see $report"
  }
}

# Fail on an instance supply pin without a net
proc check_supplies {} {
  set missing 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      if {[$iterm getNet] eq "NULL"} {
        if {$missing < 10} {
          puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr missing
      }
    }
  }
  if {$missing} {
    error "$missing supply pins are not connected"
  }
}

proc report_stage {name} {
  global build
  set report $build/reports/$name.rpt
  report_tns > $report
  report_wns >> $report
  report_worst_slack -max >> $report
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
    -digits 1 >> $report
  report_design_area >> $report
  set file [open $report a]
  puts $file [report_utilization]
  close $file
  report_tns
  report_wns
}

# Utilization: cells with taps and buffers, no fill, over the rows, which
# cover the core less the macros and their halos
proc report_utilization {} {
  set block [ord::get_db_block]
  set cell_area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
  set row_area 0
  foreach row [$block getRows] {
    set site [$row getSite]
    set row_area [expr {$row_area + double([$row getSiteCount]) * [$site getWidth] * [$site getHeight]}]
  }
  set scale [expr {pow([$block getDbUnitsPerMicron], 2)}]
  set result [format "Utilization %.1f%% (cells %.1f um2 over rows %.1f um2)" \
    [expr {100.0 * $cell_area / $row_area}] [expr {$cell_area / $scale}] [expr {$row_area / $scale}]]
  puts $result
  return $result
}

# Put a buffer of the given master at a port, just inside the die
proc buffer_port {bterm master} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set box [$bterm getBBox]
  set margin [ord::microns_to_dbu 1.0]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$die xMin] + $margin), [$die xMax] - $margin)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$die yMin] + $margin), [$die yMax] - $margin)}]
  insert_buffer -buffer_cell $master -net [get_nets [[$bterm getNet] getName]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name [string tolower [$bterm getIoType]]_[regsub -all {\W} [$bterm getName] _]
}
