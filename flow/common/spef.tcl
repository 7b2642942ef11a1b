# READING THE FLOW'S OWN SPEF
# The flow's extraction (write_spef) declares '/' as its divider and writes a
# '/' that is part of a flat name as '\/', but leaves the names of the
# synthesized netlist ('u_regs/_3312_') as they are. A database with modules
# (base's levels, made from the netlist) finds those through its hierarchy.
# A database read from DEF has no modules (the narrow top, written as DEF by
# eco/narrow/write_def.tcl), so 'u_regs/_3312_' is a flat name there and the
# timer, splitting it at the divider, does not find it: narrow ECO run 5's
# ECO sessions and final report each logged 1,001 such names as not found
# (STA-1648, where the log stops counting) and timed their nets without
# wires, reading setup +25.6 ps at SS and no slew miss where sign-off read
# -27.8 ps and 312 slews. On a database without modules the file is read
# here as sign-off reads its own extraction: '|' as the divider and '\/' as
# '/', so that every name is the database's flat name; eco/narrow/top_names.tcl
# first gives the narrow top's names that kept DEF's '\/' a plain '/'. On the
# narrow top's routed database that read found every name and gave sign-off's
# worst setup (-27.8 ps) and slews. On base's top, whose names its modules
# resolve, the same read missed names, so a database with modules reads the
# file as it is.

# A copy of the SPEF with '|' as its divider, next to it (made again when
# the SPEF is newer)
proc fls_spef_bar {spef} {
  set bar [file rootname $spef].bar.spef
  if {[file exists $bar] && [file mtime $bar] >= [file mtime $spef]} {
    return $bar
  }
  set in [open $spef r]
  set text [read $in]
  close $in
  if {![regsub {\n\*DIVIDER /} $text "\n*DIVIDER |" text]} {
    error "fls_spef_bar: $spef has no '*DIVIDER /' line"
  }
  set text [string map [list "\\/" "/"] $text]
  set out [open $bar.tmp w]
  puts -nonewline $out $text
  close $out
  file rename -force $bar.tmp $bar
  return $bar
}

# read_spef with its options: as it is on a database with modules, else on
# the copy with '|' as the divider
proc fls_read_spef {args} {
  set spef [lindex $args end]
  if {[llength [[ord::get_db_block] getModInsts]] > 0} {
    read_spef {*}$args
    return
  }
  set bar [fls_spef_bar $spef]
  sta::set_path_divider |
  set failed [catch {read_spef {*}[lrange $args 0 end-1] $bar} message]
  sta::set_path_divider /
  if {$failed} {
    error $message
  }
}
