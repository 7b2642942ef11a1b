# Flat timing of fls_top with each partition instance linked as its own netlist.

# USAGE
# sta -no_splash -exit scripts/flat_timing.tcl, set by environment variables with these
# defaults, LEVEL being fls_top, fls_port or fls_switch:
#   CORNER          slow (SS Liberty, setup) or fast (FF Liberty, hold); slow
#   MODE            func or shift, given to the constraints as SIGNOFF_MODE; func
#   TOP_NETLIST     and PORT_NETLIST, SWITCH_NETLIST: build/signoff/LEVEL/layout/final.v
#   TOP_SPEF        and PORT_SPEF, SWITCH_SPEF: build/signoff/LEVEL/parasitics/SS.spef (slow)
#                   or FF.spef (fast), as sign-off writes them
#   OUT             build/flat/MODE-CORNER
#   PLATFORM_DIR    $FLOW_HOME/platforms/asap7
# Default paths start at the repository root. OUT receives summary.txt, paths.rpt (the five
# worst paths), endpoints.rpt (failing endpoints) and annotation.rpt. Exit status 0: no
# endpoint fails, 1: some endpoints fail, 2: the timing cannot run. The last line says why.

# A Tcl error anywhere below still ends in a verdict line and status 2.
if {![info exists ::flat_timing_guarded]} {
  set ::flat_timing_guarded 1
  set failed [catch {source [info script]} message]
  puts "flat_timing: FAIL (cannot run: [expr {$failed ? $message : "the script ended without a verdict"}])"
  exit 2
}

set root [file normalize [file join [file dirname [info script]] ..]]
set started [clock milliseconds]
set stage_start $started
set stages {}

# LIMITS
# A wrong or missing SPEF leaves thousands of loaded drivers without parasitics, while
# sign-off allows none at each level, so a handful is room for boundary nets only.
set annotation_limit 10
# Cells that have a layout but no timing view
set physical_cells {DECAP* FILLER* TAPCELL*}
set partitions {u_port0 fls_port u_port1 fls_port u_port2 fls_port u_port3 fls_port u_switch fls_switch}

