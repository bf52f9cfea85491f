yosys -import

set block $::env(BLOCK)
set out $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set libdir $platform/lib/NLDM
set period $::env(CORE_PERIOD_PS)

# mapping libraries
# Logic is mapped to LVT at the slow corner. RVT and SLVT come in later, cell by
# cell, through the resizer.
set map_libs [list \
  $libdir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $libdir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $libdir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $libdir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $libdir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
set seq_lib $libdir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set macro_libs {}
foreach name $::env(MACROS) {
  lappend macro_libs $libdir/$name.lib
}

# DFFHQx4 has no scan twin and the scan flops have no low-active clock, so
# logic maps to DFFHQN*. Only the reset synchronizers keep DFFASRHQN, which
# stays out of the chains.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

read_liberty -overwrite -setattr liberty_cell -lib {*}$map_libs {*}$macro_libs

set slang_args [list -D SYNTHESIS --top $block --ignore-assertions]
foreach {name value} $::env(PARAMS) {
  lappend slang_args -G $name=$value
}
foreach name $::env(BLACKBOXES) {
  lappend slang_args --blackboxed-module $name
}
read_slang {*}$slang_args {*}$::env(FILES)
setattr -unset init

# Booth multipliers and Kogge-Stone carry logic, since the default ripple
# carry of a 48-bit counter alone is deeper than the cycle
hierarchy -check -top $block
synth -top $block -flatten -noabc -booth -run :fine
synth -top $block -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v -run fine:check
opt_clean -purge

# registers take the name of the wire they drive, bit by bit
yosys rename -wire -suffix _reg {t:$_*DFF*}

# flops and logic
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero

# ABC sizes for a BUFx2 driver and the load of four BUFx2 inputs.
set constr $out/abc.constr
set file [open $constr w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.898"
close $file
set lib_args {}
foreach lib $map_libs {
  lappend lib_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args -constr $constr -D $period

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L

# Hardened blocks are instantiated without overrides, so the default values
# that the frontend writes on each instance are dropped. The netlist reader of
# the place and route tools takes no parameters.
foreach name $::env(BLACKBOXES) {
  set listing [tee -q -s result.string dump t:$name]
  foreach {line param} [regexp -all -inline -line {^\s+parameter \\(\S+)} $listing] {
    setparam -unset $param t:$name
  }
}

tee -o $out/synth_check.txt check
foreach lib $macro_libs {
  lappend lib_args -liberty $lib
}
tee -o $out/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -noexpr -nohex -nodec $out/synth.v
