# ============================================================================
# utilization_spares.tcl  Spare buffers worth 3% of the core
# ============================================================================

set block        [ord::get_db_block]
set spare_master [[ord::get_db] findMaster sg13g2_buf_16]
set core         [$block getCoreArea]
set spare_area   [expr {0.03 * double([$core dx]) * [$core dy]}]
set spares       [expr {int(ceil($spare_area / ([$spare_master getWidth] * double([$spare_master getHeight]))))}]
for {set index 0} {$index < $spares} {incr index} {
  odb::dbInst_create $block $spare_master spare_buffer_$index
}
puts "utilization_spares: added $spares sg13g2_buf_16"
