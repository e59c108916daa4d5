read_db $::env(IN)

# The picture is drawn here, two pixels a micron, because the viewer draws the
# grid's straps over everything and takes no more than one display setting
# without its window.
set block [ord::get_db_block]
set dbu [expr {[$block getDbUnitsPerMicron] / 2.0}]
set die [$block getDieArea]
set width [expr {int(ceil(double([$die dx]) / $dbu))}]
set height [expr {int(ceil(double([$die dy]) / $dbu))}]

set palette {
  background 20 20 28
  tile 92 96 110
  sram 120 70 150
  fence 235 200 60
  region 240 140 40
  input 80 200 90
  snapshot 60 200 220
  master 220 80 200
  fanout 90 120 250
  register 245 245 245
  power 230 60 60
  other 170 170 170
}
set index 0
foreach {name red green blue} $palette {
  set colour($name) $index
  incr index
}
set groups {u_cal/ region u_input_stage input u_snapshot snapshot u_master_copy master u_distributor master
            u_coefficient_fanout fanout u_axi_slave register u_register_file register u_power_control power
            u_clamp_ power u_region_clock_gate power}

set pixels [lrepeat $height [lrepeat $width $colour(background)]]

proc paint {box value {outline 0}} {
  global pixels dbu width height
  set x0 [expr {max(0, int([$box xMin] / $dbu))}]
  set x1 [expr {min($width - 1, int(([$box xMax] - 1) / $dbu))}]
  set y0 [expr {max(0, int([$box yMin] / $dbu))}]
  set y1 [expr {min($height - 1, int(([$box yMax] - 1) / $dbu))}]
  for {set y $y0} {$y <= $y1} {incr y} {
    for {set x $x0} {$x <= $x1} {incr x} {
      if {!$outline || $x == $x0 || $x == $x1 || $y == $y0 || $y == $y1} {
        lset pixels [expr {$height - 1 - $y}] $x $value
      }
    }
  }
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    paint [$inst getBBox] [expr {[$master getName] eq "tic_tile" ? $colour(tile) : $colour(sram)}]
    continue
  }
  if {![$master isCoreAutoPlaceable]} {
    continue
  }
  set value $colour(other)
  foreach {prefix name} $groups {
    if {[string match $prefix* [$inst getName]]} {
      set value $colour($name)
      break
    }
  }
  paint [$inst getBBox] $value
}
paint [lindex [[$block findRegion PD_CAL] getBoundaries] 0] $colour(fence) 1

# PNG with a palette: signature, header, palette, compressed rows, end
proc chunk {type data} {
  set body [binary format a4 $type]$data
  return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}
set rows ""
foreach row $pixels {
  append rows [binary format cc* 0 $row]
}
set colours ""
foreach {name red green blue} $palette {
  append colours [binary format ccc $red $green $blue]
}
set file [open $::env(IMAGE) wb]
puts -nonewline $file [binary format H* 89504e470d0a1a0a]
puts -nonewline $file [chunk IHDR [binary format IIccccc $width $height 8 3 0 0 0]]
puts -nonewline $file [chunk PLTE $colours]
puts -nonewline $file [chunk IDAT [zlib compress $rows 9]]
puts -nonewline $file [chunk IEND ""]
close $file
