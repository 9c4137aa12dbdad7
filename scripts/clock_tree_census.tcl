# Census of a built clock tree, for the idle-power work: every buffer,
# inverter and clock gate below each clock pin, classed by whether a clock
# gate stands ahead of it, with its depth and loads, and the registers that no
# gate stands ahead of, by module.
#
#   CENSUS_ODB=build/port/4_1_tree.odb openroad -exit -no_init scripts/clock_tree_census.tcl
#
# Prints one line per class and fails on a clock pin with no net or a tree
# cell that it cannot class. With CENSUS_CLASSES set, it also writes each
# tree cell, gate, register and macro with its class (clock, gated or free,
# kind) to that file, for scripts/power_by_class.sh.
if {![info exists ::env(CENSUS_ODB)] || ![file exists $::env(CENSUS_ODB)]} {
  error "census: CENSUS_ODB names no database"
}
read_db $::env(CENSUS_ODB)
set block [ord::get_db_block]
set clocks [expr {[info exists ::env(CENSUS_CLOCKS)] ? $::env(CENSUS_CLOCKS) : {core_clk rx_clk tx_clk}}]

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

# walks a clock net; gated counts the clock gates passed on the way
proc walk {clock net gated depth} {
  global census
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    set side [expr {$gated ? "gated" : "free"}]
    set name [$inst getName]
    if {[regexp {^(BUF|CKINV|INV|HB)} $master]} {
      set out [[$inst findITerm Y] getNet]
      set out_loads [expr {$out eq "NULL" ? {} : [loads $out]}]
      set kinds {}
      foreach load $out_loads {
        set lm [[[$load getInst] getMaster] getName]
        if {[regexp {^(BUF|CKINV|INV|HB)} $lm]} {
          lappend kinds buffer
        } elseif {[string match ICG* $lm]} {
          lappend kinds gate
        } else {
          lappend kinds sink
        }
      }
      dict incr census "$clock $side buffers"
      dict set ::classes $name "$clock $side buffer"
      dict incr census "$clock $side buffers $master"
      dict incr census "$clock $side buffers depth $depth"
      if {[llength $out_loads] == 1 && [lindex $kinds 0] eq "buffer"} {
        dict incr census "$clock $side buffers in series (one load, a buffer)"
      }
      if {"sink" in $kinds || "gate" in $kinds} {
        dict incr census "$clock $side buffers at leaves"
      }
      if {$out ne "NULL"} {
        walk $clock $out $gated [expr {$depth + 1}]
      }
    } elseif {[string match ICG* $master]} {
      if {$pin ne "CLK"} continue
      dict incr census "$clock $side gates"
      dict set ::classes $name "$clock $side gate"
      set out [[$inst findITerm GCLK] getNet]
      set fanout [expr {$out eq "NULL" ? 0 : [llength [loads $out]]}]
      dict incr census "$clock $side gates driving [expr {$fanout > 4 ? "more than 4" : $fanout}] pins"
      if {$out ne "NULL"} {
        walk $clock $out [expr {$gated + 1}] [expr {$depth + 1}]
      }
    } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master] && $pin in {CLK CLKN}} {
      dict incr census "$clock $side registers"
      dict set ::classes $name "$clock $side register"
      if {!$gated} {
        set name [$inst getName]
        set parts [split $name .]
        set module [join [lrange $parts 0 [expr {min(2, [llength $parts] - 2)}]] .]
        regsub {\[.*$} $module {} module
        dict incr census "$clock free registers in $module"
      }
    } elseif {[string match fakeram* $master] || [string match fakeregfile* $master]} {
      dict incr census "$clock $side macros"
      dict set ::classes $name "$clock $side macro"
    } else {
      error "census: $clock reaches [$inst getName] ($master/$pin), which it cannot class"
    }
  }
}

set census [dict create]
set classes [dict create]
foreach clock $clocks {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "census: clock pin $clock has no net"
  }
  walk $clock [$bterm getNet] 0 0
}
foreach key [lsort [dict keys $census]] {
  puts [format "census: %-70s %6d" $key [dict get $census $key]]
}

if {[info exists ::env(CENSUS_CLASSES)]} {
  set handle [open $::env(CENSUS_CLASSES) w]
  dict for {name class} $classes {
    puts $handle "[string map {\\ {}} $name]\t$class"
  }
  close $handle
  puts "census: [dict size $classes] classed cells in $::env(CENSUS_CLASSES)"
}
