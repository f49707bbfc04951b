# Clock insertion delay and skew at the register and macro clock pins, slow and fast corners
set both_corners 1
source flow/setup.tcl

proc verdict {passed} {
  puts [expr {$passed ? "CLOCK REPORT PASS" : "CLOCK REPORT FAIL"}]
  exit [expr {$passed ? 0 : 1}]
}

# Database
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : ""}]
if {$database eq "" || ![file readable $database]} {
  puts "database '$database' not readable (set DATABASE)"
  verdict 0
}
read_db $database
puts "database $database"

# A sink straight on a clock port means there is no tree. We stop here because the
# SDC takes minutes to measure its mean arrival on a clock net of 30,000 pins.
set sink_names {}
foreach pin [all_registers -clock_pins] {
  dict set sink_names [get_full_name $pin] 1
}
set no_tree 0
foreach port {clk reg_clk} {
  set direct 0
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if {[dict exists $sink_names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]} {
      incr direct
    }
  }
  if {$direct} {
    puts "$direct sinks hang straight on the $port port: no clock tree"
    set no_tree 1
  }
}
if {$no_tree} {
  verdict 0
}

set ::clock_tree_built 1
timing_setup
set_propagated_clock [all_clocks]

# Parasitics, extracted at both corners or else estimated
set corners {slow fast}
set spefs {}
foreach corner $corners {
  set name SPEF_[string toupper $corner]
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    dict set spefs $corner $::env($name)
  }
}
if {[dict size $spefs] == [llength $corners]} {
  dict for {corner spef} $spefs {
    read_spef -corner $corner $spef
    puts "parasitics $corner $spef"
  }
} elseif {[dict size $spefs] == 0} {
  estimate_parasitics -placement
  puts "parasitics estimated from placement"
} else {
  puts "a SPEF is given for [dict keys $spefs] only; give one per corner or none"
  verdict 0
}

# Buffers and inverters on the clock path into a sink
proc tree_levels {path} {
  set levels 0
  foreach pin [$path pins] {
    if {[$pin is_top_level_port] || ![$pin is_driver]} {
      continue
    }
    set cell [[$pin instance] liberty_cell]
    if {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
      incr levels
    }
  }
  return $levels
}

# Rising clock edge at a sink, midway between its early and late arrival
# (the same mean the port budgets count from), in ps by clock and corner.
# A sink with no propagated rising arrival gets no entry. The tree levels
# above the sink go to sink_levels by clock.
proc sink_arrivals {pin} {
  set early {}
  set late {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock (\w+)\)} [$path tag] -> corner clock kind]} {
        continue
      }
      if {$kind ne "prop"} {
        continue
      }
      set time [expr {[$path arrival] * 1e12}]
      if {$side eq "min"} {
        if {![dict exists $early $clock $corner] || $time < [dict get $early $clock $corner]} {
          dict set early $clock $corner $time
        }
      } else {
        if {![dict exists $late $clock $corner] || $time > [dict get $late $clock $corner]} {
          dict set late $clock $corner $time
        }
        if {![dict exists $::sink_levels $clock]} {
          dict set ::sink_levels $clock [tree_levels $path]
        }
      }
    }
    $paths finish
  }
  set found {}
  dict for {clock times} $late {
    dict for {corner time} $times {
      if {[dict exists $early $clock $corner]} {
        dict set found $clock $corner [expr {($time + [dict get $early $clock $corner]) / 2}]
      }
    }
  }
  return $found
}

proc summary {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list $low $mean $high [expr {$high - $low}]]
}

proc figure {clock corner group name value {note ""}} {
  puts [format "%-8s %-5s %-10s %-16s %8.1f ps%s" $clock $corner $group $name $value $note]
}

# The path search runs on demand, so it is run once before the paths are read
worst_slack -max

set passed 1

