# ============================================================================
# layer_rc_s150.tcl
# Wire estimates of goshenite_s150 fitted to sign-off extraction
# ============================================================================

# The platform's values serve the floorplan. From placement on, which is
# where the stage script loads a 3_*, 4_*, 5_* or 6_* database, the
# estimates take the values fitted on the routed run that LAYER_RC_FIT
# names, each fitted by scripts/layer_rc_fit.py --flow against sign-off's
# SPEF at each corner. The layer values include the vias' capacitance,
# because a via has no capacitance of its own in the estimate. A report
# that reads a database itself names it in ::layer_rc_database.
#
# route-14 is release 1.3's goshenite, whose floorplan and RANK 1 logic the
# speed grade keeps (41,333 nets, vias 11% of the capacitance). r2-route-5
# is goshenite_r2 (52,439 nets, vias 13%), the fit of flow/layer_rc.tcl. On
# route-14's own layout, r2-route-5's values read the 20 worst setup
# endpoints within 0.10 ns of sign-off on average and route-14's 0.30 ns
# early, because route-14's data nets carry 9% more capacitance than their
# pin-to-pin length gives (run record s150-rcfit-1).

# A second read of this file in one session starts from the platform's
# values, so the trace that sets the fitted values again (section Platform
# values read again) is removed first.
foreach entry [trace info execution ::source] {
  lassign $entry operations command
  if {[lindex $command 0] eq "::layer_rc_s150::after_source"} {
    trace remove execution ::source $operations $command
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl

# The database that load_design was given, or that a report names
set loaded ""
if {[info exists ::layer_rc_database]} {
  set loaded $::layer_rc_database
} else {
  catch {set loaded [lindex [info level 1] 1]}
}
if {![regexp {^[3-6]_\w+\.odb$} $loaded]} {
  return
}

# ============================================================================
# Fitted values (kOhm and pF per um)
# ============================================================================

# Corner: Metal2 to Metal5 capacitance, then the placement estimate's
# signal and clock capacitance, length-weighted over the routed nets of
# each kind with their vias. A session with one unnamed corner (the
# typical power estimate) takes the typical fit.
namespace eval ::layer_rc_s150 {
  variable fits {
    route-14 {
      slow {1.481E-04 1.829E-04 1.770E-04 2.014E-04 1.776E-04 1.727E-04}
      typ  {1.323E-04 1.633E-04 1.580E-04 1.799E-04 1.585E-04 1.542E-04}
      fast {1.164E-04 1.437E-04 1.391E-04 1.583E-04 1.395E-04 1.357E-04}
      resistance {Metal2 4.387E-04 Metal3 4.409E-04 Metal4 4.360E-04 Metal5 4.402E-04}
    }
    r2-route-5 {
      slow {1.600E-04 1.980E-04 1.615E-04 2.312E-04 1.95E-04 2.00E-04}
      typ  {1.430E-04 1.770E-04 1.443E-04 2.065E-04 1.74E-04 1.79E-04}
      fast {1.255E-04 1.555E-04 1.268E-04 1.814E-04 1.53E-04 1.57E-04}
      resistance {Metal2 4.35E-04 Metal3 4.41E-04 Metal4 4.36E-04 Metal5 4.40E-04}
    }
  }
  if {![info exists ::env(LAYER_RC_FIT)] || ![dict exists $fits $::env(LAYER_RC_FIT)]} {
    utl::error FLW 909 "LAYER_RC_FIT must name one of [dict keys $fits]"
  }
  variable run $::env(LAYER_RC_FIT)
  variable fitted [dict remove [dict get $fits $run] resistance]
  variable layer_resistance [dict get $fits $run resistance]
}

# ============================================================================
# Layers and placement estimate
# ============================================================================

# The placement estimate takes the wire's resistance alone, because a via
# stack sits at each pin and not along the length.
proc ::layer_rc_s150::set_values {loaded note} {
  variable fitted
  variable layer_resistance

  set scenes [sta::scenes]
  set corners {}
  foreach scene $scenes {
    if {[llength $scenes] == 1} {
      lappend corners [expr {[dict exists $fitted $scene] ? $scene : "typ"}] ""
    } else {
      lappend corners $scene [list -corner $scene]
    }
  }

  foreach {corner option} $corners {
    if {![dict exists $fitted $corner]} {
      utl::error FLW 941 "No fitted wire values for corner $corner"
    }
    lassign [dict get $fitted $corner] metal2 metal3 metal4 metal5 signal clock
    foreach layer {Metal2 Metal3 Metal4 Metal5} capacitance [list $metal2 $metal3 $metal4 $metal5] {
      set_layer_rc {*}$option -layer $layer -resistance [dict get $layer_resistance $layer] -capacitance $capacitance
    }
    foreach via {Via1 Via2 Via3 Via4} {
      set_layer_rc {*}$option -via $via -resistance 2.0E-02
    }
    set_wire_rc {*}$option -signal -resistance 4.4E-04 -capacitance $signal
    set_wire_rc {*}$option -clock  -resistance 4.4E-04 -capacitance $clock
  }
  variable run
  utl::info FLW 940 "Wire estimates fitted on $run for $loaded$note"
}

::layer_rc_s150::set_values $loaded ""

# ============================================================================
# Platform values read again
# ============================================================================

# The detailed placement step of OpenROAD-flow-scripts sources the
# platform's setRC.tcl after load_design, and would estimate and report
# with the platform's values. The fitted values are set again after any
# later read of that file in the session.
proc ::layer_rc_s150::after_source {loaded command code result operation} {
  if {$code == 0 && [file normalize [lindex $command end]] eq [file normalize $::env(PLATFORM_DIR)/setRC.tcl]} {
    set_values $loaded ", again after setRC.tcl"
  }
}
trace add execution ::source leave [list ::layer_rc_s150::after_source $loaded]
