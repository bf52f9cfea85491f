# A metal-only ECO: the connections of flow/meco_map.py on a copy of the
# kit-updated database. Spare pins move between nets and the nets that
# changed lose their wires and route again on new guides; no cell is placed,
# moved, resized or removed, and fill stays. With ROUTE=0 the connections
# are applied and checked but nothing is routed or written.
source [file join [file dirname [info script]] lib.tcl]
source $flow_dir/late.tcl
source $flow_dir/eco.tcl
source $flow_dir/$block_name/setup.tcl
source $flow_dir/$block_name/backend.tcl

# The check alone needs the cells' LEF and no timing libraries.
set route [expr {![info exists ::env(ROUTE)] || $::env(ROUTE) ne "0"}]
if {$route} {
  load_libraries
} else {
  read_lef $::platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach name $::macro_masters {
    read_lef $::platform/lef/$name.lef
  }
  foreach name $::hard_blocks {
    read_lef [block_views $name]/$name.lef
  }
}
read_db $::env(START)
set block [ord::get_db_block]

# connection list
set file [open $::env(CONNECTIONS)]
set lines {}
set number 0
foreach line [split [read $file] "\n"] {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lappend lines [list $number {*}[regexp -all -inline {\S+} $line]]
}
close $file
if {![llength $lines]} {
  error "meco: no connection in $::env(CONNECTIONS)"
}

proc spare_cluster {inst} {
  if {![regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> cluster kind] || $kind eq "tielo"} {
    error "meco: [$inst getName] is no spare cell"
  }
  return spare_${cluster}_low
}

proc spare_pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    error "meco: spare [$inst getName] has no pin $name"
  }
  return $iterm
}

# A spare is free while its inputs, or its flop's D, sit on its cluster's
# tie net and its logic output drives nothing.
proc check_free {inst} {
  set tie [spare_cluster $inst]
  foreach iterm [$inst getITerms] {
    if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal] && ![string match SDF* [[$inst getMaster] getName]] && $net ne "NULL"} {
      error "meco: spare [$inst getName] is in use, its $pin drives [$net getName]"
    }
    if {$pin in {D A A1 A2 B B1 B2} && ($net eq "NULL" || [$net getName] ne $tie)} {
      error "meco: spare [$inst getName] is in use, its $pin is not on $tie"
    }
  }
}

# Every reference goes to its net in the start database, ahead of any edit.
set created {}
foreach entry $lines {
  lassign $entry number verb
  if {$verb eq "gate"} {
    set inst [find_db_inst [lindex $entry 2]]
    foreach word [lrange $entry 3 end] {
      if {![regexp {^(\w+)=(\S+)$} $word -> pin ref]} {
        error "meco: line $number: cannot read $word"
      }
      if {[[spare_pin $inst $pin] isOutputSignal]} {
        if {![string match net:* $ref]} {
          error "meco: line $number: output $pin must drive a new net, not $ref"
        }
        if {[dict exists $created $ref]} {
          error "meco: line $number: $ref is driven twice"
        }
        dict set created $ref [$inst getName]/$pin
      }
    }
  }
}

proc resolve {ref number} {
  set block [ord::get_db_block]
  if {[regexp {^pin:(.+)/([^/]+)$} $ref -> inst_name pin_name]} {
    set net [[find_db_iterm $inst_name $pin_name] getNet]
    if {$net eq "NULL"} {
      error "meco: line $number: $inst_name/$pin_name is on no net"
    }
    return $net
  }
  if {[regexp {^port:(.+)$} $ref -> name]} {
    set bterm ""
    foreach form [name_forms $name] {
      set bterm [$block findBTerm $form]
      if {$bterm ne "NULL"} break
    }
    if {$bterm in {"" NULL} || [$bterm getNet] eq "NULL"} {
      error "meco: line $number: no port $name"
    }
    return [$bterm getNet]
  }
  if {[string match net:* $ref]} {
    if {![dict exists $::created $ref]} {
      error "meco: line $number: $ref is driven by no spare"
    }
    return $ref
  }
  error "meco: line $number: unknown reference $ref"
}

set edits {}
set used {}
foreach entry $lines {
  lassign $entry number verb
  switch $verb {
    gate - flop {
      set inst [find_db_inst [lindex $entry 2]]
      if {[dict exists $used [$inst getName]]} {
        error "meco: line $number: spare [$inst getName] is used twice"
      }
      dict set used [$inst getName] 1
      check_free $inst
      set is_flop [string match SDF* [[$inst getMaster] getName]]
      if {($verb eq "flop") != $is_flop} {
        error "meco: line $number: [$inst getName] is no spare [expr {$is_flop ? "gate" : "flop"}]"
      }
      foreach word [lrange $entry 3 end] {
        regexp {^(\w+)=(\S+)$} $word -> pin ref
        set iterm [spare_pin $inst $pin]
        if {$verb eq "flop" && $pin ne "D"} {
          error "meco: line $number: only the D pin of spare flop [$inst getName] may move"
        }
        if {$ref eq "tie"} continue
        lappend edits [list $iterm [resolve $ref $number]]
      }
    }
    load {
      if {![regexp {^(.+)/([^/]+)$} [lindex $entry 2] -> inst_name pin_name]} {
        error "meco: line $number: cannot read the pin [lindex $entry 2]"
      }
      set iterm [find_db_iterm $inst_name $pin_name]
      if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} {
        error "meco: line $number: [lindex $entry 2] is no connected input"
      }
      if {[string match spare_* $inst_name]} {
        error "meco: line $number: a spare's pin moves on a gate or flop line"
      }
      lappend edits [list $iterm [resolve [lindex $entry 3] $number]]
    }
    default {
      error "meco: line $number: unknown verb $verb"
    }
  }
}
puts "meco: [llength $lines] connections resolved, [dict size $used] spare cells, [dict size $created] new nets"

if {$route} {
  set_wire_parasitics
  global_route_layers
  global_route -start_incremental
}

# edits
set cells_before [llength [$block getInsts]]
set nets {}
dict for {ref driver} $created {
  set name [string range $ref 4 end]
  if {[$block findNet $name] ne "NULL"} {
    error "meco: net $name exists already"
  }
  dict set nets $ref [odb::dbNet_create $block $name]
}
set touched {}
foreach edit $edits {
  lassign $edit iterm net
  if {[string match net:* $net]} {
    set net [dict get $nets $net]
  }
  set inst [$iterm getInst]
  set guarded [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set old_guard [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_guard
    dict set touched [$old getName] $old
  }
  set new_guard [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $new_guard
  dict set touched [$net getName] $net
  $inst setDoNotTouch $guarded
}
if {[llength [$block getInsts]] != $cells_before} {
  error "meco: the cell count moved from $cells_before to [llength [$block getInsts]]"
}
foreach ref [dict keys $created] {
  set net [dict get $nets $ref]
  if {[llength [$net getITerms]] < 2} {
    error "meco: [$net getName] drives nothing"
  }
}
puts "meco: [llength $edits] pins moved, [dict size $touched] nets touched"

if {!$route} {
  puts "meco: connections checked, nothing routed"
  exit 0
}

# Every touched net loses its wire and routes again on its new guides.
set destroyed 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
global_route -end_incremental
set unguided {}
dict for {name net} $touched {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && ![llength [$net getGuides]]} {
    lappend unguided $name
  }
}
if {[llength $unguided]} {
  error "meco: nets without guides: $unguided"
}
set file [open $build/meco.nets w]
puts $file [join [dict keys $touched] "\n"]
close $file
puts "meco: $destroyed wires taken off"
save_stage meco_edit
