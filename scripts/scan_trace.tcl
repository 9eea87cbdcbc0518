set top [lindex $argv 0]
set report [lindex $argv 1]
set plusargs [lindex $argv 2]
set split [lsearch -exact $argv --]
if {$split < 3} {
  puts stderr "scan_trace: usage: TOP REPORT PLUSARGS MODEL... -- NETLIST..."
  exit 2
}
set model_files [lrange $argv 3 [expr {$split - 1}]]
set netlist_files [lrange $argv [expr {$split + 1}] end]

proc fail {text} {
  puts stderr "FAIL scan-trace $::top: $text"
  exit 1
}

# a connection as a list of bit names, most significant first
proc bits {module text} {
  global range
  set text [string trim $text]
  if {[string index $text 0] eq "\{"} {
    set result {}
    foreach item [split [string range $text 1 end-1] ,] {
      lappend result {*}[bits $module $item]
    }
    return $result
  }
  if {[string index $text 0] eq "\\"} {
    return [list [string range $text 1 end]]
  }
  if {[regexp {^[0-9]+'[bhd]} $text]} {
    return [list "'const"]
  }
  if {[info exists range($module,$text)]} {
    lassign $range($module,$text) msb lsb
    set result {}
    set step [expr {$msb >= $lsb ? -1 : 1}]
    for {set i $msb} {$i != $lsb + $step} {incr i $step} {
      lappend result "$text\[$i\]"
    }
    return $result
  }
  return [list $text]
}

# declarations of one name list, ANSI or not
proc declare {module kind bounds names} {
  global direction range
  foreach name $names {
    set name [string trim [string trimleft [string trim $name] \\]]
    if {$name eq ""} {
      continue
    }
    set direction($module,$name) $kind
    if {$bounds ne ""} {
      set range($module,$name) $bounds
    }
  }
}

proc parse {path netlist} {
  global direction range cells instances connections pins_of
  if {[catch {open $path} file]} {
    fail "cannot read $path"
  }
  set text [read $file]
  close $file
  regsub -all {//[^\n]*} $text {} text
  regsub -all {/\*.*?\*/} $text {} text
  regsub -all {`[^\n]*} $text {} text
  regsub -all {\mendmodule\M} $text ";endmodule;" text
  set module ""
  foreach statement [split $text ";"] {
    set statement [string trim [regsub -all {\s+} $statement " "]]
    if {$statement eq ""} {
      continue
    }
    if {[regexp {^module ([^ (]+) ?(\((.*)\))?$} $statement -> name -> header]} {
      set module $name
      set cells($module) $netlist
      set instances($module) {}
      set kind ""
      set bounds ""
      foreach item [split $header ,] {
        if {[regexp {^ ?(input|output|inout)( wire| reg)? ?(\[(-?\d+):(-?\d+)\])? ?(.*)$} $item -> kind -> -> msb lsb name]} {
          set bounds [expr {$msb eq "" ? "" : [list $msb $lsb]}]
          declare $module $kind $bounds [list $name]
        } elseif {$kind ne ""} {
          declare $module $kind $bounds [list $item]
        }
      }
      continue
    }
    if {$statement eq "endmodule"} {
      set module ""
      continue
    }
    if {$module eq ""} {
      continue
    }
    if {[regexp {^(input|output|inout)( wire| reg)? ?(\[(-?\d+):(-?\d+)\])? ?(.*)$} $statement -> kind -> -> msb lsb names]} {
      declare $module $kind [expr {$msb eq "" ? "" : [list $msb $lsb]}] [split $names ,]
      continue
    }
    if {!$netlist} {
      continue
    }
    if {[regexp {^assign (.+?) ?= ?(.+)$} $statement -> left right]} {
      foreach target [bits $module $left] source [bits $module $right] {
        lappend connections($module,driver,$target) [list assign $source]
      }
      continue
    }
    if {[regexp {^(wire|reg|supply0|supply1|tri)\M} $statement]} {
      continue
    }
    if {[regexp {^([A-Za-z_][A-Za-z0-9_$]*) (\\\S+|[A-Za-z_][A-Za-z0-9_$]*) ?\((.*)\)$} $statement -> cell instance body]} {
      set instance [string trimleft $instance \\]
      lappend instances($module) [list $instance $cell]
      foreach {-> pin connection} [regexp -all -inline {\.([A-Za-z_][A-Za-z0-9_]*) ?\(([^()]*)\)} $body] {
        set connections($module,pin,$instance,$pin) [bits $module $connection]
        lappend pins_of($module,$instance) $pin
      }
      continue
    }
    fail "$path: unread statement in $module: [string range $statement 0 80]"
  }
}

foreach path $model_files {
  parse $path 0
}
foreach path $netlist_files {
  parse $path 1
}
if {![info exists cells($top)] || !$cells($top)} {
  fail "no netlist of $top"
}

# drivers of every net, from instance outputs and the module's inputs
foreach module [array names instances] {
  if {!$cells($module)} {
    continue
  }
  foreach entry $instances($module) {
    lassign $entry instance cell
    if {![info exists cells($cell)]} {
      fail "$module/$instance is a $cell, which has no model"
    }
    set cell_of($module,$instance) $cell
    if {![info exists pins_of($module,$instance)]} {
      continue
    }
    foreach pin $pins_of($module,$instance) {
      set key $module,pin,$instance,$pin
      if {![info exists direction($cell,$pin)]} {
        fail "$module/$instance: $cell has no pin $pin"
      }
      if {$direction($cell,$pin) ne "output"} {
        continue
      }
      set nets $connections($key)
      set width [llength $nets]
      for {set i 0} {$i < $width} {incr i} {
        set bit [expr {$width == 1 ? $pin : "$pin\[[expr {$width - 1 - $i}]\]"}]
        lappend connections($module,driver,[lindex $nets $i]) [list pin $instance $bit]
      }
    }
  }
  foreach key [array names direction "$module,*"] {
    if {$direction($key) eq "input"} {
      set name [lindex [split $key ,] 1]
      foreach net [bits $module $name] {
        lappend connections($module,driver,$net) [list port $net]
      }
    }
  }
}

proc net_of {module instance pin} {
  global connections
  set key $module,pin,$instance,$pin
  if {![info exists connections($key)]} {
    fail "$module/$instance has no $pin connection"
  }
  return [lindex $connections($key) 0]
}

proc inputs_of {module instance} {
  global connections cell_of direction pins_of
  set result {}
  if {![info exists pins_of($module,$instance)]} {
    return {}
  }
  foreach pin $pins_of($module,$instance) {
    if {$direction($cell_of($module,$instance),$pin) eq "input"} {
      lappend result {*}$connections($module,pin,$instance,$pin)
    }
  }
  return $result
}

# storage and chain elements behind a net, through combinational cells
proc sources {module net depth} {
  global connections cell_of cells
  if {$net eq "'const"} {
    return {}
  }
  if {![info exists connections($module,driver,$net)]} {
    fail "$module: net $net has no driver"
  }
  set drivers $connections($module,driver,$net)
  if {[llength $drivers] != 1} {
    fail "$module: net $net has [llength $drivers] drivers"
  }
  lassign [lindex $drivers 0] kind name pin
  if {$kind eq "port"} {
    return [list [list port $name]]
  }
  if {$kind eq "assign"} {
    return [sources $module $name $depth]
  }
  set cell $cell_of($module,$name)
  if {$cells($cell)} {
    return [list [list block $name $pin]]
  }
  if {[string match sg13g2_sdf* $cell]} {
    return [list [list flop $name $pin]]
  }
  if {[string match sg13g2_df* $cell]} {
    return [list [list plain $name $pin]]
  }
  if {[string match sg13g2_dl\[hl\]* $cell]} {
    return [list [list latch $name $pin]]
  }
  if {$depth > 16} {
    fail "$module: the cone behind $net is deeper than 16 cells"
  }
  set result {}
  foreach input [inputs_of $module $name] {
    lappend result {*}[sources $module $input [expr {$depth + 1}]]
  }
  return [lsort -unique $result]
}

# clock edge of a flop, through the buffers and inverters of its tree
proc edge_of {module instance} {
  global connections cell_of
  set net [net_of $module $instance CLK]
  set inverted 0
  while {[info exists connections($module,driver,$net)]} {
    lassign [lindex $connections($module,driver,$net) 0] kind name
    if {$kind eq "assign"} {
      set net $name
      continue
    }
    if {$kind ne "pin" || ![regexp {^sg13g2_(buf|inv|dlygate)} $cell_of($module,$name) -> type]} {
      break
    }
    if {$type eq "inv"} {
      set inverted [expr {!$inverted}]
    }
    set net [net_of $module $name A]
  }
  return [expr {$inverted ? "fall" : "rise"}]
}

# one chain, walked back from its output, whose cones may reach no other
# port than the scan enable and the test mode of the output gate
set chain_memo {}
proc chain {module tail head} {
  global chain_memo cell_of
  if {[dict exists $chain_memo "$module $tail"]} {
    return [dict get $chain_memo "$module $tail"]
  }
  set flops 0
  set falling 0
  set latches 0
  set blocks {}
  set visited {}
  set net $tail
  set behind $tail
  while {1} {
    if {$net eq "'const"} {
      fail "$module chain to $tail is cut: the scan input of $behind is tied to a constant"
    }
    set found {}
    foreach item [sources $module $net 0] {
      if {[lindex $item 0] eq "port" && [regexp {^(test_mode|scan_en)$} [lindex $item 1]]} {
        continue
      }
      lappend found $item
    }
    if {[llength $found] != 1} {
      fail "$module chain to $tail: [llength $found] sources behind $net ([join [lmap item $found {lrange $item 0 1}] {, }])"
    }
    lassign [lindex $found 0] kind name pin
    if {[dict exists $visited $name]} {
      fail "$module chain to $tail: loop at $name"
    }
    dict set visited $name 1
    set behind $name
    switch $kind {
      port {
        if {$name ne $head} {
          fail "$module chain to $tail starts at port $name, not $head"
        }
        break
      }
      plain {
        fail "$module chain to $tail passes $name, a flop without scan"
      }
      flop {
        if {$pin ne "Q"} {
          fail "$module chain to $tail leaves $name by $pin"
        }
        incr flops
        if {[edge_of $module $name] eq "fall"} {
          incr falling
        }
        set net [net_of $module $name SCD]
      }
      latch {
        incr latches
        set net [net_of $module $name D]
      }
      block {
        if {$pin ne "scan_out"} {
          fail "$module chain to $tail leaves $name by $pin"
        }
        set inner [chain $cell_of($module,$name) scan_out scan_in]
        incr flops [dict get $inner flops]
        incr falling [dict get $inner falling]
        incr latches [dict get $inner latches]
        lappend blocks "$name [dict get $inner flops]"
        set net [net_of $module $name scan_in]
      }
    }
  }
  set result [dict create flops $flops falling $falling latches $latches blocks $blocks]
  dict set chain_memo "$module $tail" $result
  return $result
}

# scan flops of a module and everything below it
proc scan_flops {module} {
  global instances cells
  set count 0
  foreach entry $instances($module) {
    lassign $entry instance cell
    if {[string match sg13g2_sdf* $cell]} {
      incr count
    } elseif {$cells($cell)} {
      incr count [scan_flops $cell]
    }
  }
  return $count
}

set lines {}
set arguments {}
set tails [lsort -dictionary [bits $top scan_out]]
set heads [lsort -dictionary [bits $top scan_in]]
if {[llength $tails] == 0 || [llength $tails] != [llength $heads]} {
  fail "$top has [llength $heads] scan inputs and [llength $tails] scan outputs"
}
set total 0
set index 0
foreach tail $tails head $heads {
  set result [chain $top $tail $head]
  set flops [dict get $result flops]
  incr total $flops
  set inside ""
  foreach block [dict get $result blocks] {
    append inside ", [lindex $block 1] in [lindex $block 0]"
  }
  lappend lines "chain $index: $head to $tail, $flops scan flops ([dict get $result falling] on falling edges$inside), [dict get $result latches] lockup latches"
  lappend arguments "+count$index=$flops"
  incr index
}
set all [scan_flops $top]
lappend lines "$top: $total scan flops on [llength $tails] chains, $all in the netlist"

file mkdir [file dirname $report]
set file [open $report w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
if {$total != $all} {
  fail "[expr {$all - $total}] scan flops are on no chain"
}
set file [open $plusargs w]
puts $file [join $arguments]
close $file