# Value of an environment variable, or the default
proc input {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Print the verdict, keep it in the summary and leave with its status
proc finish {status verdict} {
  set line "flat_timing: $verdict"
  if {[info exists ::out] && [file isdirectory $::out]} {
    set file [open [file join $::out summary.txt] a]
    puts $file $line
    close $file
  }
  puts $line
  exit $status
}

# Stop with a failure that says why the timing could not run
proc cannot_run {reason} {
  finish 2 "FAIL (cannot run: $reason)"
}

# Run a command in the global scope and return its messages; a Tcl error stops the run
proc capture {what command} {
  sta::redirect_string_begin
  set code [catch {uplevel #0 $command} result]
  set messages [sta::redirect_string_end]
  if {$code} {
    puts -nonewline $messages
    cannot_run "$what: $result"
  }
  return $messages
}

# Warning and error lines among messages
proc complaints {messages} {
  return [lsearch -all -inline -regexp [split $messages \n] {^(Warning|Error)}]
}

# Record how long a stage took
proc stage_done {name} {
  set now [clock milliseconds]
  lappend ::stages $name [expr {($now - $::stage_start) / 1000.0}]
  set ::stage_start $now
}

# Append lines to the summary and print them
proc summary {args} {
  set file [open [file join $::out summary.txt] a]
  foreach line $args {
    puts $file $line
    puts $line
  }
  close $file
}

# INPUTS
set corner [input CORNER slow]
set mode [input MODE func]
if {$corner ni {slow fast}} {
  cannot_run "CORNER is '$corner', not slow or fast"
}
if {$mode ni {func shift}} {
  cannot_run "MODE is '$mode', not func or shift"
}
set out [file normalize [input OUT [file join $root build flat $mode-$corner]]]
file mkdir $out
# Reports of an earlier run must not stand for this one.
foreach name {summary.txt paths.rpt endpoints.rpt annotation.rpt} {
  file delete -force [file join $out $name]
}

# Sign-off writes its parasitics by corner name: SS.spef (slow) and FF.spef (fast)
set spef_name [dict get {slow SS fast FF} $corner]
set files {}
foreach {level prefix} {fls_top TOP fls_port PORT fls_switch SWITCH} {
  dict set files ${prefix}_NETLIST [input ${prefix}_NETLIST [file join $root build signoff $level layout final.v]]
  dict set files ${prefix}_SPEF [input ${prefix}_SPEF [file join $root build signoff $level parasitics $spef_name.spef]]
}
set sdc [file join $root constraints fls_top.sdc]
set platform [input PLATFORM_DIR [file join [input FLOW_HOME /opt/orfs/flow] platforms asap7]]

# Liberty of every Vt the flow uses at one corner, as the platform's WC_NLDM and BC_NLDM lists
# name them, and the two SRAMs
proc corner_libraries {platform corner} {
  set process [dict get {slow SS fast FF} $corner]
  set folder [file join $platform lib NLDM]
  set libraries {}
  foreach vt {LVT RVT SLVT} {
    foreach name [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
        OA_${vt}_${process}_nldm_211120.lib.gz SEQ_${vt}_${process}_nldm_220123.lib \
        SIMPLE_${vt}_${process}_nldm_211120.lib.gz] {
      lappend libraries [file join $folder asap7sc7p5t_$name]
    }
  }
  # The SRAM Liberty has one corner, so both corners read it.
  lappend libraries [file join $folder fakeram7_128x64.lib] [file join $folder fakeregfile_64x64.lib]
  return $libraries
}
set libraries [corner_libraries $platform $corner]

dict for {name path} $files {
  if {![file readable $path]} {
    cannot_run "no $name file $path"
  }
}
foreach path [concat $libraries [list $sdc]] {
  if {![file readable $path]} {
    cannot_run "no file $path"
  }
}

# Commit of the repository, marked when the work tree differs from it
proc commit {} {
  if {[catch {exec git -C $::root rev-parse --short HEAD} hash]} {
    return "unknown (no git)"
  }
  if {![catch {exec git -C $::root status --porcelain --untracked-files=no} changes] && $changes ne ""} {
    return "$hash with changes in the work tree"
  }
  return $hash
}

set check [dict get {slow setup fast hold} $corner]
set side [dict get {slow max fast min} $corner]
summary "flat timing of fls_top: $check, corner $corner, mode $mode" "commit [commit]"
dict for {name path} $files {
  set path [file normalize $path]
  summary [format "%-15s %s (%s)" $name $path [clock format [file mtime $path] -format "%Y-%m-%d %H:%M" -gmt 1]]
}

# LIBERTY AND NETLISTS
# The platform's SIMPLE Liberty has timing groups on output pins, which the reader notes and skips.
suppress_msg 1212
foreach library $libraries {
  capture "Liberty $library" [list read_liberty $library]
}
stage_done liberty

# Stop unless every cell left without a timing view is a physical cell, and the
# top's pins agree with the partitions' ports
proc check_link {messages} {
  set physical {}
  set problems {}
  foreach line [complaints $messages] {
    if {[regexp {module (\S+) not found} $line -> module]} {
      set known 0
      foreach pattern $::physical_cells {
        set known [expr {$known || [string match $pattern $module]}]
      }
      if {$known} {
        lappend physical $module
        continue
      }
    }
    lappend problems $line
  }
  if {[llength $problems] > 0} {
    puts [join $problems \n]
    cannot_run "link: [lindex $problems 0] (first of [llength $problems])"
  }
  return [lsort -unique $physical]
}

# Stop unless each partition instance is in the top and linked to its level's netlist
proc check_partitions {} {
  dict for {instance master} $::partitions {
    set cell [get_cells -quiet $instance]
    if {[llength $cell] != 1} {
      cannot_run "no instance $instance in TOP_NETLIST"
    }
    set reference [get_property $cell ref_name]
    if {$reference ne $master} {
      cannot_run "$instance is a $reference, not a $master"
    }
    if {![get_property $cell is_hierarchical]} {
      cannot_run "$instance is not linked to a netlist of $master"
    }
    set count [llength [get_cells -quiet $instance/*]]
    if {$count == 0} {
      cannot_run "$instance is linked to an empty $master"
    }
    lassign [open_pins $instance] open_inputs open_outputs
    if {[llength $open_inputs] > 0} {
      cannot_run "open inputs on $instance in the top: [llength $open_inputs], first [lindex $open_inputs 0]"
    }
    summary [format "%-15s %s, %d cells, %d pins, open outputs: %s" $instance $master $count \
      [llength [get_pins $instance/*]] [expr {[llength $open_outputs] ? [join $open_outputs " "] : "none"}]]
  }
}

# Pins of an instance that no net of the top reaches, as {inputs outputs}
proc open_pins {instance} {
  set inputs {}
  set outputs {}
  foreach pin [get_pins $instance/*] {
    if {[$pin net] eq "NULL"} {
      if {[get_property $pin direction] eq "input"} {
        lappend inputs [get_full_name $pin]
      } else {
        lappend outputs [get_full_name $pin]
      }
    }
  }
  return [list $inputs $outputs]
}

set messages ""
foreach name {TOP_NETLIST PORT_NETLIST SWITCH_NETLIST} {
  append messages [capture $name [list read_verilog [dict get $files $name]]]
}
append messages [capture "link" {link_design fls_top}]
puts -nonewline $messages
set physical [check_link $messages]
check_partitions
summary "cells without timing view: [expr {[llength $physical] ? [join $physical ", "] : "none"}]"
stage_done link

# PARASITICS
# Whether a driver pin has a wire to any load, across the hierarchy
proc drives_load {pin} {
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    set loaded [$edges has_next]
    $edges finish
    if {$loaded} {
      return 1
    }
  }
  return 0
}

# Drivers that report_parasitic_annotation lists as wholly or partly without
# parasitics and that drive a load
proc bare_drivers {report} {
  set bare {}
  foreach line [split $report \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $line]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || [drives_load $pin]} {
      lappend bare $name
    }
  }
  return $bare
}

set spef_messages [capture "TOP_SPEF" [list read_spef [dict get $files TOP_SPEF]]]
dict for {instance master} $partitions {
  set name [dict get {fls_port PORT_SPEF fls_switch SWITCH_SPEF} $master]
  append spef_messages [capture "$name on $instance" [list read_spef -path $instance [dict get $files $name]]]
}
puts -nonewline $spef_messages
set problems [complaints $spef_messages]
if {[llength $problems] > 0} {
  cannot_run "SPEF does not match the netlist: [lindex $problems 0] (first of [llength $problems])"
}

set report [capture "annotation" {report_parasitic_annotation -report_unannotated}]
set file [open [file join $out annotation.rpt] w]
puts -nonewline $file $report
close $file
set counts [regexp -all -inline {Found (\d+) } $report]
set bare [bare_drivers $report]
summary "parasitics: [lindex $counts 1] drivers wholly and [lindex $counts 3] partly without,\
  [llength $bare] of them with a load (at most $annotation_limit), listed in annotation.rpt"
if {[llength $bare] > $annotation_limit} {
  puts "loaded drivers without parasitics: [join [lrange $bare 0 19] " "]"
  cannot_run "[llength $bare] loaded drivers have no parasitics, above the limit of $annotation_limit"
}
stage_done parasitics

# CONSTRAINTS
# The constraints count port budgets from the registers' mean clock arrival, which
# needs the built tree and the parasitics read above.
set ::env(SIGNOFF_MODE) $mode
# FLS_VIEWS drops the drivers, for the partitions' abstract views only.
unset -nocomplain ::env(FLS_VIEWS)
set ::clock_tree_built 1
set messages [capture "constraints/fls_top.sdc" [list read_sdc $sdc]]
puts -nonewline $messages
set problems [complaints $messages]
if {[llength $problems] > 0} {
  cannot_run "constraints/fls_top.sdc: [lindex $problems 0]"
}
set clock_name [dict get {func fab_clk shift scan_clk} $mode]
if {[llength [get_clocks -quiet $clock_name]] != 1} {
  cannot_run "constraints/fls_top.sdc defines no $clock_name in mode $mode"
}
set_propagated_clock [all_clocks]

# The SRAM Liberty is typical only. The port constraints derate its cells by 10%,
# and the top's constraints do not, so the same derate is set here.
foreach macro {fakeram7_128x64 fakeregfile_64x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}
summary "constraints: constraints/fls_top.sdc, mode $mode, clock $clock_name\
  [format %.0f [get_property [get_clocks $clock_name] period]] ps propagated, SRAM cells derated 0.90 early, 1.10 late"
stage_done constraints

# TIMING
# Part of the design a pin belongs to: a partition instance or the top
proc owner {pin} {
  set first [lindex [split [get_full_name $pin] /] 0]
  return [expr {[dict exists $::partitions $first] ? $first : "top"}]
}

# Group of a path from the owners of its start and end
proc path_group {from to} {
  if {$from eq $to} {
    return [expr {$from eq "top" ? "top only" : "inside $from"}]
  }
  if {$from eq "top"} {
    return "top to partition"
  }
  return [expr {$to eq "top" ? "partition to top" : "partition to partition"}]
}

# Worst path to each endpoint, worst first, as {slack group path_end}
proc endpoint_paths {side} {
  set count [expr {max(1, [sta::endpoint_count])}]
  set seen [dict create]
  set paths {}
  foreach path_end [find_timing_paths -path_delay $side -group_path_count $count \
      -endpoint_path_count 1 -sort_by_slack] {
    set endpoint [get_property $path_end endpoint]
    set name [get_full_name $endpoint]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    set group [path_group [owner [get_property $path_end startpoint]] [owner $endpoint]]
    lappend paths [list [get_property $path_end slack] $group $path_end]
  }
  return $paths
}

set wns [worst_slack -$side]
set tns [total_negative_slack -$side]
set paths [endpoint_paths $side]
stage_done timing

# REPORTS
set groups [concat [lmap {instance master} $partitions {string cat "inside " $instance}] \
  {"top to partition" "partition to top" "partition to partition" "top only"}]

# Endpoints, failing endpoints, worst slack and total negative slack of each group
proc group_table {paths} {
  set table [dict create]
  foreach group $::groups {
    dict set table $group [list 0 0 "" 0.0]
  }
  foreach path $paths {
    lassign $path slack group
    lassign [dict get $table $group] count failing worst total
    incr count
    if {$slack < 0} {
      incr failing
      set total [expr {$total + $slack}]
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    dict set table $group [list $count $failing $worst $total]
  }
  return $table
}

set table [group_table $paths]
# A partition instance without a timed endpoint of its own was not reached by the
# clock or the netlist.
foreach {instance master} $partitions {
  if {[lindex [dict get $table "inside $instance"] 0] == 0} {
    cannot_run "no timed endpoint inside $instance"
  }
}
set failing 0
dict for {group row} $table {
  lassign $row count group_failing
  incr failing $group_failing
}
summary "" [format "WNS %.1f ps" $wns] [format "TNS %.1f ps" $tns] \
  [format "failing endpoints %d of %d" $failing [llength $paths]] "" \
  [format "%-24s %9s %8s %10s %12s" group endpoints failing "WNS ps" "TNS ps"]
dict for {group row} $table {
  lassign $row count group_failing worst total
  set worst_text [expr {$worst eq "" ? "-" : [format %.1f $worst]}]
  summary [format "%-24s %9d %8d %10s %12.1f" $group $count $group_failing $worst_text $total]
}
summary "Each endpoint is counted once, in the group of its worst path."

# Failing endpoints, worst first
set file [open [file join $out endpoints.rpt] w]
puts $file [format "%10s  %-22s  %s" "slack ps" group "endpoint <- startpoint"]
foreach path $paths {
  lassign $path slack group path_end
  if {$slack >= 0} {
    break
  }
  puts $file [format "%10.1f  %-22s  %s <- %s" $slack $group \
    [get_full_name [get_property $path_end endpoint]] [get_full_name [get_property $path_end startpoint]]]
}
close $file

# The five worst paths in full, with the hierarchical pins they cross
set options {-format full_clock_expanded -fields {hier_pins slew cap fanout} -digits 1}
sta::parse_report_path_options flat_timing options full_clock_expanded 0
sta::redirect_file_begin [file join $out paths.rpt]
sta::report_path_ends [lmap path [lrange $paths 0 4] {lindex $path 2}]
sta::redirect_file_end
stage_done reports

# VERDICT
summary "" [format "runtime %.0f s: %s" [expr {([clock milliseconds] - $started) / 1000.0}] \
  [join [lmap {name seconds} $stages {format "%s %.0f s" $name $seconds}] ", "]]
set figures [format "%s %s %s: WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $corner $mode $check $wns $tns $failing]
if {$failing > 0 || $wns < 0} {
  finish 1 "FAIL ($figures)"
}
finish 0 "PASS ($figures)"