# Sinks: every register clock pin, and the clk pin of each macro
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $macro_names} {
    lappend macro_pins [get_pins [$inst getName]/clk]
  }
}
set macro_count 11
if {[llength $macro_pins] != $macro_count} {
  puts "[llength $macro_pins] macros of [join $macro_names {, }] found, $macro_count expected"
  set passed 0
}

set register_pins {}
foreach pin [all_registers -clock_pins] {
  if {[get_property [$pin instance] ref_name] ni $macro_names} {
    lappend register_pins $pin
  }
}
puts "[llength $register_pins] register clock pins, [llength $macro_pins] macro clock pins"

# Arrivals by clock, corner and kind of sink
set arrivals {}
set unclocked {}
set off_tree {}
set levels {}
foreach kind {register macro} pins [list $register_pins $macro_pins] {
  foreach pin $pins {
    set ::sink_levels {}
    set found [sink_arrivals $pin]
    if {![dict size $found]} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    dict for {clock times} $found {
      dict for {corner time} $times {
        dict lappend arrivals [list $clock $corner $kind] [list [get_full_name $pin] $time]
      }
      set depth [dict get $::sink_levels $clock]
      dict lappend levels $clock $depth
      if {$depth == 0} {
        lappend off_tree [get_full_name $pin]
      }
    }
  }
}

# Missing sinks and trees
if {[llength $unclocked]} {
  puts "[llength $unclocked] sinks with no propagated clock, first: [lrange $unclocked 0 4]"
  set passed 0
}
if {[llength $off_tree]} {
  puts "[llength $off_tree] sinks with no clock buffer above them (no tree), first: [lrange $off_tree 0 4]"
  set passed 0
}
foreach clock {clk reg_clk} {
  if {![dict exists $levels $clock]} {
    puts "$clock reaches no sink"
    set passed 0
    continue
  }
  set depths [dict get $levels $clock]
  puts [format "%-8s %d sinks, tree levels %d to %d" $clock [llength $depths] \
    [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths]]
}
set on_clk {}
if {[dict exists $arrivals {clk slow macro}]} {
  set on_clk [lmap entry [dict get $arrivals {clk slow macro}] {lindex $entry 0}]
}
foreach pin $macro_pins {
  if {[get_full_name $pin] ni $on_clk} {
    puts "macro clock pin [get_full_name $pin] is not on clk"
    set passed 0
  }
}

# Insertion delay and skew
set macro_limit_ps 59
foreach clock {clk reg_clk} {
  foreach corner $corners {
    set all {}
    set means {}
    foreach kind {register macro} group {registers macros} {
      if {![dict exists $arrivals [list $clock $corner $kind]]} {
        continue
      }
      set times [lmap entry [dict get $arrivals [list $clock $corner $kind]] {lindex $entry 1}]
      lappend all {*}$times
      lassign [summary $times] low mean high skew
      figure $clock $corner $group insertion_min $low
      figure $clock $corner $group insertion_mean $mean
      figure $clock $corner $group insertion_max $high
      figure $clock $corner $group skew $skew
      dict set means $kind $mean
    }
    if {![dict exists $means register] || ![dict exists $means macro]} {
      continue
    }
    lassign [summary $all] low mean high skew
    figure $clock $corner all insertion_min $low
    figure $clock $corner all insertion_mean $mean
    figure $clock $corner all insertion_max $high
    figure $clock $corner all skew $skew

    # Macro clock pins against the register mean
    set worst 0
    foreach entry [dict get $arrivals [list $clock $corner macro]] {
      lassign $entry name time
      set offset [expr {$time - [dict get $means register]}]
      set worst [expr {max($worst, abs($offset))}]
      figure $clock $corner macro offset $offset "  [string range $name 0 end-4]"
    }
    figure $clock $corner macros worst_offset $worst "  (limit $macro_limit_ps)"
    if {$worst > $macro_limit_ps} {
      set passed 0
    }
  }
}

verdict $passed
