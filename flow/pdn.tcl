source flow/common.tcl

load_stage 2_4_taps

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP POSITIONS
# Offsets place the centre line of a strap. M8 runs along the rails, and a
# rail under an M8 strap gets no stack up to M9. With the straps centred on
# rails, every 40th rail hung on one stack over the whole core and dropped
# 70 mV, so each M8 strap now lies between two rails, narrow enough that the
# M8 metal of the rails' stacks keeps its spacing. M8 only ties the M9 straps
# together.
set row_height [microns [[[lindex [$block getRows] 0] getBBox] dy]]
set m8_width $::env(PDN_M8_WIDTH)
set m8_pitch [expr {$::env(PDN_M8_ROWS) * $row_height}]
set vdd_m8_offset [expr {1.5 * $row_height}]
set vss_m8_offset [expr {($::env(PDN_M8_ROWS) / 2 + 0.5) * $row_height}]

# M9 crosses every rail. Its straps are centred between two reserved M7
# tracks, and the via stacks under them are one cut wide with metal of least
# width, so their M7 metal stays off the reserved tracks.
set m9_width $::env(PDN_M9_WIDTH)
set m9_pitch $::env(PDN_M9_PITCH)
set vdd_m9_offset [expr {[lindex [m9_strap_centres] 0] - [microns [$core xMin]]}]
set vss_m9_offset [expr {$vdd_m9_offset + $m9_pitch / 2}]

