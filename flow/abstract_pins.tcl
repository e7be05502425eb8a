# ============================================================================
# abstract_pins.tcl : signal pins read from a release abstract
# ============================================================================

namespace eval ::abstract_pins {}

# ----------------------------------------------------------------------------
# Reading the abstract
# ----------------------------------------------------------------------------

# Die {x0 y0 x1 y1} and signal pins of a DEF, in database units. Each pin is
# a dict of direction, use and boxes {layer x0 y0 x1 y1}, placed and turned
# as the DEF places each port. Supply pins are left out.
proc ::abstract_pins::load {path} {
  if {[catch {open $path} handle]} {
    utl::error FLW 1001 "cannot read the pin abstract $path"
  }
  set text [read $handle]
  close $handle

  if {![regexp {\nDIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;} $text -> x0 y0 x1 y1]} {
    utl::error FLW 1002 "$path has no rectangular DIEAREA"
  }
  if {![regexp {\nPINS\s+(\d+)\s*;(.*?)\nEND PINS} $text -> count section]} {
    utl::error FLW 1003 "$path has no PINS section"
  }

  set pins [dict create]
  set listed 0
  foreach statement [split [regsub -all {\n#[^\n]*} $section {}] ";"] {
    set words [regexp -all -inline {\S+} $statement]
    if {![llength $words]} continue
    incr listed
    set entry [pin $path $words]
    if {[llength $entry]} {
      dict set pins {*}$entry
    }
  }
  if {$listed != $count} {
    utl::error FLW 1004 "$path declares $count pins and lists $listed"
  }
  list [list $x0 $y0 $x1 $y1] $pins
}

# One pin statement as {name pin}, or {} for a supply pin
proc ::abstract_pins::pin {path words} {
  if {[lindex $words 0] ne "-"} {
    utl::error FLW 1005 "$path: a pin statement starts with '[lrange $words 0 3]'"
  }
  set name [string map {\\ {}} [lindex $words 1]]
  set pin  [dict create direction INPUT use SIGNAL boxes {}]
  set shapes {}
  set index 2
  while {$index < [llength $words]} {
    set word [lindex $words $index]
    if {$word ne "+"} {
      utl::error FLW 1006 "$path: pin $name has '$word' where a + was expected"
    }
    set key [lindex $words [incr index]]
    incr index
    switch -- $key {
      NET       { incr index }
      SPECIAL   {}
      DIRECTION { dict set pin direction [lindex $words $index]; incr index }
      USE       { dict set pin use [lindex $words $index]; incr index }
      PORT {
        if {[llength $shapes]} {
          utl::error FLW 1007 "$path: a port of pin $name has shapes but no place"
        }
      }
      LAYER {
        set layer [lindex $words $index]
        incr index
        while {[lindex $words $index] in {MASK SPACING DESIGNRULEWIDTH}} {
          incr index 2
        }
        lassign [lrange $words $index [expr {$index + 7}]] open0 bx0 by0 close0 open1 bx1 by1 close1
        if {"$open0$close0$open1$close1" ne "()()"} {
          utl::error FLW 1008 "$path: pin $name has a LAYER $layer shape that is not a rectangle"
        }
        lappend shapes [list $layer $bx0 $by0 $bx1 $by1]
        incr index 8
      }
      PLACED - FIXED - COVER {
        lassign [lrange $words $index [expr {$index + 4}]] open x y close orientation
        if {"$open$close" ne "()"} {
          utl::error FLW 1009 "$path: pin $name has no point after $key"
        }
        foreach shape $shapes {
          dict lappend pin boxes [place_shape $shape $x $y $orientation]
        }
        set shapes {}
        incr index 5
      }
      default {
        utl::error FLW 1010 "$path: pin $name has '+ $key', which the flow does not place"
      }
    }
  }
  if {[dict get $pin use] in {POWER GROUND}} {
    return {}
  }
  if {[llength $shapes] || ![llength [dict get $pin boxes]]} {
    utl::error FLW 1011 "$path: pin $name is not placed"
  }
  list $name $pin
}

# A shape of a pin, given about its origin, in the die's frame
proc ::abstract_pins::place_shape {shape x y orientation} {
  lassign $shape layer x0 y0 x1 y1
  set corners {}
  foreach {px py} [list $x0 $y0 $x1 $y1] {
    switch -- $orientation {
      N  { set point [list $px $py] }
      S  { set point [list [expr {-$px}] [expr {-$py}]] }
      W  { set point [list [expr {-$py}] $px] }
      E  { set point [list $py [expr {-$px}]] }
      FN { set point [list [expr {-$px}] $py] }
      FS { set point [list $px [expr {-$py}]] }
      FW { set point [list $py $px] }
      FE { set point [list [expr {-$py}] [expr {-$px}]] }
      default { utl::error FLW 1012 "unknown pin orientation $orientation" }
    }
    lappend corners [expr {$x + [lindex $point 0]}] [expr {$y + [lindex $point 1]}]
  }
  lassign $corners ax ay bx by
  list $layer [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]
}

# ----------------------------------------------------------------------------
# The design's side
# ----------------------------------------------------------------------------

# Signal ports of the loaded design, by name
proc ::abstract_pins::ports {block} {
  set ports [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    dict set ports [string map {\\ {}} [$bterm getName]] $bterm
  }
  return $ports
}

# Boxes {layer x0 y0 x1 y1} of a port's pins, sorted
proc ::abstract_pins::boxes {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  lsort $boxes
}
