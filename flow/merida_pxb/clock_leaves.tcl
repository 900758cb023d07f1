# leaf buffers of both trees
# A leaf buffer is a buffer of the tree's own cells whose clock net reaches a register or a
# partition's clk pin.
set block [ord::get_db_block]
set tree_masters [concat $cts_root_buffer $cts_buffers]
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver NULL
  set registers 0
  foreach term [$net getITerms] {
    set master [[$term getInst] getMaster]
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    } elseif {[$master isSequential] || [$master isBlock]} {
      incr registers
    }
  }
  if {$driver eq "NULL" || $registers == 0} continue
  if {[lsearch -exact $tree_masters [[$driver getMaster] getName]] < 0} continue
  lappend leaves $driver
}

# padding
# Sites on both sides of each leaf buffer are kept free, so that no other cell draws on the rails
# right beside it. The padding is not saved with the database, so every stage that legalizes after
# the tree sets it again.
set_placement_padding -instances $leaves -left $clock_leaf_padding -right $clock_leaf_padding
