# LEAF BUFFERS ON LONG CLOCK NETS
# Global routing keeps a clock net on the clock layers (M4 and up) only while
# it reaches no register clock pin; a net that reaches one is routed like a
# signal. On the top's tree that left long nets on M2 and M3: a branch of the
# register tree of 232 um with one flop on it (151 um of M2, 174 um of M3 in
# global route), and the leaves that join two to four memories or a partition's
# clock pin across 100 to 300 um. The registers behind them arrived up to 93 ps
# later with global-route parasitics than with the placement estimate that the
# tree was built on (database of run top-route-5).
#
# Each register, clock gate, memory or partition clock pin on a clock net that
# spans more than clock_leaf_span and also feeds buffers, or feeds only
# memories and partitions, gets a buffer of its own at the pin, on nets of at
# most clock_leaf_max_pins such pins. The long net then reaches only
# buffers and keeps to the clock layers, and the new nets are a few um long.

set leaf_master [[ord::get_db] findMaster $clock_leaf_buffer]

proc clock_sink_kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match BLOCK* [$master getType]]} {
    return pin
  }
  if {[regexp {^ICG} $name]} {
    return gate
  }
  if {[regexp {^(S?DFF|SDF|DHL|DLL)} $name]} {
    return pin
  }
  if {[regexp {^(BUF|HB|INV|CKINV)} $name]} {
    return buffer
  }
  return other
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The trees, from the output of each clock select cell through buffers,
# inverters and clock gates.
set pending {}
foreach inst [$block getInsts] {
  if {[regexp {clock_select$} [$inst getName]]} {
    set net [output_net $inst]
    if {$net ne ""} {
      lappend pending $net
    }
  }
}
if {[llength $pending] == 0} {
  utl::error FLW 60 "no clock select cell found for the leaf buffers"
}
set seen [dict create]
set candidates {}
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set xs {}
  set ys {}
  set sinks {}
  set buffers 0
  foreach iterm [$net getITerms] {
    lassign [iterm_centre $iterm] x y
    lappend xs $x
    lappend ys $y
    if {[$iterm isOutputSignal]} {
      continue
    }
    set kind [clock_sink_kind $iterm]
    switch $kind {
      buffer {
        # The tree builder's dummy loads drive nothing and count for nothing.
        set next [output_net [$iterm getInst]]
        if {$next ne ""} {
          incr buffers
          lappend pending $next
        }
      }
      gate {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend sinks $iterm
          set next [output_net [$iterm getInst]]
          if {$next ne ""} {
            lappend pending $next
          }
        }
      }
      pin {
        lappend sinks $iterm
      }
    }
  }
  if {[llength $sinks] == 0 || [llength $xs] < 2} {
    continue
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
  set all_blocks 1
  foreach iterm $sinks {
    if {![string match BLOCK* [[[$iterm getInst] getMaster] getType]]} {
      set all_blocks 0
    }
  }
  if {$span > $clock_leaf_span && ($buffers > 0 || $all_blocks)} {
    if {[llength $sinks] > $clock_leaf_max_pins} {
      utl::warn FLW 63 [format "%s: %.1f um with %d clock pins left as it is" [$net getName] $span [llength $sinks]]
    } else {
      lappend candidates [list $net $sinks $span]
    }
  }
}

set added 0
foreach candidate $candidates {
  lassign $candidate net sinks span
  foreach iterm $sinks {
    set name clock_leaf_$added
    set buffer [odb::dbInst_create $block $leaf_master $name]
    lassign [iterm_centre $iterm] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set leaf [odb::dbNet_create $block ${name}_net]
    $leaf setSigType CLOCK
    $iterm disconnect
    $iterm connect $leaf
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf
    incr added
  }
  utl::info FLW 61 [format "%s: %.1f um, %d clock pins buffered" [$net getName] $span [llength $sinks]]
}
utl::info FLW 62 "$added leaf buffers on [llength $candidates] long clock nets"
