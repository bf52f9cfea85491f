# usage: openroad -no_init -exit scripts/flat_timing_placed.tcl, with ODB and OUT set
set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(OUT)

foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2\[12\]*] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
foreach lib [split [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : ""}]] {
  read_liberty $lib
}
read_db $::env(ODB)
source $platform/setRC.tcl

# the folders of a sign-off run
file mkdir $out/layout $out/parasitics
write_verilog $out/layout/final.v
# The placement estimate has no corner, so one file serves both.
estimate_parasitics -placement -spef_file $out/parasitics/SS.spef
file copy -force $out/parasitics/SS.spef $out/parasitics/FF.spef
