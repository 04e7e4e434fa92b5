# A partition's output driver joins the top's wire only through the partition's own
# upper metals, so up to that layer the top's wires and the pin stub charge the gates
# behind the pin with no diffusion on them. The router can't see it, since the abstract
# carries no antenna areas, and diodes beside those gates did not hold the strict count
# (the router joins them through a higher metal). So each partition output with a load
# more than VFB_ECO_PIN_BUFFER_REACH um from its pin drives its loads through a buffer
# beside the pin. The buffer's input, a larger gate than a delay cell's, is then the only
# gate on the partition's net, and its own drain joins the rest of the net on Metal1.
set pin_reach [ord::microns_to_dbu $::env(VFB_ECO_PIN_BUFFER_REACH)]
set pin_offset [ord::microns_to_dbu 4]
set pin_buffers 0
set pin_nets {}

foreach inst [$block getInsts] {
  if { [lsearch -exact $::env(VFB_ANTENNA_BLOCKS) [[$inst getMaster] getName]] < 0 } {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
         || [llength [$net getBTerms]] > 0 } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if { !$found } {
      utl::error FLW 1110 "[$inst getName]/[[$iterm getMTerm] getName] has no pin shape"
    }

    set farthest 0
    foreach load [$net getITerms] {
      if { $load eq $iterm } {
        continue
      }
      lassign [$load getAvgXY] found load_x load_y
      if { !$found } {
        lassign [[$load getInst] getLocation] load_x load_y
      }
      set farthest [expr { max($farthest, abs($load_x - $x) + abs($load_y - $y)) }]
    }
    if { $farthest <= $pin_reach } {
      continue
    }

    # outward from the block edge nearest the pin
    set edges [list [expr { $x - [$box xMin] }] -1 0 [expr { [$box xMax] - $x }] 1 0 \
                    [expr { $y - [$box yMin] }] 0 -1 [expr { [$box yMax] - $y }] 0 1]
    set nearest ""
    foreach {distance step_x step_y} $edges {
      if { $nearest eq "" || $distance < $nearest } {
        set nearest $distance
        set buffer_x [expr { $x + $step_x * ($distance + $pin_offset) }]
        set buffer_y [expr { $y + $step_y * ($distance + $pin_offset) }]
      }
    }

    set sta_net [get_nets [$net getName]]
    set loads [get_pins -of_objects $sta_net -filter "direction==input"]
    insert_buffer -buffer_cell sg13g2_buf_4 -net $sta_net -load_pins $loads \
      -location [list [ord::dbu_to_microns $buffer_x] [ord::dbu_to_microns $buffer_y]] \
      -buffer_name eco_pin_$pin_buffers
    lappend pin_nets [$net getName]
    incr pin_buffers
  }
}
utl::info FLW 1111 "$pin_buffers partition outputs with loads beyond\
  $::env(VFB_ECO_PIN_BUFFER_REACH) um drive them through a buffer beside the pin: $pin_nets"
