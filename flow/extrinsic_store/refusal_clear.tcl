# CLEAR clears LAST_REFUSAL, mapped by hand onto two spare multiplexers. The resynthesized cones differ from the
# routed ones only where the refusal code holds its value: bits 0 and 2 hold through the net that says no refusal
# and no phase fault is decided, and bit 1 through the inverter on its own output. Each of the two spares passes
# its A1 while clr_n (the complement of clear_apply, from the xnor of the clear handshake) is high, and its A0,
# which stays on the spare's tie, while CLEAR is applied. A refusal or phase fault at the clearing edge still
# wins, since those terms of the cones are left alone.

set block [ord::get_db_block]
set delay_per_um 0.0015

proc register_bit {name bit} {
  set inst [$::block findInst "$name\\\[$bit\\\]\$_DFFE_PN0P_"]
  if {$inst eq "NULL"} {
    error "eco: no register $name\[$bit\]"
  }
  return $inst
}

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $name"
  }
  return $iterm
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco: nothing drives [$net getName]"
}

proc expect {inst master} {
  if {[[$inst getMaster] getName] ne $master} {
    error "eco: [$inst getName] is a [[$inst getMaster] getName], where the cone of release 1.2 has a $master"
  }
}

proc centre {inst} {
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc worst_slack {pin delay scene} {
  set path [lindex [find_timing_paths -through [get_pins $pin] -path_delay $delay -scenes $scene] 0]
  return [expr {$path eq "" ? "none" : [format %.3f [get_property $path slack]]}]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# cones of release 1.2
set register_0 [register_bit u_control.last_refusal 0]
set register_1 [register_bit u_control.last_refusal 1]
set register_2 [register_bit u_control.last_refusal 2]

set or_2 [driver [[pin $register_2 D] getNet]]
expect $or_2 sg13g2_a21o_1
if {[[pin $or_2 A2] getNet] ne [[pin $register_2 Q] getNet]} {
  error "eco: [$or_2 getName]/A2 is not on bit 2's output"
}
set hold_net [[pin $or_2 A1] getNet]

set inverter_0 [driver [[pin $register_0 D] getNet]]
expect $inverter_0 sg13g2_inv_1
set and_or_0 [driver [[pin $inverter_0 A] getNet]]
expect $and_or_0 sg13g2_a22oi_1
if {[[pin $and_or_0 A1] getNet] ne $hold_net || [[pin $and_or_0 A2] getNet] ne [[pin $register_0 Q] getNet]} {
  error "eco: [$and_or_0 getName] does not hold bit 0 through [$hold_net getName]"
}

set and_or_1 [driver [[pin $register_1 D] getNet]]
expect $and_or_1 sg13g2_a21oi_1
set inverter_1 [driver [[pin $and_or_1 A2] getNet]]
expect $inverter_1 sg13g2_inv_1
set output_1 [[pin $register_1 Q] getNet]
if {[[pin $inverter_1 A] getNet] ne $output_1} {
  error "eco: [$inverter_1 getName] does not invert bit 1's output"
}

set hold_loads [lmap iterm [$hold_net getITerms] {expr {[$iterm isInputSignal] ? [pin_name $iterm] : [continue]}}]
if {[llength $hold_loads] != 2} {
  error "eco: [$hold_net getName] has the loads $hold_loads, where bits 0 and 2 alone were expected"
}
set hold_driver [driver $hold_net]

# clr_n, from the xnor of the handshake's acknowledge and synchronized request
set acknowledge [$block findInst {u_control.clear_acknowledge$_DFF_PN0_}]
set request [$block findInst {u_control.u_clear_request_sync.data_out$_DFF_PN0_}]
set clear_net NULL
foreach iterm [[[pin $acknowledge Q] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "sg13g2_xnor2_1"
      && [lsort [list [[pin $inst A] getNet] [[pin $inst B] getNet]]] eq [lsort [list [[pin $acknowledge Q] getNet] [[pin $request Q] getNet]]]} {
    set clear_net [[pin $inst Y] getNet]
    set clear_driver $inst
  }
}
if {$clear_net eq "NULL"} {
  error "eco: no xnor of the clear handshake"
}
set clear_loads [lmap iterm [$clear_net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]

# the nearest unused multiplexer to each group of cells it joins
proc take_spare {cells} {
  set x 0.0
  set y 0.0
  foreach inst $cells {
    lassign [centre $inst] cx cy
    set x [expr {$x + $cx / [llength $cells]}]
    set y [expr {$y + $cy / [llength $cells]}]
  }
  lassign [nearest_spare mux2 $x $y] spare reach
  if {$spare eq "NULL"} {
    error "eco: no unused mux2 spare is left"
  }
  return $spare
}

proc rewire {spare data loads} {
  $spare setDoNotTouch 0
  set ties {}
  foreach name {A1 S} {
    set iterm [pin $spare $name]
    set net [$iterm getNet]
    lappend ties $net
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch 1
  }
  set output [odb::dbNet_create $::block "eco_[$spare getName]"]
  [pin $spare X] connect $output
  [pin $spare A1] connect $data
  [pin $spare S] connect $::clear_net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  return [list $output $ties]
}

# delay that each spare's wires add before routing, at the slow corner, against the slack through the nets
# that it joins
proc estimate {spare data_driver loads} {
  set to_load 0.0
  foreach load $loads {
    set to_load [expr {max($to_load, [distance $spare $load])}]
  }
  set from_data [distance $spare $data_driver]
  set from_clear 1e30
  foreach inst [concat [list $::clear_driver] $::clear_loads] {
    set from_clear [expr {min($from_clear, [distance $spare $inst])}]
  }
  lassign [centre $spare] x y
  return [list [$spare getName] [[$spare getMaster] getName] $x $y $from_data $from_clear $to_load \
    [expr {$::delay_per_um * ($from_data + $to_load)}] [expr {$::delay_per_um * ($from_clear + $to_load)}]]
}

# slack through the joined nets before the change, at the slow corner
set eco_slacks [list \
  [list "hold term of bits 0 and 2" [worst_slack "[$hold_driver getName]/Y" max slow]] \
  [list "clr_n" [worst_slack "[$clear_driver getName]/Y" max slow]] \
  [list "bit 1 output" [worst_slack "[$register_1 getName]/Q" max slow]]]
foreach register [list $register_0 $register_1 $register_2] {
  lappend eco_slacks [list "D of [$register getName]" [worst_slack "[$register getName]/D" max slow]]
}

set hold_spare [take_spare [list $hold_driver $and_or_0 $or_2]]
set eco_estimates [list [estimate $hold_spare $hold_driver [list $and_or_0 $or_2]]]
lassign [rewire $hold_spare $hold_net [list [pin $and_or_0 A1] [pin $or_2 A1]]] hold_output hold_ties

set bit_spare [take_spare [list $register_1 $inverter_1]]
lappend eco_estimates [estimate $bit_spare $register_1 [list $inverter_1]]
lassign [rewire $bit_spare $output_1 [list [pin $inverter_1 A]]] bit_output bit_ties

# nets whose pins changed, each routed again from scratch
set eco_touched_nets [lsort -unique [lmap net [concat [list $clear_net $hold_net $hold_output $output_1 $bit_output] $hold_ties $bit_ties] {$net getName}]]
set eco_spares [list $hold_spare $bit_spare]
