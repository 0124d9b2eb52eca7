# ============================================================================
# synth.tcl : yosys synthesis of one level to ASAP7
# ============================================================================

yosys -import

set design   $::env(DESIGN)
set out      $::env(OUT)
set period   $::env(CLOCK_PERIOD_PS)
set libs     $::env(SYNTH_LIBS)
set flop_lib [lindex $::env(SYNTH_FLOP_LIB) 0]

# ----------------------------------------------------------------------------
# Read cells, macros and RTL
# ----------------------------------------------------------------------------

foreach lib [concat $libs $::env(MACRO_LIBS)] {
  read_liberty -lib -ignore_miss_func $lib
}

set slang_args [list -D SYNTHESIS --compat=vcs --ignore-assertions --top $design]
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init

hierarchy -check -top $design
foreach module $::env(SYNTH_BLACKBOXES) {
  blackbox =$module
}

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

# Register arrays become one flop per bit under the RTL's own names, before
# the generic script can infer memories: widened words (products[1] holding
# two products) or a case table turned into a ROM with its address register
# moved behind it leave registers that sign-off's rtl check cannot match to
# the RTL.
yosys proc -norom
flatten
opt_expr
opt_clean
memory -nowiden -nordff -norom

# Booth multipliers and Kogge-Stone carry chains, because ABC maps ripple
# adders left by the generic map into long paths at the slow corner.
synth -top $design -flatten -booth -noabc -extra-map +/choices/kogge-stone.v
chformal -remove
delete t:\$print
opt -purge

# ----------------------------------------------------------------------------
# Flops
# ----------------------------------------------------------------------------

# Every flop becomes a plain rising-edge DFFHQNx1, which has a scan twin
# (SDFHx1). Enables and synchronous resets turn into logic ahead of D, and
# dfflegalize stops on any asynchronous reset, since no scan flop has one.
# Flops take the names of their registers, so that the scan scripts and the
# constraints find the synchronizer first stages by name.
dfflegalize -cell {$_DFF_P_} x
yosys rename -wire -suffix _reg t:\$_DFF_P_
dfflibmap -liberty $flop_lib -dont_use {DFFHQx4*} -dont_use {DFFHQNx2*} \
  -dont_use {DFFHQNx3*} -dont_use {DFFL*} -dont_use {DFFASR*} \
  -dont_use {SDF*} -dont_use {DHL*} -dont_use {DLL*} -dont_use {ICG*}
opt
setundef -zero

# ----------------------------------------------------------------------------
# Logic mapping with a delay target
# ----------------------------------------------------------------------------

set abc_script $out/abc.script
set fh [open $abc_script w]
puts $fh "&get -n\n&st\n&dch\n&nf\n&st\n&syn2\n&if -g -K 6\n&synch2\n&nf\n&put"
puts $fh "buffer -c\ntopo\nstime -c\nupsize -c\ndnsize -c"
close $fh

set constr $out/abc.constr
set fh [open $constr w]
puts $fh "set_driving_cell $::env(DRIVER_CELL)"
puts $fh "set_load $::env(PORT_LOAD_FF)"
close $fh

set abc_args [list -script $abc_script -constr $constr -D $period]
foreach lib $libs {
  lappend abc_args -liberty $lib
}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend abc_args -dont_use $pattern
}
abc {*}$abc_args

# ----------------------------------------------------------------------------
# Clean-up and names
# ----------------------------------------------------------------------------

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL) -locell {*}$::env(TIELO_CELL)
insbuf -buf {*}$::env(BUFFER_CELL)

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------

check -assert -mapped
set stat_args {}
foreach lib [concat $libs $::env(MACRO_LIBS)] {
  lappend stat_args -liberty $lib
}
tee -o $out/1_synth.stat.txt stat {*}$stat_args
tee -o $out/1_synth.flops.txt select -count t:DFF*

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v

# The slang front end leaves the generate variables of a blackboxed module as
# parameters on its instances, and OpenSTA's netlist reader stops at any
# parameter override. They are taken out of the written netlist.
set fh [open $out/1_synth.v r]
set netlist [read $fh]
close $fh
foreach module $::env(SYNTH_BLACKBOXES) {
  regsub -all "\n  $module #\\(\n(?:    \\.\[^\n\]*\n)+  \\) " $netlist "\n  $module " netlist
}
set fh [open $out/1_synth.v w]
puts -nonewline $fh $netlist
close $fh