# CORE GRID
# Both strap layers run over the whole die, the SRAMs and the free east end
# included.
define_pdn_grid -name core -voltage_domains CORE -pins $::env(PDN_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach net {VDD VSS} offset [list $vdd_m8_offset $vss_m8_offset] {
  add_pdn_stripe -grid core -layer M8 -nets $net -width $m8_width -pitch $m8_pitch -offset $offset \
    -extend_to_boundary
}
foreach net {VDD VSS} offset [list $vdd_m9_offset $vss_m9_offset] {
  add_pdn_stripe -grid core -layer M9 -nets $net -width $m9_width -pitch $m9_pitch -offset $offset \
    -extend_to_boundary -allow_out_of_core
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 1 -cut_pitch {0.34 0.08} \
  -min_width_layers {M3 M4 M5 M6 M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
pdngen -dont_add_pins -failed_via_report $build_dir/3_1_pdn.core_vias.rpt

# SRAM GRID
# A macro grid would cut the core straps out over the SRAMs, so the SRAM pins
# are joined in a second pass to the straps that are already there.
pdngen -reset
define_pdn_grid -existing
define_pdn_grid -name sram -macro -cells $::env(MACRO_MASTER) -voltage_domains CORE -halo 0.001
add_pdn_connect -grid sram -layers {M4 M9} -max_columns 1 -cut_pitch {0.34 0.08} \
  -min_width_layers {M5 M6 M7 M8}
pdngen -dont_add_pins -failed_via_report $build_dir/3_1_pdn.sram_vias.rpt

# STACKS OFF THE RESERVED TRACKS
# Most stacks sit at the centres of the M9 straps, between reserved M7 tracks,
# but pdngen puts the stacks of an SRAM pin that a strap only partly covers at
# the centre of the overlap: these slide along their pin to the nearest gap
# between reserved M7 tracks. The rails (0.27 um) and the reserved M6 tracks
# (0.256 um) drift against each other, so about half of the rails meet a
# reserved M6 track. Where the M6 metal of a stack falls on one, the part of
# the stack above its lowest via moves up or down, by up to a little more
# than one reserved pitch so that a free place is always in reach, and a
# short wire on the top layer of that via joins the two parts.
proc via_definition {sbox} {
  set via [$sbox getBlockVia]
  if {$via eq "NULL"} {
    set via [$sbox getTechVia]
  }
  return $via
}

proc via_shapes {sbox {dx 0} {dy 0}} {
  lassign [$sbox getViaXY] x y
  set shapes {}
  foreach box [[via_definition $sbox] getBoxes] {
    lappend shapes [list [[$box getTechLayer] getName] [expr {$x + $dx + [$box xMin]}] \
      [expr {$y + $dy + [$box yMin]}] [expr {$x + $dx + [$box xMax]}] [expr {$y + $dy + [$box yMax]}]]
  }
  return $shapes
}

proc level {layer} {
  return [$layer getRoutingLevel]
}

set reserved(M6) [reserved_tracks M6]
set reserved(M7) [reserved_tracks M7]

# The coordinate across the layer's direction: y on M6, x on M7.
proc on_reserved {shapes layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  foreach shape $shapes {
    lassign $shape name x0 y0 x1 y1
    if {$name ne $layer_name} {
      continue
    }
    if {$layer_name eq "M6"} {
      set low $y0
      set high $y1
    } else {
      set low $x0
      set high $x1
    }
    set keepout [reserved_keepout $layer [expr {min($x1 - $x0, $y1 - $y0)}]]
    foreach track $::reserved($layer_name) {
      if {$low < $track + $keepout && $high > $track - $keepout} {
        return 1
      }
    }
  }
  return 0
}

proc stack_shapes {vias dx dy} {
  set shapes {}
  foreach via $vias {
    lappend shapes {*}[via_shapes $via $dx $dy]
  }
  return $shapes
}

proc move_stack {swire vias patches dx dy} {
  foreach via $vias {
    lassign [$via getViaXY] x y
    set definition [via_definition $via]
    set type [$via getWireShapeType]
    odb::dbSBox_destroy $via
    odb::dbSBox_create $swire $definition [expr {$x + $dx}] [expr {$y + $dy}] $type
  }
  foreach patch $patches {
    set layer [$patch getTechLayer]
    set box [list [expr {[$patch xMin] + $dx}] [expr {[$patch yMin] + $dy}] \
      [expr {[$patch xMax] + $dx}] [expr {[$patch yMax] + $dy}]]
    odb::dbSBox_destroy $patch
    odb::dbSBox_create $swire $layer {*}$box DRCFILL
  }
}

# Supply shapes of each net by layer: the rails, the SRAM pins and the
# straps, which a moved via has to stay on.
set m8 [$tech findLayer M8]
foreach net_name {VDD VSS} {
  foreach layer {M2 M4 M8 M9} {
    dict set anchors "$net_name $layer" {}
  }
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getWireShapeType] ne "DRCFILL"} {
        set layer [[$sbox getTechLayer] getName]
        if {[dict exists $anchors "$net_name $layer"]} {
          dict lappend anchors "$net_name $layer" [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer box
        if {[$layer getName] eq "M4"} {
          dict lappend anchors "$net_name M4" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
}
set m8_straps [concat [dict get $anchors "VDD M8"] [dict get $anchors "VSS M8"]]

# The metal of a via on one layer lies within some shape of its net there.
proc anchored {shapes net_name layer_name} {
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    if {$layer ne $layer_name} {
      continue
    }
    set inside 0
    foreach anchor [dict get $::anchors "$net_name $layer"] {
      lassign $anchor ax0 ay0 ax1 ay1
      if {$x0 >= $ax0 && $x1 <= $ax1 && $y0 >= $ay0 && $y1 <= $ay1} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      return 0
    }
  }
  return 1
}

proc clear_of_straps {shapes straps spacing} {
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    if {$layer ne "M8"} {
      continue
    }
    foreach strap $straps {
      lassign $strap sx0 sy0 sx1 sy1
      if {$x0 < $sx1 + $spacing && $x1 > $sx0 - $spacing && $y0 < $sy1 + $spacing && $y1 > $sy0 - $spacing} {
        return 0
      }
    }
  }
  return 1
}

# Patches that pdngen adds for least metal area sit centred on their stack.
proc collect_stacks {swire} {
  set stacks [dict create]
  set patches [dict create]
  foreach sbox [$swire getWires] {
    if {[$sbox isVia]} {
      # The rail vias from M1 to M2 belong to no stack.
      if {[[[via_definition $sbox] getBottomLayer] getName] ne "M1"} {
        dict lappend stacks [$sbox getViaXY] $sbox
      }
    } elseif {[$sbox getWireShapeType] eq "DRCFILL"} {
      set centre [list [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]
      dict lappend patches $centre $sbox
    }
  }
  set result [dict create]
  dict for {xy vias} $stacks {
    set stack_patches {}
    if {[dict exists $patches $xy]} {
      set stack_patches [dict get $patches $xy]
    }
    set lowest [lindex $vias 0]
    set top [lindex $vias 0]
    foreach via $vias {
      if {[level [[via_definition $via] getBottomLayer]] < [level [[via_definition $lowest] getBottomLayer]]} {
        set lowest $via
      }
      if {[level [[via_definition $via] getTopLayer]] > [level [[via_definition $top] getTopLayer]]} {
        set top $via
      }
    }
    dict set result $xy [list $vias $stack_patches $lowest $top]
  }
  return $result
}

set step [dbu 0.004]

# Slide along the rail or pin and the strap, staying on both.
set slid 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    dict for {xy stack} [collect_stacks $swire] {
      lassign $stack vias stack_patches lowest top
      if {![on_reserved [stack_shapes $vias 0 0] M7]} {
        continue
      }
      set bottom_layer [[[via_definition $lowest] getBottomLayer] getName]
      set top_layer [[[via_definition $top] getTopLayer] getName]
      set found 0
      for {set distance $step} {$distance <= [dbu 0.256] && !$found} {incr distance $step} {
        foreach dx [list $distance [expr {-$distance}]] {
          if {![on_reserved [stack_shapes $vias $dx 0] M7] &&
              [anchored [via_shapes $lowest $dx 0] $net_name $bottom_layer] &&
              [anchored [via_shapes $top $dx 0] $net_name $top_layer]} {
            set found 1
            break
          }
        }
      }
      if {!$found} {
        error "no free place for the via stack of $net_name at [microns [lindex $xy 0]] [microns [lindex $xy 1]]"
      }
      move_stack $swire $vias $stack_patches $dx 0
      incr slid
    }
  }
}

# Jog above the lowest via.
set jogged 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    dict for {xy stack} [collect_stacks $swire] {
      lassign $stack vias stack_patches lowest top
      if {![on_reserved [stack_shapes $vias 0 0] M6]} {
        continue
      }
      set jog_layer [[via_definition $lowest] getTopLayer]
      set upper [lsearch -all -inline -not -exact $vias $lowest]
      set upper_patches {}
      foreach patch $stack_patches {
        if {[level [$patch getTechLayer]] > [level $jog_layer]} {
          lappend upper_patches $patch
        }
      }
      set found 0
      for {set distance $step} {$distance <= [dbu 0.26] && !$found} {incr distance $step} {
        foreach dy [list $distance [expr {-$distance}]] {
          set new_shapes [stack_shapes $upper 0 $dy]
          if {[on_reserved $new_shapes M6]} {
            continue
          }
          # The M8 metal of a moved stack keeps the spacing from every M8
          # strap, of its own net too, so that its V8 cut stays clear of the
          # strap's cuts and no step forms where the two would nearly meet.
          if {![clear_of_straps $new_shapes $m8_straps [$m8 getSpacing]]} {
            continue
          }
          set found 1
          break
        }
      }
      if {!$found} {
        error "no free place for the via stack of $net_name at [microns [lindex $xy 0]] [microns [lindex $xy 1]]"
      }
      # The layer allows rectangles only, so the jog covers the metal of both
      # vias on it.
      set jog_box {}
      foreach shape [concat [via_shapes $lowest] [stack_shapes $upper 0 $dy]] {
        lassign $shape name x0 y0 x1 y1
        if {$name ne [$jog_layer getName]} {
          continue
        }
        if {$jog_box eq {}} {
          set jog_box [list $x0 $y0 $x1 $y1]
        } else {
          lassign $jog_box bx0 by0 bx1 by1
          set jog_box [list [expr {min($bx0, $x0)}] [expr {min($by0, $y0)}] \
            [expr {max($bx1, $x1)}] [expr {max($by1, $y1)}]]
        }
      }
      move_stack $swire $upper $upper_patches 0 $dy
      odb::dbSBox_create $swire $jog_layer {*}$jog_box STRIPE
      incr jogged
    }
  }
}
puts "Slid $slid via stacks along their pins and jogged $jogged off the reserved M6 tracks"

