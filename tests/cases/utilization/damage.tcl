# 500 um2 of buffers more than the layout holds, about five points of the core
set master [[$block getDb] findMaster BUFx24_ASAP7_75t_L]
set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
for {set count 0} {$count * $size < 500.0} {incr count} {
  odb::dbInst_create $block $master extra_buffer_$count
}
