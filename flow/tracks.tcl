source flow/common.tcl

load_stage 3_1_pdn

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

# RESERVED TRACKS
# Every fourth track of M6 and M7 stays free over the whole die for the chip's
# own nets. Each is blocked by a routing obstruction exactly one wire wide and
# centred on the track, so a rule check can find the reserved tracks again
# from the DEF's TRACKS and BLOCKAGES alone.
foreach layer_name $::env(RESERVED_LAYERS) {
  set layer [$tech findLayer $layer_name]
  set half_width [expr {[$layer getWidth] / 2}]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set count 0
  foreach position [reserved_tracks $layer_name] {
    if {$horizontal} {
      odb::dbObstruction_create $block $layer \
        [$die xMin] [expr {$position - $half_width}] [$die xMax] [expr {$position + $half_width}]
    } else {
      odb::dbObstruction_create $block $layer \
        [expr {$position - $half_width}] [$die yMin] [expr {$position + $half_width}] [$die yMax]
    }
    incr count
  }
  puts "Reserved $count tracks on $layer_name"
}

# CLEARANCE OF THE GRID
# No supply metal may come within half a wire and the spacing that its own
# width needs of a reserved track's centre line, so that a chip wire on the
# track meets no spacing fault.
set faults 0
foreach layer_name $::env(RESERVED_LAYERS) {
  set layer [$tech findLayer $layer_name]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set tracks [reserved_tracks $layer_name]
  set first [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $first}]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set boxes {}
        if {[$sbox isVia]} {
          set via [$sbox getBlockVia]
          if {$via eq "NULL"} {
            set via [$sbox getTechVia]
          }
          lassign [$sbox getViaXY] x y
          foreach box [$via getBoxes] {
            if {[$box getTechLayer] eq $layer} {
              lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
          }
        } elseif {[$sbox getTechLayer] eq $layer} {
          lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
        foreach box $boxes {
          lassign $box x0 y0 x1 y1
          if {$horizontal} {
            set low $y0
            set high $y1
          } else {
            set low $x0
            set high $x1
          }
          set keepout [reserved_keepout $layer [expr {min($x1 - $x0, $y1 - $y0)}]]

          # nearest reserved track to the shape
          set index [expr {round((($low + $high) / 2.0 - $first) / $pitch)}]
          foreach track [list [expr {$first + ($index - 1) * $pitch}] [expr {$first + $index * $pitch}] \
                              [expr {$first + ($index + 1) * $pitch}]] {
            if {$low < $track + $keepout && $high > $track - $keepout} {
              incr faults
            }
          }
        }
      }
    }
  }
}
if {$faults > 0} {
  error "$faults supply shapes come too close to a reserved track"
}
puts "No supply shape on a reserved track"

save_stage 3_2_tracks
