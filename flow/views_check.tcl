set lef $::env(VIEWS_CHECK_LEF)
lassign $::env(MAD_M7_BAND) band_offset band_width band_period
lassign $::env(MAD_BUMP_GRID) bump_x bump_y bump_pitch
set pad $::env(MAD_BUMP_PAD)
lassign $::env(DIE_AREA) die_x die_y
lassign $::env(MAD_FENCE) fence_x0 fence_y0 fence_x1 fence_y1
set supplies {VDD VDD_MSG VSS}
foreach value [list $band_offset $band_width $band_period $bump_x $bump_y $bump_pitch $pad $die_x $die_y \
    $fence_x0 $fence_y0 $fence_x1 $fence_y1] {
  if {![string is double -strict $value]} {
    error "MAD_M7_BAND, MAD_BUMP_GRID, MAD_BUMP_PAD, DIE_AREA or MAD_FENCE is not a list of numbers"
  }
}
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
      } elseif {$word eq "POLYGON" && $closed} {
        # Not written by OpenROAD's abstract: judged by its bounding box
        set numbers [lrange $words 1 end-1]
        if {[lindex $numbers 0] eq "MASK"} {
          set numbers [lrange $numbers 2 end]
        }
        set xs {}
        set ys {}
        foreach {x y} $numbers {
          if {![string is double -strict $x] || ![string is double -strict $y]} {
            set known 0
            break
          }
          lappend xs [nm $x]
          lappend ys [nm $y]
        }
        if {$known && [llength $xs] >= 3 && [llength $numbers] % 2 == 0 && $layer ne ""} {
          lappend shapes [list $owner $layer [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
            [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
          if {$layer in {M7 M9}} {
            views_fail "line $number: POLYGON on $layer in $owner is not judged by this check"
          }
        } else {
          set known 0
        }
      } elseif {$word eq "VIA"} {
        views_fail "line $number: VIA in $owner is not judged by this check"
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

# NO M7, V6 OR V7 SHAPE IN A BAND
set obstructions {}
set band_shapes 0
foreach shape $shapes {
  lassign $shape owner layer x0 y0 x1 y1
  if {$layer ni {V6 M7 V7}} continue
  incr band_shapes
  if {$owner eq "OBS" && $layer eq "M7"} {
    lappend obstructions [list $x0 $y0 $x1 $y1]
  }
  foreach band $bands {
    lassign $band left right
    if {min($x1, $right) > max($x0, $left) && min($y1, $height) > max($y0, 0)} {
      views_fail [format "%s %s at x %.3f to %.3f um lies in the reserved band %.3f to %.3f um" $layer \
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

# BUMP SITES
# Power on the sites where column plus row is even, VDD_MSG inside the fence.
# The grid and the fence are in the die's coordinates, the LEF's from its corner.
proc um {nm} {
  return [format %.3f [expr {$nm / 1000.0}]]
}
set sites {}
set half [expr {[nm $pad] / 2}]
set column 0
for {set x [nm $bump_x]} {$x < $width} {incr x [nm $bump_pitch]} {
  set row 0
  for {set y [nm $bump_y]} {$y < $height} {incr y [nm $bump_pitch]} {
    set fx [expr {$x + [nm $die_x]}]
    set fy [expr {$y + [nm $die_y]}]
    if {($column + $row) % 2 == 1} {
      set net VSS
    } elseif {$fx > [nm $fence_x0] && $fx < [nm $fence_x1] && $fy > [nm $fence_y0] && $fy < [nm $fence_y1]} {
      set net VDD_MSG
    } else {
      set net VDD
    }
    lappend sites [list $net $x $y [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
    incr row
  }
  incr column
}
if {[llength $sites] == 0} {
  views_fail "no bump site falls inside the outline"
}

# SUPPLY PINS ON THE PADS
set pins {}
set m9_obstructions {}
foreach shape $shapes {
  lassign $shape owner layer x0 y0 x1 y1
  if {$owner eq "OBS" && $layer eq "M9"} {
    lappend m9_obstructions [list $x0 $y0 $x1 $y1]
  }
  if {[lindex $owner 0] ne "pin" || [lindex $owner 1] ni $supplies} continue
  set net [lindex $owner 1]
  if {$layer ne "M9"} {
    views_fail "$net pin at x [um $x0] to [um $x1] um, y [um $y0] to [um $y1] um is on $layer, not M9"
    continue
  }
  lappend pins [list $net $x0 $y0 $x1 $y1]
  set placed 0
  foreach site $sites {
    lassign $site site_net sx sy px0 py0 px1 py1
    if {$site_net eq $net && $x0 >= $px0 && $y0 >= $py0 && $x1 <= $px1 && $y1 <= $py1} {
      set placed 1
    }
  }
  if {!$placed} {
    views_fail "$net pin at x [um $x0] to [um $x1] um, y [um $y0] to [um $y1] um lies off every $net pad"
  }
}
foreach net $supplies {
  if {[lsearch -index 0 $pins $net] < 0} {
    views_fail "no M9 pin of $net"
  }
}
foreach site $sites {
  lassign $site net sx sy px0 py0 px1 py1
  set found 0
  foreach pin $pins {
    lassign $pin pin_net x0 y0 x1 y1
    if {$pin_net eq $net && min($x1, $px1) > max($x0, $px0) && min($y1, $py1) > max($y0, $py0)} {
      incr found
    }
  }
  if {$found == 0} {
    views_fail "the $net bump at ([um $sx], [um $sy]) um has no $net pin on its pad"
  }
}

# A bump via must land on the pin, so no M9 OBS may cover one
set covered 0
foreach pin $pins {
  lassign $pin net x0 y0 x1 y1
  foreach box $m9_obstructions {
    lassign $box ox0 oy0 ox1 oy1
    if {min($x1, $ox1) > max($x0, $ox0) && min($y1, $oy1) > max($y0, $oy0)} {
      incr covered
      if {$covered <= 5} {
        views_fail "M9 OBS at x [um $ox0] to [um $ox1] um, y [um $oy0] to [um $oy1] um covers the $net pin at x [um $x0] to [um $x1] um, y [um $y0] to [um $y1] um"
      }
    }
  }
}
if {$covered > 5} {
  views_fail "[expr {$covered - 5}] more M9 OBS shapes cover supply pins"
}

# SIGN-OFF SOURCES
# Every point that the IR sign-off feeds must lie on a pin of its own net
set file [open $::env(VIEWS_CHECK_SIGNOFF)]
set toml [split [read $file] \n]
close $file
set source_count 0
foreach net $supplies {
  set found 0
  foreach line $toml {
    if {![regexp "^sources\\.$net = \\\[(.*)\\\]\\s*\$" $line -> body]} continue
    incr found
    set points [regexp -all -inline {\["M9", ([-0-9.]+), ([-0-9.]+)\]} $body]
    if {[llength $points] == 0 || [llength $points] / 3 != [regexp -all {\[} $body]} {
      views_fail "sources.$net of $::env(VIEWS_CHECK_SIGNOFF) is not a list of M9 points"
      continue
    }
    foreach {match x y} $points {
      incr source_count
      set px [expr {[nm $x] - [nm $die_x]}]
      set py [expr {[nm $y] - [nm $die_y]}]
      set on_pin 0
      foreach pin $pins {
        lassign $pin pin_net x0 y0 x1 y1
        if {$pin_net eq $net && $px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
          set on_pin 1
        }
      }
      if {!$on_pin} {
        views_fail "the sign-off's $net source at ($x, $y) um lies on no $net pin"
      }
    }
  }
  if {$found != 1} {
    views_fail "$found lines of sources.$net in $::env(VIEWS_CHECK_SIGNOFF), not one"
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
puts "LEF CHECK PASS: $lef, [llength $obstructions] M7 OBS shapes cover the [llength $columns] columns between [llength $bands] bands, and none of its $band_shapes M7, V6 and V7 shapes lies in a band"
puts "LEF CHECK PASS: [llength $pins] M9 pin shapes on the pads of [llength $sites] bump sites, none off its pad or under OBS, and the sign-off's $source_count source points all on pins of their nets"
