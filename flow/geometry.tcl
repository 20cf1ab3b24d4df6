# ============================================================================
# geometry.tcl
# Outline grid, notch and macro plan shared by hooks
# ============================================================================

namespace eval ::geometry {
  variable site_width 0.48
  variable row_height 3.78

  # Core inset from the die and from the notch, on the site and row grid
  variable margin_x 10.08
  variable margin_y 11.34

  # Free band between a macro's pin edge and the first row, for pin access
  variable pin_band 3.78

  # Gap between the backs of two macros, kept free of rows
  variable back_gap 7.56

  proc dbu {} {
    return [[ord::get_db_block] getDbUnitsPerMicron]
  }

  proc to_dbu {value} {
    return [expr {round($value * [dbu])}]
  }

  proc die {} {
    set box [[ord::get_db_block] getDieArea]
    set dbu [dbu]
    return [list [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }

  # The notch is the die's north-east quarter: {x0 y0 x1 y1} in um.
  proc notch {} {
    lassign [die] width height
    return [list [expr {$width / 2.0}] [expr {$height / 2.0}] $width $height]
  }

  # The notch grown by the core margin, where no row or cell may lie.
  proc core_notch {} {
    variable margin_x
    variable margin_y
    lassign [notch] x0 y0 x1 y1
    return [list [expr {$x0 - $margin_x}] [expr {$y0 - $margin_y}] $x1 $y1]
  }

  proc snap_down {value origin pitch} {
    return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
  }

  proc snap_up {value origin pitch} {
    return [expr {$origin + ceil(($value - $origin) / $pitch - 1e-6) * $pitch}]
  }

  # The macro held by wrapper instance NAME
  proc macro {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getType] ne "BLOCK"} continue
      if {[regexp "^${name}\[./\]" [$inst getName]]} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      utl::error FLW 930 "Expected one macro under $name, found [llength $found]"
    }
    return [lindex $found 0]
  }

  proc macro_size {name} {
    set master [[macro $name] getMaster]
    set dbu [dbu]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
  }
}
