# Synthesis at the slow corner, units kept as hierarchy
yosys -import
source flow/settings.tcl

set out $::env(OUT)
set libs [cell_libs SS $synth_flavours]

foreach lib [concat $libs $macro_libs] {
  read_liberty -lib $lib
}

read_slang --keep-hierarchy --top $top {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Units and their main blocks, down to three instance levels, stay as modules
# so that every cell name carries its unit. Deeper modules and the wrappers
# around kit cells and macros are dissolved into their parents.
foreach module [tee -q -s result.string select -list-mod rtu_*] {
  lassign [split $module $] name path
  set depth [llength [lsearch -all -regexp [split $path .] {^u_}]]
  if {$name ni $wrappers && $depth <= 3} {
    setattr -mod -set keep_hierarchy 1 $module
  }
}

synth -top $top -flatten -noabc
opt -purge

# No adder map: the full-adder cells are slower than what ABC builds.
techmap
opt -fast

dfflegalize -cell {$_DFF_P_} x
yosys rename -wire -suffix _reg {t:$_DFF_P_}
techmap -map flow/flop_map.v
opt

set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_R"
puts $constraints "set_load 3.9"
close $constraints

# A delay-driven mapping that keeps the structure of the prefix adders; the
# default script rebuilds them as ripple chains. Yosys fills in the delay
# target only in its own script, so it is written into ours here.
set template [open flow/abc.script]
set script [open $out/abc.script w]
puts -nonewline $script [string map [list {{D}} $core_period_ps] [read $template]]
close $script
close $template

abc -D $core_period_ps -script $out/abc.script -constr $out/abc.constr \
  {*}[concat {*}[lmap lib $libs { list -liberty $lib }]] \
  {*}[concat {*}[lmap cell $synth_dont_use { list -dont_use $cell }]]

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L

tee -o $out/check.rpt check -mapped
tee -o $out/stat.rpt stat {*}[concat {*}[lmap lib [concat $libs $macro_libs] { list -liberty $lib }]]
write_verilog -noattr -noexpr -nohex -nodec $out/$top.v
