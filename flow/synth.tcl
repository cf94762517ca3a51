yosys -import

set design $::env(LEVEL)
set out $::env(OUT)
set platform $::env(PLATFORM_DIR)

# libraries at the slow corner
set cell_libs {}
foreach vt $::env(SYNTH_VT) {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend cell_libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  lappend cell_libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
set flop_lib [lindex [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_[lindex $::env(SYNTH_VT) 0]_SS_nldm_*.lib] 0]

foreach lib $cell_libs {
  read_liberty -lib -overwrite $lib
}
foreach lib $::env(SYNTH_BLOCK_LIBS) {
  read_liberty -lib $lib
}

# design
set hardened {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend hardened --blackboxed-module $module
}
read_slang --top $design --ignore-assertions {*}$hardened {*}$::env(SYNTH_SOURCES)
hierarchy -check -top $design
synth -top $design -flatten -noabc

# clock gating
techmap -map flow/sdff_map.v
opt_merge
opt_clean
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(SYNTH_CLOCK_GATE_MIN_FLOPS)
techmap
opt -fast

# every asynchronous flop and latch is a kit cell of a wrapper by now
select -assert-none t:\$_DFF_??? t:\$_DFFE_???? t:\$_DFFSR* t:\$_ALDFF* t:\$_DLATCH* t:\$_SR_*

# flops keep the names of their registers
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*

# flops and logic
set dont_use {}
foreach pattern $::env(SYNTH_DONT_USE) {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $flop_lib {*}$dont_use
opt
setundef -zero

set abc_libs {}
foreach lib $cell_libs {
  lappend abc_libs -liberty $lib
}
abc -script flow/abc.script {*}$abc_libs {*}$dont_use -D $::env(SYNTH_PERIOD_PS)

splitnets
opt_clean -purge

# the timer's Verilog reader takes no parameters on a hardened block's instance
foreach module $::env(SYNTH_BLACKBOXES) {
  set cells [yosys tee -q -s result.string dump t:$module]
  foreach {whole name} [regexp -all -inline {parameter \\(\S+)} $cells] {
    setparam -unset $name t:$module
  }
}

hilomap -hicell {*}$::env(SYNTH_TIEHI) -locell {*}$::env(SYNTH_TIELO)
insbuf -buf {*}$::env(SYNTH_BUFFER)
check -assert -mapped

# reports
set stat_libs {}
foreach lib [concat $cell_libs $::env(SYNTH_BLOCK_LIBS)] {
  lappend stat_libs -liberty $lib
}
tee -o $out/synth_stat.txt stat {*}$stat_libs
tee -q -o $out/synth_stat.json stat -json {*}$stat_libs

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
