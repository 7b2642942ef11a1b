# ROUTE REPAIR (the top's POST_DETAIL_ROUTE_TCL, or a run of its own on
# 5_2_route.odb through the flow's `run` target)
# Route run 5 ended its 64 iterations with one marker, an M3 spacing between
# a signal net and a VSS via stack in the north strip, which the router had
# left in place since iteration 9. The signal nets named in the router's
# marker report lose their wires here and are routed again from their
# guides, the rest held as routed. The step fails if any marker remains.
# tests/flow/route_repair_test.tcl reads its procedures alone
# (::route_repair_procs_only set).

# Signal nets named in a marker report; supply nets are the grid's and stay
proc marked_nets {report} {
  set names {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {![regexp {^\s*srcs:} $line]} {
      continue
    }
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      if {$name ni {VDD VSS} && $name ni $names} {
        lappend names $name
      }
    }
  }
  close $file
  return $names
}

# Markers in a report
proc marker_count {report} {
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

# Unroutes the nets named, so that the router routes them again
proc unroute {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [find_net $name]
    if {$net eq "NULL"} {
      utl::error FLW 950 "route repair: no net $name in the marker report's design"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# The pin that a DRT-1231 message names, or "" for any other error
proc pin_without_access {message} {
  if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $message -> pin]} {
    return $pin
  }
  return ""
}

# A report's name as the database has it: the database keeps the escapes of
# hierarchical names (u_local/g_entry\[6\].entry_q...) but not those of
# bus bits on the top's own nets (switch_in_flit[873])
proc db_names {name} {
  return [lsort -unique [list $name [string map {\\[ [ \\] ]} $name]]]
}

# The net of a report's name, or NULL
proc find_net {name} {
  foreach candidate [db_names $name] {
    set net [[ord::get_db_block] findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  return NULL
}

# The instance pin of a name inst/pin, where the instance's own name may
# hold '/' (flattened hierarchy)
proc pin_iterm {name} {
  set split [string last / $name]
  foreach candidate [db_names [string range $name 0 [expr {$split - 1}]]] {
    set inst [[ord::get_db_block] findInst $candidate]
    if {$inst ne "NULL"} {
      return [$inst findITerm [string range $name [expr {$split + 1}] end]]
    }
  }
  return NULL
}

# Routes the unrouted nets. The router can stop with DRT-1231 on a pin of a
# net that was not touched (a routed ECO's known trap); that net loses its
# wire too and the router runs again, up to ten times.
proc route_again {report nets} {
  for {set attempt 1} {$attempt <= 10} {incr attempt} {
    # The caught error holds the message's code alone: its text is read
    # from a copy of the log
    set copy $::env(REPORTS_DIR)/5_route_repair_attempt.log
    utl::teeFileBegin $copy
    set failed [catch {detailed_route -output_drc $report -droute_end_iter 64 -verbose 1} message]
    utl::teeFileEnd
    if {!$failed} {
      return
    }
    set file [open $copy]
    set pin [pin_without_access [read $file]]
    close $file
    if {$pin eq ""} {
      error $message
    }
    set iterm [pin_iterm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 954 "route repair: DRT-1231 names $pin, which has no net"
    }
    set net [[$iterm getNet] getName]
    puts "route repair: attempt $attempt stopped on $pin; net $net is routed again too"
    unroute [list $net]
  }
  utl::error FLW 955 "route repair: the router stopped ten times"
}

# Signal and clock nets of two or more terminals that have no wires.
# OpenROAD's incremental global route takes the wires of a net whose cell
# changes master, also when the change is undone: base run 18's top, in the
# setup ECO's second pass, tried stronger masters on three partition pin
# buffers, put each back, counted no touched net and so ran no detailed
# route, and wrote six nets without wires, which sign-off read as open
# (routing and lvs). Each routed ECO routes these with its touched nets.
proc unwired_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend names [$net getName]
    }
  }
  return $names
}

# The nets named and every net without wires, each once
proc with_unwired {names} {
  return [lsort -unique [concat $names [unwired_nets]]]
}

# Fails if a net of two or more terminals has no wires; each routed ECO
# calls it before it writes its database
proc require_wired {stage} {
  set names [unwired_nets]
  if {[llength $names] > 0} {
    utl::error FLW 958 "$stage: nets without wires: [llength $names] ([lrange $names 0 9])"
  }
}

if {[info exists ::route_repair_procs_only]} {
  return
}
source $::env(SCRIPTS_DIR)/load.tcl
set alone [expr {[ord::get_db_block] eq "NULL"}]
if {$alone} {
  load_design 5_2_route.odb 5_1_grt.sdc
}
set before $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file exists $before]} {
  utl::error FLW 951 "route repair: no marker report $before"
}
set nets [marked_nets $before]
puts "route repair: [marker_count $before] markers, signal nets [llength $nets]: $nets"
if {[marker_count $before] > 0 && [llength $nets] == 0} {
  utl::error FLW 952 "route repair: markers on supply nets alone, which this step cannot reroute"
}
if {[llength $nets] > 0} {
  unroute $nets
  set after $::env(REPORTS_DIR)/5_route_drc_repair.rpt
  route_again $after $nets
  set left [marker_count $after]
  puts "route repair: $left markers after rerouting"
  if {$left > 0} {
    utl::error FLW 953 "route repair: $left markers left ($after)"
  }
  require_wired "route repair"
  if {$alone} {
    orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
  }
}
