# The leaf clock buffers keep free sites on each side through every legalization after the tree,
# since the padding is not saved with the database.
set leaf_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]] || [string match clkbuf_macro_* [$inst getName]]} {
    lappend leaf_buffers $inst
  }
}
set_placement_padding -instances $leaf_buffers -left $clock_leaf_padding -right $clock_leaf_padding
