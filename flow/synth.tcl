yosys -import

set design $::env(DESIGN)
set build $::env(BUILD)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# LIBRARIES
# Slow corner, LVT first so that flops come from LVT. ABC reads no gzip, so the views are unpacked into the build.
file mkdir $build/lib
set cell_libs {}
foreach vt {LVT RVT SLVT} {
  foreach source [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]] {
    if {[string match *DFFHQN*V* $source]} continue
    set target $build/lib/[file tail [regsub {\.gz$} $source {}]]
    if {[string match *.gz $source]} {
      exec gzip -dc $source > $target
    } else {
      file copy -force $source $target
    }
    lappend cell_libs $target
  }
}
set flop_lib [lsearch -inline -glob $cell_libs *SEQ_LVT_SS*]

set macros {fakeram7_256x32 fakeram7_128x64 fakeregfile_128x64}
set macro_libs {}
foreach macro $macros {
  lappend macro_libs $lib_dir/$macro.lib
}

# DONT USE
# DFFHQx4 has no scan twin, and scan and clock gate cells enter only by hand.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DHL* DLL*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# SOURCES
set sources [lsort [glob rtl/*.sv]]
set package [lsearch -inline -glob $sources *_pkg.sv]
set sources [concat [list $package] [lsearch -all -inline -not -exact $sources $package]]

set blackboxes {}
foreach macro $macros {
  lappend blackboxes --blackboxed-module $macro
}
read_slang -D SYNTHESIS --ignore-assertions --top $design {*}$blackboxes {*}$sources
setattr -unset init

hierarchy -check -top $design

# A register whose output the RTL marks keep is mapped to its flop here, before any optimisation, with the
# inversion on its input so that nothing follows it. Otherwise equal gate enables merge, and the leg
# enable's flop, which always holds 1, folds into a constant even with keep set. The timer passes no rising
# edge through a clock gate whose enable is constant, so the controller would go untimed.
select -set kept w:* a:keep %i %ci1 {t:$*dff*} %i
select -assert-min 1 @kept
opt_dff -keepdc @kept
simplemap @kept
techmap -map flow/keep_flop.v w:* a:keep %i %ci1
select -assert-none w:* a:keep %i %ci1 {t:$_*DFF*} %i
yosys rename -wire w:* a:keep %i %ci1 t:DFF* %i

# GENERIC SYNTHESIS
# The steps of Yosys's synth script, with two changes. The stock adder map and ABC's generic pass give
# slow adders at this size, so both are left out. And every opt is opt_keep_registers below, which is
# Yosys's opt with opt_merge -keepdc: registers of equal next state stay apart, as in the RTL. Merged
# copies (a valid flag and the request register beside it, the top slot of nine modulator units,
# equal state bits after FSM recoding) have no partner in the RTL, and with the restructured
# multipliers resting on random cycles the sign-off RTL comparison failed on 232 registers downstream
# of them. Without the merges it passes, for about 560 more cells after synthesis (runs: Register
# merges and the RTL comparison).

# Yosys's opt and opt -fast, with a fixed four rounds in place of "until nothing changes", and
# opt_merge told to keep flops whose initial value is a don't-care (all of them here) apart.
proc opt_keep_registers {args} {
  set full [expr {"-full" in $args}]
  set expr_args [expr {$full ? {-mux_undef -mux_bool -undriven -fine} : {}}]
  set reduce_args [expr {$full ? {-fine -full} : {}}]
  set dff_args [lsearch -all -inline -glob $args -no*]
  set clean_args [expr {"-purge" in $args ? {-purge} : {}}]
  if {"-fast" in $args} {
    for {set round 0} {$round < 4} {incr round} {
      yosys opt_expr {*}$expr_args
      yosys opt_merge -keepdc
      yosys opt_dff {*}$dff_args
      yosys opt_clean {*}$clean_args
    }
  } else {
    yosys opt_expr {*}$expr_args
    yosys opt_merge -nomux -keepdc
    for {set round 0} {$round < 4} {incr round} {
      yosys opt_muxtree
      yosys opt_reduce {*}$reduce_args
      yosys opt_merge -keepdc
      if {$full} {
        yosys opt_share
      }
      yosys opt_dff {*}$dff_args
      yosys opt_clean {*}$clean_args
      yosys opt_expr {*}$expr_args
    }
  }
}

yosys hierarchy -check -top $design
yosys proc
yosys flatten
yosys opt_expr
yosys opt_clean
opt_keep_registers -nodffe -nosdff
yosys fsm
opt_keep_registers
yosys wreduce
yosys peepopt
yosys opt_clean
yosys alumacc
yosys share
opt_keep_registers
yosys memory -nomap
yosys opt_clean
opt_keep_registers -fast -full
yosys memory_map
opt_keep_registers -full
yosys techmap -map +/techmap.v -map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt_keep_registers -fast
chformal -remove
opt_keep_registers -purge

# Registers take the names of their outputs, so that equivalence and scan find them.
splitnets
yosys rename -wire {t:$_*DFF*}

# MAPPING
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt_keep_registers

setundef -zero

set constraints $build/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.898"
close $channel

set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args -constr $constraints -D 941

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# REPORTS
file mkdir $build/reports
tee -o $build/reports/synth_check.txt check
set stat_args $liberty_args
foreach lib $macro_libs {
  lappend stat_args -liberty $lib
}
tee -o $build/reports/synth_stat.txt stat {*}$stat_args
check -assert -mapped

write_verilog -noexpr -nohex -nodec $build/1_synth.v
