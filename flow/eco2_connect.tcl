# Connection list of ECO 2 and its application to a database

proc eco2_read_connections {path} {
  set connections {}
  set input [open $path]
  foreach line [split [read $input] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[llength $line] != 3} {
      error "eco2: cannot read connection '$line'"
    }
    lappend connections $line
  }
  close $input
  if {[llength $connections] == 0} {
    error "eco2: $path lists no connections"
  }
  return $connections
}

proc eco2_net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}

# Names are written as in the RTL, so the database's escapes are matched here.
# Returns the loads before the change of every net that the patch taps, leaves
# or creates, keyed by the database's net name.
proc eco2_apply {connections report} {
  set wanted [dict create]
  foreach connection $connections {
    dict set wanted [lindex $connection 0] 1
  }
  set instances [dict create]
  foreach inst [[block] getInsts] {
    set name [plain_name $inst]
    if {[dict exists $wanted $name]} {
      dict set instances $name $inst
    }
  }
  set nets [dict create]
  foreach net [[block] getNets] {
    dict set nets [string map {\\ ""} [$net getName]] $net
  }

  set touched [dict create]
  foreach connection $connections {
    lassign $connection name pin net_name
    if {![dict exists $instances $name]} {
      error "eco2: no instance $name"
    }
    set iterm [[dict get $instances $name] findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco2: $name has no pin $pin"
    }
    foreach net [list [$iterm getNet] [expr {[dict exists $nets $net_name] ? [dict get $nets $net_name] : "NULL"}]] {
      if {$net ne "NULL" && ![dict exists $touched [$net getName]]} {
        dict set touched [$net getName] [eco2_net_loads $net]
      }
    }
  }

  # Spare cells and their tie nets are do-not-touch since the tree was built,
  # so each is freed for the patch and marked again afterwards.
  set held {}
  dict for {name inst} $instances {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend held $inst
    }
  }
  foreach name [dict keys $touched] {
    set net [[block] findNet $name]
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend held $net
    }
  }
  foreach connection $connections {
    lassign $connection name pin net_name
    set iterm [[dict get $instances $name] findITerm $pin]
    set old [$iterm getNet]
    if {[dict exists $nets $net_name]} {
      set net [dict get $nets $net_name]
    } else {
      set net [odb::dbNet_create [block] $net_name]
      dict set nets $net_name $net
      dict set touched [$net getName] 0
    }
    if {$old ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
    if {$report ne ""} {
      puts $report "connect $name/$pin [expr {$old eq "NULL" ? "-" : [string map {\\ ""} [$old getName]]}] -> $net_name"
    }
  }
  foreach inst $held {
    $inst setDoNotTouch 1
  }

  # A new net needs exactly one driver and some load.
  foreach connection $connections {
    set net [dict get $nets [lindex $connection 2]]
    set drivers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        incr drivers
      }
    }
    if {$drivers != 1 || [eco2_net_loads $net] == 0} {
      error "eco2: net [lindex $connection 2] has $drivers drivers and [eco2_net_loads $net] loads"
    }
  }
  return $touched
}
