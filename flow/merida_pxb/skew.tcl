# Clock arrival at the registers of both levels, corner by corner. A partition's registers are
# reached at its clk pin plus the insertion delay of its view, from min_clock_tree_path early
# and from max_clock_tree_path late, so each partition counts as one register there.

proc view_insertion {path} {
  set stream [open $path r]
  set text [read $stream]
  close $stream
  set insertion {}
  set pattern {timing_type : KIND_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([-0-9.e]+)}
  foreach kind {min max} {
    if {![regexp [string map [list KIND $kind] $pattern] $text -> value]} {
      error "no ${kind}_clock_tree_path in $path"
    }
    dict set insertion $kind $value
  }
  return $insertion
}

# early and late arrival of the rising clock edge at a pin, in ps
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return {} }
  list $early $late
}

proc spread {values} {
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

proc report_level_skew {path views} {
  set block [ord::get_db_block]
  set stream [open $path w]
  set worst 0.0
  foreach corner {slow fast} {
    set insertion [view_insertion [dict get $views $corner]]
    set top {}
    set partitions {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getName] eq "pxb_source"} {
        set times [clock_arrival [$inst getName]/clk $corner]
        if {$times eq {}} continue
        lassign $times early late
        dict set partitions [$inst getName] [list [expr {$early + [dict get $insertion min]}] \
          [expr {$late + [dict get $insertion max]}]]
        continue
      }
      if {![$master isSequential] || [$inst findITerm CLK] eq "NULL"} continue
      set times [clock_arrival [$inst getName]/CLK $corner]
      if {$times ne {}} { dict set top [$inst getName] $times }
    }

    set top_early [lmap times [dict values $top] { lindex $times 0 }]
    set top_late [lmap times [dict values $top] { lindex $times 1 }]
    set all_early [concat $top_early [lmap times [dict values $partitions] { lindex $times 0 }]]
    set all_late [concat $top_late [lmap times [dict values $partitions] { lindex $times 1 }]]
    set worst [expr {max($worst, [spread $all_early], [spread $all_late])}]

    puts $stream [format "%s: %d top registers, early arrival %.1f to %.1f ps, late %.1f to %.1f ps" $corner \
      [dict size $top] [tcl::mathfunc::min {*}$top_early] [tcl::mathfunc::max {*}$top_early] \
      [tcl::mathfunc::min {*}$top_late] [tcl::mathfunc::max {*}$top_late]]
    puts $stream [format "%s: partition insertion %.1f ps (min) and %.1f ps (max)" $corner \
      [dict get $insertion min] [dict get $insertion max]]
    dict for {name times} $partitions {
      puts $stream [format "%s: %s registers at %.1f ps (early) and %.1f ps (late)" $corner $name {*}$times]
    }
    puts $stream [format "%s: skew over both levels %.1f ps early, %.1f ps late" $corner \
      [spread $all_early] [spread $all_late]]
  }
  close $stream
  return $worst
}
