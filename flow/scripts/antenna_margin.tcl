# The router's antenna check leaves out a cell's own Metal1 and the vias, which the
# kit's deck counts, so a gate that it passes at 199.9 reads 203.8 in the layout.
# repair_antennas applies its -ratio_margin to partial ratios only, and the kit gives
# metal layers cumulative limits alone, so the margin is read from the checker's full
# report here and each gate within it gets a diode beside it.
# The router's check also leaves out a macro's own metal behind an input pin, which the
# LEF gives as ANTENNAPARTIALMETALAREA on Metal2. On eco8 of the top it read a state
# macro's A_BIST_ADDR[7] at 139.5, whose diode joined only on Metal5, and the kit's deck
# read 201.2 with that metal counted. With VFB_ANTENNA_MACRO_METAL set, that metal's
# ratio to the pin's gate area is added to each cumulative metal ratio of the pin.
proc antenna_macro_metal {} {
  set ratios [dict create]
  if { ![info exists ::env(VFB_ANTENNA_MACRO_METAL)] || $::env(VFB_ANTENNA_MACRO_METAL) ne "1" } {
    return $ratios
  }
  foreach lef $::env(ADDITIONAL_LEFS) {
    set handle [open $lef]
    set master ""
    set pin ""
    while { [gets $handle line] >= 0 } {
      if { [regexp {^\s*MACRO\s+(\S+)} $line -> master] } {
        continue
      }
      if { [regexp {^\s*PIN\s+(\S+)} $line -> pin] } {
        set metal 0.0
        set gate 0.0
        continue
      }
      regexp {ANTENNAPARTIALMETALAREA\s+([0-9.]+)} $line -> metal
      regexp {ANTENNAGATEAREA\s+([0-9.]+)} $line -> gate
      if { $pin ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin } {
        if { $metal > 0 && $gate > 0 } {
          dict set ratios $master/$pin [expr { $metal / $gate }]
        }
        set pin ""
      }
    }
    close $handle
  }
  utl::info FLW 963 "[dict size $ratios] macro input pins with their own metal counted"
  return $ratios
}

proc antenna_margin_gates { margin report } {
  check_antennas -verbose -report_file $report
  set macro_metal [antenna_macro_metal]
  set gates [dict create]
  set handle [open $report]
  while { [gets $handle line] >= 0 } {
    if { [regexp {^Net: (.+)$} $line -> net] } {
      continue
    }
    if { [regexp {^\s+Pin:\s+(\S+) \((\S+)\)} $line -> pin master] } {
      set own 0.0
      set key $master/[lindex [split $pin /] end]
      if { [dict exists $macro_metal $key] } {
        set own [dict get $macro_metal $key]
      }
      continue
    }
    if { [regexp {area ratio:\s+([0-9.]+)} $line -> ratio] } {
      continue
    }
    if { [regexp {Required ratio:\s+([0-9.]+) \((Gate|Cumulative) area\)} $line -> limit kind]
         && $limit > 0 } {
      if { $kind eq "Cumulative" } {
        set ratio [expr { $ratio + $own }]
      }
      if { $ratio > $limit * (1.0 - $margin / 100.0) } {
        dict set gates $pin $net
      }
    }
  }
  close $handle
  return $gates
}

# A hardened block's abstract carries no antenna areas, so the router can't judge a gate
# that a block output drives. partition_antennas.tcl puts a diode beside each such gate
# before global routing, but cells that repair adds later (hold delay cells) have none:
# each input driven by an output of one of these masters, with no diode on its net
# within VFB_ANTENNA_BLOCK_REACH um, gets one. A gate gets its own diode once only, since
# legalisation in crowded rows can place it beyond the reach, and a second one placed in
# a later round went the same way and only routed the net again.
proc antenna_block_gates { masters } {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $::env(VFB_ANTENNA_BLOCK_REACH)]
  set gates [dict create]
  if { [llength $masters] == 0 } {
    return $gates
  }
  foreach net [$block getNets] {
    if { [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set driven 0
    set diodes {}
    set served {}
    foreach iterm [$net getITerms] {
      set name [[[$iterm getInst] getMaster] getName]
      if { [$iterm isOutputSignal] && [lsearch -exact $masters $name] >= 0 } {
        set driven 1
      }
      if { $name eq "sg13g2_antennanp" } {
        lappend diodes [[$iterm getInst] getLocation]
        set property [odb::dbStringProperty_find [$iterm getInst] vfb_gate]
        if { $property ne "NULL" } {
          lappend served [$property getValue]
        }
      }
    }
    if { !$driven } {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { ![$iterm isInputSignal] || [$master isBlock]
           || [$master getName] eq "sg13g2_antennanp" } {
        continue
      }
      lassign [$inst getLocation] x y
      set near 0
      foreach location $diodes {
        lassign $location diode_x diode_y
        if { abs($diode_x - $x) + abs($diode_y - $y) <= $reach } {
          set near 1
          break
        }
      }
      set pin [$inst getName]/[[$iterm getMTerm] getName]
      if { $near } {
        continue
      }
      if { [lsearch -exact $served $pin] >= 0 } {
        incr ::antenna_far_diodes
        continue
      }
      dict set gates $pin [$net getName]
    }
  }
  return $gates
}

# A macro's LEF gives each input its gate area and some of the metal behind the pin, but
# the kit's deck reads far more: on the top rebuilt with the mended RTL the router gave a
# state macro's A_BIST_REN a Metal2 ratio of 16 where the deck read 235. As at the
# partition's banks (pin_diodes.tcl), each signal input of these masters with no diode
# within VFB_ANTENNA_BLOCK_REACH um of its pin gets one, once.
proc antenna_macro_gates { masters } {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $::env(VFB_ANTENNA_BLOCK_REACH)]
  set gates [dict create]
  foreach inst [$block getInsts] {
    if { [lsearch -exact $masters [[$inst getMaster] getName]] < 0 } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal] } {
        continue
      }
      set pin [$inst getName]/[[$iterm getMTerm] getName]
      lassign [$iterm getAvgXY] found x y
      set near 0
      foreach other [$net getITerms] {
        set diode [$other getInst]
        if { [[$diode getMaster] getName] ne "sg13g2_antennanp" } {
          continue
        }
        set property [odb::dbStringProperty_find $diode vfb_gate]
        lassign [$diode getLocation] diode_x diode_y
        if { abs($diode_x - $x) + abs($diode_y - $y) <= $reach
             || ($property ne "NULL" && [$property getValue] eq $pin) } {
          set near 1
          break
        }
      }
      if { !$near } {
        dict set gates $pin [$net getName]
      }
    }
  }
  return $gates
}

