proc mad_png_chunk {type data} {
  set body $type$data
  return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}

# OpenROAD's save_image fails without a display here (GUI-0078), so the
# picture is drawn from the database and written as a palette PNG with zlib
proc mad_save_picture {path width} {
  set block [ord::get_db_block]
  lassign [mad_die_box] dx0 dy0 dx1 dy1
  set scale [expr {$width / ($dx1 - $dx0)}]
  set height [expr {int(ceil(($dy1 - $dy0) * $scale))}]
  set palette {255 255 255  215 232 255  190 190 190  222 184 135  40 80 190  230 90 0  20 20 20}
  set pixels [lrepeat [expr {$width * $height}] 0]

  proc mad_fill {x0 y0 x1 y1 color} {
    upvar pixels pixels width width height height scale scale dx0 dx0 dy1 dy1
    set c0 [expr {max(0, int(($x0 - $dx0) * $scale))}]
    set c1 [expr {min($width - 1, int(($x1 - $dx0) * $scale))}]
    set r0 [expr {max(0, int(($dy1 - $y1) * $scale))}]
    set r1 [expr {min($height - 1, int(($dy1 - $y0) * $scale))}]
    for {set r $r0} {$r <= $r1} {incr r} {
      for {set c $c0} {$c <= $c1} {incr c} {
        lset pixels [expr {$r * $width + $c}] $color
      }
    }
  }

  foreach band [mad_m7_bands] {
    mad_fill [lindex $band 0] $dy0 [lindex $band 1] $dy1 1
  }
  set group [$block findGroup $::mad::fence_region]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced] || !([mad_is_logic $master] || [$master isBlock])} continue
    set color [expr {[$master isBlock] ? 4 : ($group ne "NULL" && [$inst getGroup] eq $group ? 3 : 2)}]
    mad_fill {*}[mad_box_um [$inst getBBox]] $color
  }
  lassign [mad_fence_box] fx0 fy0 fx1 fy1
  set line [expr {1.0 / $scale}]
  mad_fill $fx0 $fy0 $fx1 [expr {$fy0 + $line}] 5
  mad_fill $fx0 [expr {$fy1 - $line}] $fx1 $fy1 5
  mad_fill $fx0 $fy0 [expr {$fx0 + $line}] $fy1 5
  mad_fill [expr {$fx1 - $line}] $fy0 $fx1 $fy1 5
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      lassign [mad_box_um [$bpin getBBox]] x0 y0 x1 y1
      mad_fill [expr {$x0 - $line}] [expr {$y0 - $line}] [expr {$x1 + $line}] [expr {$y1 + $line}] 6
    }
  }

  set raw ""
  for {set r 0} {$r < $height} {incr r} {
    append raw \x00 [binary format c* [lrange $pixels [expr {$r * $width}] [expr {($r + 1) * $width - 1}]]]
  }
  set png \x89PNG\r\n\x1a\n
  append png [mad_png_chunk IHDR [binary format IIccccc $width $height 8 3 0 0 0]]
  append png [mad_png_chunk PLTE [binary format c* $palette]]
  append png [mad_png_chunk IDAT [zlib compress $raw 9]]
  append png [mad_png_chunk IEND ""]
  set fh [open $path wb]
  puts -nonewline $fh $png
  close $fh
}
