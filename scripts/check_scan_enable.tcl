# Shift timing of scan_en against the clock of each pin it reaches
source flow/setup.tcl
read_db $::env(SCAN_ENABLE_DB)
set sdc constraints/shift.sdc
if {[info exists ::env(SCAN_ENABLE_SDC)]} {
  set sdc $::env(SCAN_ENABLE_SDC)
}
read_sdc $sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# SE pins and clock gate test enables on scan_en's buffer tree
set reached {}
set nets [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    } else {
      dict set reached [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"] 1
    }
  }
}
puts "Scan enable: [dict size $reached] endpoints reached from scan_en"

# Paths through scan_en, for setup and for hold, two per endpoint so that a second
# launch clock shows. An endpoint must be timed by the delay on its own clock and by
# no other. The search is not split by launch clock, because a search from a clock
# that starts no path left the next search empty.
set failures 0
foreach delay {max min} {
  set timed {}
  set ends [find_timing_paths -through [get_ports scan_en] -path_delay $delay \
              -group_path_count 1000000 -endpoint_path_count 2]
  puts "Scan enable: $delay [llength $ends] paths"
  foreach path_end $ends {
    # Names are compared without the escapes of bus brackets
    set pin [string map {\\ ""} [get_full_name [get_property $path_end endpoint]]]
    set launch [get_name [get_property $path_end startpoint_clock]]
    set capture [get_name [get_property $path_end endpoint_clock]]
    if {$capture ne $launch} {
      puts "Scan enable: FAIL $delay $pin is timed from $launch to $capture"
      incr failures
    }
    dict set timed $pin 1
  }
  set missing 0
  dict for {pin unused} $reached {
    if {![dict exists $timed $pin]} {
      if {$missing < 10} {
        puts "Scan enable: FAIL $delay $pin is not timed against its own clock"
      }
      incr missing
    }
  }
  puts "Scan enable: $delay [dict size $timed] endpoints timed, $missing of [dict size $reached] not timed"
  incr failures $missing
}

if {$failures != 0 || [dict size $reached] == 0} {
  puts "Scan enable: FAIL"
  exit 1
}
puts "Scan enable: PASS"