proc antenna_margin_diodes { gates } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set index 0
  foreach inst [$block getInsts] {
    if { [regexp {^antenna_([0-9]+)_in$} [$inst getName] -> number] } {
      set index [expr { max($index, $number) }]
    }
  }
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
    }
  }

  set nets [dict create]
  dict for {pin net_name} $gates {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr { $split - 1 }]]]
    set net [$block findNet $net_name]
    if { $inst eq "NULL" || $net eq "NULL" } {
      utl::error FLW 994 "antenna report names $pin on $net_name, not in the design"
    }
    set diode [odb::dbInst_create $block $master antenna_[incr index]_in]
    if { [[$inst getMaster] isBlock] } {
      # just outside the macro edge nearest the pin
      set box [$inst getBBox]
      lassign [[$inst findITerm [string range $pin [expr { $split + 1 }] end]] getAvgXY] found x y
      set distances [list [expr { $y - [$box yMin] }] [expr { [$box yMax] - $y }] \
        [expr { $x - [$box xMin] }] [expr { [$box xMax] - $x }]]
      switch [lsearch $distances [tcl::mathfunc::min {*}$distances]] {
        0 { set y [expr { [$box yMin] - [$master getHeight] }] }
        1 { set y [$box yMax] }
        2 { set x [expr { [$box xMin] - [$master getWidth] }] }
        3 { set x [$box xMax] }
      }
    } else {
      lassign [$inst getLocation] x y
      set x [expr { $x - [$master getWidth] }]
    }
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    odb::dbStringProperty_create $diode vfb_gate $pin
    dict set nets $net_name $net
  }
  global_connect
  detailed_placement
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "LOCKED" } {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement

  dict for {name net} $nets {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  return [dict size $nets]
}

set antenna_rounds 0
set antenna_report $::env(REPORTS_DIR)/antenna_margin.rpt
while { $antenna_rounds < $::env(VFB_ANTENNA_ROUNDS) } {
  set gates [antenna_margin_gates $::env(VFB_ANTENNA_MARGIN) $antenna_report]
  utl::info FLW 993 "[dict size $gates] gates within $::env(VFB_ANTENNA_MARGIN)% of an\
    antenna limit"
  if { $antenna_rounds == 0 } {
    set blocks [expr { [info exists ::env(VFB_ANTENNA_BLOCKS)] ? $::env(VFB_ANTENNA_BLOCKS) : {} }]
    set ::antenna_far_diodes 0
    set block_gates [antenna_block_gates $blocks]
    utl::info FLW 967 "[dict size $block_gates] gates driven by [join $blocks {, }]\
      without a diode beside them: [dict keys $block_gates]"
    utl::info FLW 968 "$::antenna_far_diodes gates driven by [join $blocks {, }] keep\
      their own diode placed beyond the reach in an earlier round"
    set gates [dict merge $gates $block_gates]
    set macros [expr { [info exists ::env(VFB_ANTENNA_MACROS)] ? $::env(VFB_ANTENNA_MACROS) : {} }]
    if { [llength $macros] } {
      set macro_gates [antenna_macro_gates $macros]
      utl::info FLW 964 "[dict size $macro_gates] inputs of [join $macros {, }] without a diode\
        beside their pin"
      set gates [dict merge $gates $macro_gates]
    }
  }
  if { [dict size $gates] == 0 } {
    break
  }
  global_route -start_incremental
  set nets [antenna_margin_diodes $gates]
  global_route -end_incremental
  utl::info FLW 995 "diodes beside [dict size $gates] gates, $nets nets routed again"
  detailed_route {*}$::all_args
  incr antenna_rounds
}
if { $antenna_rounds == $::env(VFB_ANTENNA_ROUNDS)
     && [dict size [antenna_margin_gates $::env(VFB_ANTENNA_MARGIN) $antenna_report]] } {
  utl::warn FLW 996 "gates within the antenna margin remain after $antenna_rounds rounds"
}
