set unset {}
foreach name {PLACES_DEF PLACES_BASE_DEF PLACES_LEFS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    lappend unset $name
  }
}
if {[llength $unset]} {
  puts "FAIL setup: [join $unset {, }] not set; give the layout's DEF, the base's DEF and the LEFs, technology first"
  exit 1
}

foreach lef $::env(PLACES_LEFS) {
  read_lef $lef
}
set db [ord::get_db]

# block instances of a DEF, by name: master, x and y in um, orientation
# The components are read from the DEF text, so that both layouts give their names in the same
# escaped form and may use different units.
proc macro_places {file} {
  global db
  set units {}
  set places {}
  set statement {}
  set section 0
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {!$section} {
      regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> units
      if {[regexp {^\s*COMPONENTS\s} $line]} {
        set section 1
      }
      continue
    }
    if {[regexp {^\s*END\s+COMPONENTS} $line]} {
      set section 2
      break
    }
    append statement " " $line
    if {![string match "*;*" $line]} continue
    if {![regexp {^\s*-\s+(\S+)\s+(\S+)} $statement -> name master_name]} {
      puts "FAIL setup: $file has a component line that could not be read: [string trim $statement]"
      exit 1
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      puts "FAIL setup: $file places $name of $master_name, which no LEF defines"
      exit 1
    }
    if {[$master isBlock]} {
      if {![regexp {\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)} $statement -> x y orient]} {
        lappend places $name [list $master_name {} {} unplaced]
      } else {
        lappend places $name [list $master_name [expr {double($x) / $units}] [expr {double($y) / $units}] $orient]
      }
    }
    set statement {}
  }
  close $channel
  if {$units eq "" || $section != 2} {
    puts "FAIL setup: $file has no units or no complete COMPONENTS section"
    exit 1
  }
  return $places
}

set base [macro_places $::env(PLACES_BASE_DEF)]
set layout [macro_places $::env(PLACES_DEF)]
if {![dict size $base]} {
  puts "FAIL setup: $::env(PLACES_BASE_DEF) holds no macro, so there is nothing to hold the layout to"
  exit 1
}

# every base macro in the same place
set failures 0
dict for {name place} $base {
  lassign $place master x y orient
  if {![dict exists $layout $name]} {
    puts "FAIL places: $name ($master) is missing"
    incr failures
    continue
  }
  lassign [dict get $layout $name] new_master new_x new_y new_orient
  set where [expr {$orient eq "unplaced" ? "unplaced" : [format "%.3f %.3f um %s" $x $y $orient]}]
  set new_where [expr {$new_orient eq "unplaced" ? "unplaced" : [format "%.3f %.3f um %s" $new_x $new_y $new_orient]}]
  if {$new_master ne $master || $new_where ne $where || $orient eq "unplaced"} {
    puts "FAIL places: $name is $new_master at $new_where, base $master at $where"
    incr failures
  } else {
    puts "PASS places: $name $master at $where"
  }
}

# no macro that the base lacks
dict for {name place} $layout {
  if {![dict exists $base $name]} {
    puts "FAIL places: $name ([lindex $place 0]) is not in the base"
    incr failures
  }
}

if {$failures} {
  puts "macro places: $failures failed against [dict size $base] macros of $::env(PLACES_BASE_DEF)"
  exit 1
}
puts "macro places: all [dict size $base] held to $::env(PLACES_BASE_DEF)"
