set lef $::env(VIEWS_CHECK_LEF)
lassign $::env(MAD_M7_BAND) band_offset band_width band_period
set failures {}

proc views_fail {message} {
  lappend ::failures $message
}

proc nm {um} {
  return [expr {round($um * 1000)}]
}

# READER
# A line that the reader does not know fails the check
set file [open $lef]
set lines [split [read $file] \n]
close $file

set context top
set stack {}
set macros {}
set size {}
set origin {0 0}
set layer ""
set owner ""
set shapes {}
set number 0
foreach line $lines {
  incr number
  set line [regsub {#.*} $line ""]
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] == 0} continue
  set word [lindex $words 0]
  set closed [expr {[lindex $words end] eq ";"}]
  set known 1
  switch $context {
    top {
      if {$word in {VERSION BUSBITCHARS DIVIDERCHAR NAMESCASESENSITIVE} && $closed} {
      } elseif {$word eq "UNITS"} {
        lappend stack $context
        set context units
      } elseif {$word eq "MACRO" && [llength $words] == 2} {
        lappend macros [lindex $words 1]
        lappend stack $context
        set context macro
      } elseif {$words eq "END LIBRARY"} {
      } else {
        set known 0
      }
    }
    units {
      if {$word eq "DATABASE" && $closed} {
      } elseif {$words eq "END UNITS"} {
        set context [lindex $stack end]
        set stack [lrange $stack 0 end-1]
      } else {
        set known 0
      }
    }
    macro {
      if {$word eq "SIZE" && [llength $words] == 5 && [lindex $words 2] eq "BY" && $closed} {
        set size [list [lindex $words 1] [lindex $words 3]]
      } elseif {$word eq "ORIGIN" && [llength $words] == 4 && $closed} {
        set origin [lrange $words 1 2]
      } elseif {$word in {FOREIGN CLASS SYMMETRY SITE SOURCE EEQ PROPERTY} && $closed} {
      } elseif {$word eq "PIN" && [llength $words] == 2} {
        set owner "pin [lindex $words 1]"
        lappend stack $context
        set context pin
      } elseif {$words eq "OBS"} {
        set owner OBS
        set layer ""
        lappend stack $context
        set context geometry
      } elseif {$word eq "END" && [llength $words] == 2 && [lindex $words 1] eq [lindex $macros end]} {
        set context [lindex $stack end]
        set stack [lrange $stack 0 end-1]
      } else {
        set known 0
      }
    }
    pin {
      if {$word in {DIRECTION USE SHAPE TAPERRULE MUSTJOIN NETEXPR SUPPLYSENSITIVITY GROUNDSENSITIVITY} && $closed} {
      } elseif {[string match ANTENNA* $word] && $closed} {
      } elseif {$words eq "PORT"} {
        set layer ""
        lappend stack $context
        set context geometry
      } elseif {$word eq "END" && [llength $words] == 2 && "pin [lindex $words 1]" eq $owner} {
        set context [lindex $stack end]
        set stack [lrange $stack 0 end-1]
      } else {
        set known 0
      }
    }
    geometry {
      if {$word eq "LAYER" && [llength $words] >= 3 && $closed} {
        set layer [lindex $words 1]
      } elseif {$word eq "RECT" && $closed} {
        set numbers [lrange $words 1 end-1]
        if {[lindex $numbers 0] eq "MASK"} {
          set numbers [lrange $numbers 2 end]
        }
        set valid [expr {[llength $numbers] == 4}]
        foreach value $numbers {
          if {![string is double -strict $value]} {
            set valid 0
          }
        }
        if {!$valid} {
          set known 0
        } elseif {$layer eq ""} {
          views_fail "line $number: RECT before any LAYER"
        } else {
          lassign $numbers x0 y0 x1 y1
          lappend shapes [list $owner $layer [nm [expr {min($x0, $x1)}]] [nm [expr {min($y0, $y1)}]] \
            [nm [expr {max($x0, $x1)}]] [nm [expr {max($y0, $y1)}]]]
        }
      } elseif {$word in {POLYGON VIA}} {
        # Neither is written by OpenROAD's abstract, so neither is judged
        if {$layer eq "M7" || $word eq "VIA"} {
          views_fail "line $number: $word in $owner is not judged by this check"
        }
      } elseif {$word eq "CLASS" && $closed} {
      } elseif {$words eq "END"} {
        set context [lindex $stack end]
        set stack [lrange $stack 0 end-1]
      } else {
        set known 0
      }
    }
  }
  if {!$known} {
    views_fail "line $number: not understood: [string trim $line]"
  }
}

