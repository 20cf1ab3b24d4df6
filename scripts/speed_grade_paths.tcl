# ============================================================================
# speed_grade_paths.tcl
# Endpoint slacks of a routed database, one corner
# ============================================================================

# Each corner is timed in a session of its own, as sign-off times it. The
# port delays count from the register nearest the mean clock arrival, and
# with both corners loaded one register would be chosen for both.
set corner $::env(SPEED_CORNER)
set checks {slow {max setup} fast {min hold}}
if {![dict exists $checks $corner]} {
  utl::error FLW 937 "SPEED_CORNER must be slow or fast, not $corner"
}
lassign [dict get $checks $corner] side check

set database $::env(SPEED_DB)
set spef     $::env(SPEED_SPEF)
set sdcs     $::env(SPEED_SDC)
set out      $::env(SPEED_OUT)

# SPEED_SPEF=placement times a placed database with ideal clocks and the
# wire estimates of the level's flow settings in place of extraction.
set placed [expr {$spef eq "placement"}]
set inputs [concat [list $database] [expr {$placed ? {} : [list $spef]}] $sdcs]
foreach file $inputs {
  if {![file isfile $file]} {
    utl::error FLW 938 "No file $file"
  }
}
file mkdir $out

# ============================================================================
# Design, parasitics and constraints
# ============================================================================

# A placed database is timed in a corner named as the fitted wire values'
if {$placed} {
  define_corners $corner
}
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $database

# The parasitics go in ahead of the constraints, because the port budgets
# count from the clock arrival measured while the constraints are read.
# Read after them, they moved route-14's port paths by 45 ps at the slow
# corner and 11 ps at the fast one, away from sign-off's figures.
if {$placed} {
  set ::layer_rc_database [file tail $database]
  set timed_corner $corner
  if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
    source $::env(LAYER_PARASITICS_FILE)
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
  }
  set corner $timed_corner
  estimate_parasitics -placement
} else {
  read_spef $spef
}

set ::clock_tree_built [expr {!$placed}]
foreach sdc $sdcs {
  read_sdc $sdc
}
if {!$placed} {
  set_propagated_clock [all_clocks]
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
set_cmd_units -time ns -capacitance fF

# ============================================================================
# Endpoint table
# ============================================================================

proc full_name {object} {
  if {$object eq "NULL" || $object eq ""} {
    return "-"
  }
  return [get_full_name $object]
}

proc clock_name {clock} {
  if {$clock eq "NULL" || $clock eq ""} {
    return "-"
  }
  return [get_name $clock]
}

# Path ends carry no group, so the groups are searched one at a time. An
# endpoint reached from two groups keeps its worst path.
set worst {}
set searched 0
foreach group [sta::path_group_names] {
  if {$group eq "unconstrained"} {
    continue
  }
  foreach end [find_timing_paths -path_group [list $group] -path_delay $side \
                 -group_path_count 100000000 -endpoint_path_count 1] {
    incr searched
    set pin [get_full_name [$end pin]]
    set slack [sta::time_sta_ui [$end slack]]
    if {[dict exists $worst $pin] && [lindex [dict get $worst $pin] 0] <= $slack} {
      continue
    }
    dict set worst $pin [list $slack [$end check_role] \
      [full_name [get_property $end startpoint]] \
      [clock_name [get_property $end startpoint_clock]] \
      [clock_name [get_property $end endpoint_clock]] \
      $group]
  }
}
set every [llength [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1]]
if {$searched != $every} {
  utl::error FLW 949 "The groups gave $searched path ends, the whole design $every"
}
if {![dict size $worst]} {
  utl::error FLW 939 "No $check paths found at the $corner corner"
}

set table $out/${check}_${corner}.tsv
set stream [open $table w]
puts $stream [join {slack check endpoint startpoint launch capture group} \t]
set rows [lsort -real -index 1 [lmap {pin values} $worst { list $pin [lindex $values 0] }]]
foreach row $rows {
  set pin [lindex $row 0]
  lassign [dict get $worst $pin] slack role start launch capture group
  puts $stream [join [list [format %.4f $slack] $role $pin $start $launch $capture [string map {" " _} $group]] \t]
}
puts $stream "end\t[llength $rows]"
close $stream

# ============================================================================
# Summary
# ============================================================================

set wns [sta::time_sta_ui [sta::worst_slack_cmd $side]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
set failing 0
foreach row $rows {
  if {[lindex $row 1] < 0} {
    incr failing
  }
}
set summary [open $out/${check}_${corner}.txt w]
puts $summary "Database    $database"
puts $summary "Parasitics  $spef"
puts $summary "Constraints [join $sdcs {, }]"
foreach clock [all_clocks] {
  puts $summary [format "Clock       %s %.3f ns" [get_name $clock] [sta::time_sta_ui [$clock period]]]
}
puts $summary [format "%-11s %.4f ns" "[string totitle $check] WNS" $wns]
puts $summary [format "%-11s %.4f ns" "[string totitle $check] TNS" $tns]
puts $summary "Endpoints   [llength $rows]"
puts $summary "Failing     $failing"
close $summary
utl::info FLW 943 [format "%s at the %s corner: WNS %.4f ns, TNS %.4f ns, %d of %d endpoints failing" \
  $check $corner $wns $tns $failing [llength $rows]]

# ============================================================================
# Path reports
# ============================================================================

# The worst paths, and at the slow corner the worst of each class that the
# classifier finds failing or within 0.5 ns, each with its clock tree.
set ends {}
foreach row [lrange $rows 0 9] {
  lappend ends [lindex $row 0]
}
if {$corner eq "slow"} {
  set classes $out/classes_${corner}.txt
  set class_ends $out/class_ends_${corner}.txt
  exec python3 [file dirname [file normalize [info script]]]/speed_grade_classes.py $table \
    --report $classes --ends $class_ends
  set stream [open $class_ends]
  foreach line [split [string trim [read $stream]] \n] {
    if {$line ne "" && $line ni $ends} {
      lappend ends $line
    }
  }
  close $stream
}

# Each path is reported in the group that holds the endpoint's worst, so
# that a register reached from two groups gives one path.
set paths $out/${check}_${corner}_paths.rpt
set stream [open $paths w]
close $stream
foreach pin $ends {
  if {![dict exists $worst $pin]} {
    utl::error FLW 944 "No endpoint $pin in the table"
  }
  set found [get_pins -quiet $pin]
  if {![llength $found]} {
    set found [get_ports -quiet $pin]
  }
  report_checks -path_delay $side -path_group [list [lindex [dict get $worst $pin] 5]] -to $found \
    -format full_clock_expanded -fields {slew cap input_pins} -digits 3 >> $paths
}
utl::info FLW 948 "Tables and paths written to $out"