# SECOND STRAPS
# A second strap beside each M9 strap of VDD (PDN_VDD_SECOND_STRAPS) and of
# VSS (PDN_VSS_SECOND_STRAPS) over the core, PDN_SECOND_OFFSET from its
# centre, joined to it by an M9 bridge at each end and to every M8 strap of
# its net that it crosses by a via with the cuts of the M8 to M9 connect. The
# new metal ends PDN_SECOND_END short of the die edges and is fed only through
# the full straps. It is drawn after the stacks have moved, which do not see
# it. VDD's are drawn first, and VSS's keep their spacing to them.
proc overlaps {a b gap} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 + $gap && $ax1 > $bx0 - $gap && $ay0 < $by1 + $gap && $ay1 > $by0 - $gap}]
}

foreach {strap_net other_net enabled} [list VDD VSS $::env(PDN_VDD_SECOND_STRAPS) VSS VDD $::env(PDN_VSS_SECOND_STRAPS)] {
  if {!$enabled} {
    continue
  }
  set die [$block getDieArea]
  set m9 [$tech findLayer M9]
  set straps {}
  set others {}
  set net_m8_straps {}
  foreach net_name [list $strap_net $other_net] {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          continue
        }
        set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        if {[$sbox getTechLayer] eq $m9} {
          if {$net_name eq $other_net} {
            lappend others $box
          } elseif {[$sbox getWireShapeType] eq "STRIPE" && [$sbox yMin] == [$die yMin] && [$sbox yMax] == [$die yMax]} {
            lappend straps $box
          }
        } elseif {$net_name eq $strap_net && [$sbox getTechLayer] eq $m8 && [$sbox getWireShapeType] eq "STRIPE"
                  && [$sbox xMax] - [$sbox xMin] > [$die dx] / 2} {
          lappend net_m8_straps $box
        }
      }
    }
  }

  # The connect's via is the one whose M8 metal is as wide as the M8 strap.
  set model NULL
  foreach via [$block getVias] {
    if {[[$via getBottomLayer] getName] ne "M8" || ![$via hasParams]} {
      continue
    }
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] eq $m8 && [$box getDY] == [dbu $m8_width]} {
        set model $via
      }
    }
  }
  if {$model eq "NULL"} {
    error "no M8 to M9 via of the strap connect"
  }

  set width [dbu $::env(PDN_SECOND_WIDTH)]
  set offset [dbu $::env(PDN_SECOND_OFFSET)]
  set end [dbu $::env(PDN_SECOND_END)]
  set bridge [dbu $::env(PDN_SECOND_BRIDGE)]
  set spacing [dbu $::env(PDN_SECOND_SPACING)]
  set y_low [expr {[$die yMin] + $end}]
  set y_high [expr {[$die yMax] - $end}]

  set params [$model getViaParams]
  set pitch [expr {[$params getXCutSize] + [$params getXCutSpacing]}]
  set cut_columns [expr {($width - 2 * [$params getXTopEnclosure] - [$params getXCutSize]) / $pitch + 1}]
  set span [expr {($cut_columns - 1) * $pitch + [$params getXCutSize]}]
  $params setNumCutCols $cut_columns
  $params setXTopEnclosure [expr {($width - $span) / 2}]
  set via_name [format "via8_9_%d_%d_1_%d_%d_%d" $width [expr {[$params getYCutSize] + 2 * [$params getYBottomEnclosure]}] \
    $cut_columns $pitch $pitch]
  set via [$block findVia $via_name]
  if {$via eq "NULL"} {
    set via [odb::dbVia_create $block $via_name]
    $via setViaGenerateRule [$model getViaGenerateRule]
    $via setViaParams $params
  }

  set swire [odb::dbSWire_create [$block findNet $strap_net] ROUTED]
  set added_straps 0
  set added_vias 0
  foreach strap $straps {
    lassign $strap sx0 sy0 sx1 sy1
    set centre [expr {($sx0 + $sx1) / 2}]
    if {$centre < [$core xMin] || $centre > [$core xMax]} {
      continue
    }
    set nx0 [expr {$centre + $offset - $width / 2}]
    set nx1 [expr {$nx0 + $width}]
    if {$offset < 0} {
      set bridge_x [list $nx1 $sx0]
    } else {
      set bridge_x [list $sx1 $nx0]
    }
    set pieces [list [list $nx0 $y_low $nx1 $y_high] \
      [list [lindex $bridge_x 0] $y_low [lindex $bridge_x 1] [expr {$y_low + $bridge}]] \
      [list [lindex $bridge_x 0] [expr {$y_high - $bridge}] [lindex $bridge_x 1] $y_high]]
    foreach piece $pieces {
      foreach other $others {
        if {[overlaps $piece $other $spacing]} {
          error "second $strap_net strap metal at [lmap v $piece {microns $v}] comes within $::env(PDN_SECOND_SPACING) um of $other_net"
        }
      }
      odb::dbSBox_create $swire $m9 {*}$piece STRIPE
    }
    incr added_straps
    foreach m8_strap $net_m8_straps {
      lassign $m8_strap mx0 my0 mx1 my1
      if {$my0 < $y_low || $my1 > $y_high} {
        continue
      }
      odb::dbSBox_create $swire $via [expr {($nx0 + $nx1) / 2}] [expr {($my0 + $my1) / 2}] STRIPE
      incr added_vias
    }
  }
  puts "Second $strap_net straps: $added_straps with their bridges, $added_vias vias $via_name"
}

# SUPPLY PINS
# Every M9 strap that runs the whole die height is a pin of its net over its
# length. The second straps and their bridges end short of the die edges
# and are no pins. pdngen would also make pins of the M8 strap ends at the
# die edge.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial
  set pin [odb::dbBPin_create $bterm]
  set m9 [$tech findLayer M9]
  set die [$block getDieArea]
  set strap_count 0
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] eq $m9 && [$sbox getWireShapeType] eq "STRIPE" &&
          [$sbox yMin] == [$die yMin] && [$sbox yMax] == [$die yMax]} {
        odb::dbBox_create $pin $m9 [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
        incr strap_count
      }
    }
  }
  $pin setPlacementStatus FIRM
  puts "$net_name: $strap_count M9 straps as pins"
}

# CHECKS
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}
check_supply_pins

save_stage 3_1_pdn
