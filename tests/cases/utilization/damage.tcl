# 500 um2 of buffers more than the placed layout holds, about five points of the core
set master [[$block getDb] findMaster BUFx24_ASAP7_75t_L]
set dbu [$block getDbUnitsPerMicron]
set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
for {set count 0} {$count * $size < 500.0} {incr count} {
  odb::dbInst_create $block $master extra_buffer_$count
}
