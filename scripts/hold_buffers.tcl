# Hold buffers of a routed level by the class of the path that they delay.
# Usage: ODB=... openroad -exit -no_splash -threads 1 scripts/hold_buffers.tcl

read_db $::env(ODB)
set block [ord::get_db_block]

# Plain buffers, hold buffers among them, are walked through
proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc buffer_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc buffer_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Loads beyond any buffers, as master/pin or port names
proc loads_of {net} {
  set loads {}
  if {$net eq "NULL"} {
    return $loads
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set loads [concat $loads [loads_of [buffer_output $inst]]]
    } else {
      lappend loads "[[$inst getMaster] getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads "port:[$bterm getName]"
  }
  return $loads
}

# Driver before any buffers, as master/pin or port name
proc driver_of {net} {
  if {$net eq "NULL"} {
    return none
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        return [driver_of [buffer_input $inst]]
      }
      return "[[$inst getMaster] getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    return "port:[$bterm getName]"
  }
  return none
}

# CLASSES
set counts [dict create hop 0 scan_input 0 input 0 internal 0 output 0]
set input_ports [dict create]
set internal_loads [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]] || ![is_buffer $inst]} {
    continue
  }
  incr total
  set driver [driver_of [buffer_input $inst]]
  set loads [loads_of [buffer_output $inst]]
  if {$driver eq "none" || [llength $loads] == 0} {
    utl::error FLW 960 "hold buffers: [$inst getName] has no driver or no load"
  }
  set scan_only 1
  set to_port 0
  foreach load $loads {
    if {![string match */SI $load]} {
      set scan_only 0
    }
    if {[string match port:* $load]} {
      set to_port 1
    }
  }
  if {[string match port:scan_in* $driver]} {
    set class scan_input
  } elseif {[string match port:* $driver]} {
    set class input
    set port [regsub {\[\d+\]$} [string range $driver 5 end] ""]
    dict incr input_ports $port
  } elseif {$scan_only} {
    set class hop
  } elseif {$to_port} {
    set class output
  } else {
    set class internal
    foreach load [lsort -unique [lmap load $loads {regsub {\[\d+\]$} [regsub {^.*/} $load ""] ""}]] {
      dict incr internal_loads $load
    }
  }
  dict incr counts $class
}

# FIGURES
puts [format "FIGURE hold_buffers %d" $total]
dict for {class count} $counts {
  puts [format "FIGURE hold_buffers_%s %d" $class $count]
}
dict for {port count} $input_ports {
  puts [format "input %s %d" $port $count]
}
dict for {pin count} $internal_loads {
  puts [format "internal load pin %s %d" $pin $count]
}
if {$total == 0} {
  utl::error FLW 961 "hold buffers: none found in $::env(ODB)"
}
