# ============================================================================
# views_timing.tcl
# Liberty model of the block at one corner
# ============================================================================

source [file dirname [info script]]/views_design.tcl
read_spef $spef

# ============================================================================
# Constraints
# ============================================================================

# The model is written from the hand-off constraints of function mode,
# whose port delays are plain numbers and can be replaced below.
set constraints $::env(VIEWS_DIR)/func_$corner.sdc

# The ports' driving cell is left out while the constraints are read,
# because the model would count its delay into every arc, and the chip's
# timing adds its own driver again. Its slew goes with it, so the model's
# tree starts from an ideal edge and its clock arcs come out about 0.04 ns
# short at the slow corner.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}

read_sdc $constraints

rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# The model carries the tree's latency from the clock port inward, and
# none from outside.
set_clock_latency -source 0 [all_clocks]

# ============================================================================
# Liberty model
# ============================================================================

set model $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) $model.raw

set source [open $model.raw]
set text [read $source]
close $source
file delete $model.raw

# ============================================================================
# On-chip variation in the check arcs
# ============================================================================

# write_timing_model sets the derates aside, and the chip's derates never
# reach a setup or hold arc, so the inputs' arcs would leave out the
# block's own 5% on-chip variation (0.28 ns at the slow corner on
# s_snap_tvalid). Each check arc is measured again on the derated block,
# from the pin with no input delay and no uncertainty, in the way that
# write_timing_model measures it: setup as data delay less the capture
# clock's delay plus the library margin, and hold the other way round.
# The bounds on the resets ignore clock latency, so their arcs leave the
# clock's delay out.
set_clock_uncertainty 0 [all_clocks]

# The timer keeps each net's reduced parasitics from the model's own
# search, which ran with the port loads set aside, so the SPEF is read
# again before the ports are timed.
read_spef $spef

# Value lines of the raw model's check arcs, by pin, clock, check and
# transition of the pin
set lines [split $text "\n"]
set arcs {}
set pin ""
set index 0
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\) \{} $line -> pin]} {
    set clock ""
    set kind ""
  } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> clock]} {
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
    set kind [string map {_rising {}} $type]
  } elseif {[regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> transition]} {
  } elseif {[regexp {^\s*values\("[^"]*"\);} $line] && $kind in {setup hold}} {
    dict set arcs $pin $clock $kind $transition $index
  }
  incr index
}

dict for {pin clocks} $arcs {
  set_input_delay 0.0 -clock [lindex [dict keys $clocks] 0] [get_ports $pin]
}

set patched 0
dict for {pin clocks} $arcs {
  foreach transition {rise fall} {
    foreach {kind side} {setup max hold min} {
      set worst {}
      foreach end [find_timing_paths -${transition}_from [get_ports $pin] -path_delay $side \
                     -group_path_count 100000 -endpoint_path_count 1] {
        set target [$end target_clk]
        if {$target eq "NULL" || (![$end is_check] && ![$end is_path_delay])} continue
        set clock [sta::get_name $target]
        set arrival [sta::time_sta_ui [$end data_arrival_time]]
        set latency [expr {[$end is_path_delay] ? 0.0 : [sta::time_sta_ui [$end target_clk_delay]]}]
        set margin  [sta::time_sta_ui [$end margin]]
        if {$kind eq "setup"} {
          set value [expr {$arrival - $latency + $margin}]
        } else {
          set value [expr {$latency - $arrival + $margin}]
        }
        if {![dict exists $worst $clock] || $value > [dict get $worst $clock]} {
          dict set worst $clock $value
        }
      }
      dict for {clock kinds} $clocks {
        if {![dict exists $kinds $kind $transition]} continue
        if {![dict exists $worst $clock]} {
          utl::error FLW 975 "No $kind path from $pin ($transition) to $clock on the derated block"
        }
        set line [dict get $kinds $kind $transition]
        lset lines $line [regsub {"[^"]*"} [lindex $lines $line] "\"[format %.5f [dict get $worst $clock]]\""]
        incr patched
      }
    }
  }
}
set text [join $lines "\n"]
utl::info FLW 973 "$patched check arcs of [dict size $arcs] inputs measured with on-chip variation"

# ============================================================================
# Supply pins
# ============================================================================

# The supply ports come out as plain inputs. They become pg_pins, so that
# the chip's timing does not see them as unconnected signal inputs.
if {![regexp {\n  nom_voltage\s*:\s*([0-9.]+);\n} $text line voltage]} {
  utl::error FLW 994 "No nominal voltage in the model of corner $corner"
}
set supplies "  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n"
set text [string map [list $line "$line$supplies"] $text]
foreach {supply type} {VDD primary_power VSS primary_ground} {
  set plain "pin\\(\"$supply\"\\) \\{\[^\}\]*\\}"
  set pg "pg_pin(\"$supply\") {\n      voltage_name : $supply;\n      pg_type : $type;\n    }"
  if {![regsub $plain $text $pg text]} {
    utl::error FLW 995 "Supply pin $supply not found in the model of corner $corner"
  }
}

set output [open $::env(VIEWS_LIB) w]
puts -nonewline $output $text
close $output

utl::info FLW 996 "Liberty model of corner $corner written to $::env(VIEWS_LIB)"
