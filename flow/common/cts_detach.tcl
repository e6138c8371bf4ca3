# ----------------------------------------------------------------------------
# cts_detach.tcl  Clock wires and macro clock pins before the tree
# ----------------------------------------------------------------------------

# The platform's clock wire estimate is 51 ohm/um, while the tree is routed
# on the layer named here, at less than half of that.
set_wire_rc -clock -layer $::env(CTS_CLOCK_LAYER)

# The tree builder puts macro clock pins on a tree of their own, clocked well
# before the registers. They are taken off the clock nets here and joined to
# the register tree once it is built (cts_repair.tcl).
set ::cts_detached {}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set matched 0
  foreach glob $::env(CTS_DETACH_MASTERS) {
    if {[string match $glob [$master getName]]} {
      set matched 1
    }
  }
  if {!$matched} {
    continue
  }
  foreach pin $::env(CTS_DETACH_PINS) {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "macro [$inst getName] has no connected clock pin $pin"
    }
    set net [$iterm getNet]
    lappend ::cts_detached [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
utl::report "Clock tree: [llength $::cts_detached] macro clock pins detached"
if {![llength $::cts_detached]} {
  error "no macro clock pin found on [join $::env(CTS_DETACH_MASTERS)]"
}
