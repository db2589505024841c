# Synthesis

yosys -import

set level $::env(LEVEL)
set build $::env(BUILD)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $build/reports

# Read the slow-corner cells
set logic_libs {}
foreach vt {LVT RVT SLVT} {
  lappend logic_libs \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach lib $logic_libs {
  read_liberty -lib $lib
}
foreach vt {LVT RVT SLVT} {
  read_liberty -lib $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# Read macros and hardened blocks as black boxes
set blackboxes {}
foreach name $::env(BLACKBOXES) {
  lappend blackboxes --blackboxed-module $name
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty -lib $lib
  set file [open $lib]
  foreach {- name} [regexp -all -inline -line {^\s*cell\s*\(\s*"?([\w]+)"?\s*\)} [read $file]] {
    lappend blackboxes --blackboxed-module $name
  }
  close $file
}

# Elaborate
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $level \
  {*}$blackboxes {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $level

# Map arrays to flops word by word before synthesis. Left to synth, its
# memory passes merge the words of an array that is written only at
# constant addresses into one wide word, and the flops' names then no
# longer say which word they hold (1,045 registers unpaired in sign-off's
# RTL comparison of run 18b).
yosys proc
yosys memory_map

# Keep the modules that the floorplan places as groups
foreach name $::env(KEEP_INSTANCES) {
  set found [tee -q -s result.string select -list */$name */*.$name]
  if {[string trim $found] eq ""} {
    log "Note: no instance $name to keep"
    continue
  }
  setattr -set keep_hierarchy 1 */$name */*.$name
}

# Coarse and fine synthesis, then clock gating. clockgate only sees
# fine-grained flops, and it leaves a flop ungated when its reset overrides
# the enable, so such flops are first recast as reset-under-enable flops
# whose enable includes the reset. Their gates then open during reset.
synth -top $level -flatten -run :fine

# Tie registers that are never loaded to 0. opt_dff leaves them undefined,
# and a later opt picks a value for each of their readers on its own, while
# sign-off's RTL comparison holds them at 0. With eight slots the parked
# quad's registers are never loaded, and the idle staging banks' addresses
# differed (12 SRAM inputs).
setundef -zero
synth -top $level -run fine:check -noabc
dfflegalize -cell \$_DFF_P_ 01 -cell \$_DFFE_PP_ 01 \
  -cell \$_SDFF_PN0_ 01 -cell \$_SDFF_PN1_ 01 -cell \$_SDFF_PP0_ 01 -cell \$_SDFF_PP1_ 01 \
  -cell \$_SDFFCE_PN0P_ 01 -cell \$_SDFFCE_PN1P_ 01 -cell \$_SDFFCE_PP0P_ 01 -cell \$_SDFFCE_PP1P_ 01 \
  -cell \$_DFF_PN0_ 01 -cell \$_DFF_PN1_ 01 -cell \$_DFFE_PN0P_ 01 -cell \$_DFFE_PN1P_ 01
opt_merge
opt_clean
tee -o $build/reports/synth_clock_gating.txt stat t:\$_*DFF*
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN)
tee -a $build/reports/synth_clock_gating.txt stat t:\$_*DFF* t:ICG*
opt -purge

# Name each flop after its register bit
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*

# Map flops to cells that have a scan twin
set flop_dont_use {DFFHQx4_* DFFLQx4_*}
set dont_use_args {}
foreach cell [concat $flop_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}] {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

# Map logic on all three Vt flavours
set constraints $build/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.898"
close $file
set liberty_args {}
foreach lib $logic_libs {
  lappend liberty_args -liberty $lib
}
abc -script $::env(FLOW_DIR)/abc.script {*}$liberty_args {*}$dont_use_args \
  -constr $constraints -D $::env(CLOCK_PERIOD)

# Clean up for the netlist
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# Give kept modules their source name. A module kept for several
# instances (the top's reset copies) gets the instance's name after it.
set modules [split [string trim [tee -q -s result.string select -list-mod *]] "\n"]
set uses [dict create]
foreach module $modules {
  if {[regexp {^([A-Za-z_]\w*)\$} $module -> plain]} {
    dict incr uses $plain
  }
}
foreach module $modules {
  if {[regexp {^([A-Za-z_]\w*)\$(.*)$} $module -> plain path]} {
    set name $plain
    if {[dict get $uses $plain] > 1} {
      set name ${plain}_[regsub -all {\W} [lindex [split $path .] end] _]
    }
    yosys rename $module $name
    chtype -map $module $name
  }
}

# Report and write
tee -o $build/reports/synth_check.txt check -mapped
set stat_args {}
foreach lib [concat $logic_libs $flop_lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $::env(MACRO_LIBS)] {
  lappend stat_args -liberty $lib
}
tee -o $build/reports/synth_stat.txt stat -top $level {*}$stat_args
tee -q -o $build/reports/synth_stat.json stat -json -top $level {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