if {$context ne "top"} {
  views_fail "the file ends inside a $context section"
}
if {[llength $macros] != 1} {
  views_fail "[llength $macros] macros, not one"
}
if {[llength $size] != 2} {
  views_fail "no SIZE"
  set size {0 0}
}
if {[nm [lindex $origin 0]] != 0 || [nm [lindex $origin 1]] != 0} {
  views_fail "ORIGIN $origin is not 0 0"
}
set width [nm [lindex $size 0]]
set height [nm [lindex $size 1]]

# BANDS AND COLUMNS
set bands {}
for {set x [nm $band_offset]} {$x < $width} {incr x [nm $band_period]} {
  set left [expr {max($x, 0)}]
  set right [expr {min($x + [nm $band_width], $width)}]
  if {$right > $left} {
    lappend bands [list $left $right]
  }
}
if {[llength $bands] == 0} {
  views_fail "no reserved band falls inside a width of [lindex $size 0] um"
}
set columns {}
set left 0
foreach band $bands {
  lassign $band band_left band_right
  if {$band_left > $left} {
    lappend columns [list $left $band_left]
  }
  set left [expr {max($left, $band_right)}]
}
if {$left < $width} {
  lappend columns [list $left $width]
}

# NO M7 SHAPE IN A BAND
set obstructions {}
set m7_shapes 0
foreach shape $shapes {
  lassign $shape owner layer x0 y0 x1 y1
  if {$layer ne "M7"} continue
  incr m7_shapes
  if {$owner eq "OBS"} {
    lappend obstructions [list $x0 $y0 $x1 $y1]
  }
  foreach band $bands {
    lassign $band left right
    if {min($x1, $right) > max($x0, $left) && min($y1, $height) > max($y0, 0)} {
      views_fail [format "M7 %s at x %.3f to %.3f um lies in the reserved band %.3f to %.3f um" \
        $owner [expr {$x0 / 1000.0}] [expr {$x1 / 1000.0}] [expr {$left / 1000.0}] [expr {$right / 1000.0}]]
    }
  }
}

# OBS OVER EVERY COLUMN
# The column is cut at every OBS edge, and each piece must lie under an OBS
foreach column $columns {
  lassign $column left right
  set xs [list $left $right]
  set ys [list 0 $height]
  foreach box $obstructions {
    lassign $box x0 y0 x1 y1
    foreach x [list $x0 $x1] {
      if {$x > $left && $x < $right} {
        lappend xs $x
      }
    }
    foreach y [list $y0 $y1] {
      if {$y > 0 && $y < $height} {
        lappend ys $y
      }
    }
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set open 0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set cx [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set cy [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
      set covered 0
      foreach box $obstructions {
        lassign $box x0 y0 x1 y1
        if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        incr open
        if {$open == 1} {
          views_fail [format "M7 at x %.3f to %.3f um, y %.3f to %.3f um is outside the bands and not covered by OBS" \
            [expr {[lindex $xs $i] / 1000.0}] [expr {[lindex $xs $i+1] / 1000.0}] \
            [expr {[lindex $ys $j] / 1000.0}] [expr {[lindex $ys $j+1] / 1000.0}]]
        }
      }
    }
  }
}

# VERDICT
foreach failure $failures {
  puts "LEF CHECK: $failure"
}
if {[llength $failures] > 0} {
  puts "LEF CHECK FAIL: $lef, [llength $failures] [expr {[llength $failures] == 1 ? "problem" : "problems"}]"
  exit 1
}
puts "LEF CHECK PASS: $lef, [llength $obstructions] M7 OBS shapes cover the [llength $columns] columns between [llength $bands] bands, and none of its $m7_shapes M7 shapes lies in a band"
