read_db $::env(IN)

# The picture is drawn here, 0.6 um a pixel, because the viewer paints the
# grid's 2 um straps solid and hides the routing under them. Straps are drawn
# as one-pixel centre lines instead.
set block [ord::get_db_block]
set dbu [expr {[$block getDbUnitsPerMicron] * 0.6}]
set die [$block getDieArea]
set width [expr {int(ceil(double([$die dx]) / $dbu))}]
set height [expr {int(ceil(double([$die dy]) / $dbu))}]

set palette {
  background 20 20 28
  tile 92 96 110
  sram 120 70 150
  fence 255 240 0
  region 240 140 40
  input 80 200 90
  snapshot 60 200 220
  master 220 80 200
  fanout 90 120 250
  register 245 245 245
  power 230 60 60
  other 170 170 170
  tile_fill 34 38 50
  sram_fill 54 34 70
  tile_line 200 205 215
  sram_line 200 140 240
  M1 70 70 90
  M2 60 110 230
  M3 60 190 90
  M4 215 140 50
  M5 225 70 80
  M6 60 200 220
  M7 240 120 220
  VDD_grid 80 40 40
  VSS_grid 40 50 90
  VDD_CAL_grid 100 70 20
  VDD_strap 200 70 70
  VSS_strap 80 110 210
  VDD_CAL_strap 240 160 40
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

proc paint {x0 y0 x1 y1 value {outline 0}} {
  global pixels dbu width height
  set x0 [expr {max(0, int($x0 / $dbu))}]
  set x1 [expr {min($width - 1, int(($x1 - 1) / $dbu))}]
  set y0 [expr {max(0, int($y0 / $dbu))}]
  set y1 [expr {min($height - 1, int(($y1 - 1) / $dbu))}]
  for {set y $y0} {$y <= $y1} {incr y} {
    for {set x $x0} {$x <= $x1} {incr x} {
      if {!$outline || $x == $x0 || $x == $x1 || $y == $y0 || $y == $y1} {
        lset pixels [expr {$height - 1 - $y}] $x $value
      }
    }
  }
}

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# a routed database gets its wiring and grid, a placed one its cells
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind [expr {[$master getName] eq "tic_tile" ? "tile" : "sram"}]
    paint {*}[corners [$inst getBBox]] $colour([expr {$routed ? "${kind}_fill" : $kind}])
    lappend macros $inst $kind
    continue
  }
  if {$routed || ![$master isCoreAutoPlaceable]} {
    continue
  }
  set value $colour(other)
  foreach {prefix name} $groups {
    if {[string match $prefix* [$inst getName]]} {
      set value $colour($name)
      break
    }
  }
  paint {*}[corners [$inst getBBox]] $value
}

# straps as one-pixel centre lines
proc straps {layers suffix} {
  global block colour
  foreach name {VDD VSS VDD_CAL} {
    set value $colour(${name}_$suffix)
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ni $layers} {
          continue
        }
        if {[$box getDX] > [$box getDY]} {
          set middle [expr {([$box yMin] + [$box yMax]) / 2}]
          paint [$box xMin] $middle [$box xMax] [expr {$middle + 1}] $value
        } else {
          set middle [expr {([$box xMin] + [$box xMax]) / 2}]
          paint $middle [$box yMin] [expr {$middle + 1}] [$box yMax] $value
        }
      }
    }
  }
}

# M8 and M9 dim under the wiring, M7 bright over it
if {$routed} {
  straps {M8 M9} grid

  # signal wiring, lower layers first
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set step [odb::dbWirePathShape]
  foreach name {M1 M2 M3 M4 M5 M6 M7} {
    set segments($name) {}
  }
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net getSigType] ni {SIGNAL CLOCK} || $wire eq "NULL"} {
      continue
    }
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $step]} {
        set shape [$step cget -shape]
        if {![$shape isVia]} {
          lappend segments([[$shape getTechLayer] getName]) [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }
  foreach name {M1 M2 M3 M4 M5 M6 M7} {
    foreach segment $segments($name) {
      paint {*}$segment $colour($name)
    }
  }

  straps M7 strap
}

foreach {inst kind} $macros {
  paint {*}[corners [$inst getBBox]] $colour(${kind}_line) 1
}

# region fence two pixels wide
lassign [corners [lindex [[$block findRegion PD_CAL] getBoundaries] 0]] x0 y0 x1 y1
paint $x0 $y0 $x1 $y1 $colour(fence) 1
paint [expr {$x0 + $dbu}] [expr {$y0 + $dbu}] [expr {$x1 - $dbu}] [expr {$y1 - $dbu}] $colour(fence) 1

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
