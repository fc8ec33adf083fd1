yosys -import

set top $::env(TOP)
set out $::env(OUT_DIR)

# LIBRARIES
foreach lib [concat $::env(LIBS) $::env(MACRO_LIB)] {
  read_liberty -lib $lib
}

set dont_use {}
foreach cell $::env(DONT_USE) {
  lappend dont_use -dont_use $cell
}
set liberty {}
foreach lib $::env(LIBS) {
  lappend liberty -liberty $lib
}
set macro_liberty {}
foreach lib $::env(MACRO_LIB) {
  lappend macro_liberty -liberty $lib
}

# READ
set slang_args [list --top $top -D SYNTHESIS --ignore-assertions]
foreach module $::env(BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# GENERIC SYNTHESIS
synth -top $top -flatten -noabc
opt -purge

# Cells take the names of the registers they drive, which keeps synchronizer stages findable.
yosys rename -wire

# FLOPS
dfflibmap -liberty $::env(FLOP_LIB) {*}$dont_use
opt

# LOGIC MAPPING
setundef -zero
set constr [open $out/abc.constr w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constr "set_load 3.9"
close $constr
abc -script $::env(ABC_SCRIPT) {*}$liberty {*}$dont_use -constr $out/abc.constr -D $::env(CLOCK_PERIOD_PS)

# CLEAN UP
# Black boxes carry the elaborated parameters of their module, which the netlist readers reject.
foreach module $::env(BLACKBOXES) {
  set text [tee -q -s result.string dump t:$module]
  foreach name [lsort -unique [regexp -all -inline {parameter \\(\S+)} $text]] {
    if {![string match "parameter*" $name]} {
      setparam -unset $name t:$module
    }
  }
}
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HI) -locell {*}$::env(TIE_LO)
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# REPORTS
tee -o $out/reports/synth_stat.txt stat {*}$liberty {*}$macro_liberty
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
