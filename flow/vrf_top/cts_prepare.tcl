# ----------------------------------------------------------------------------
# cts_prepare.tcl  Clock set-up before the tree
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clock wires
# ----------------------------------------------------------------------------

# The platform's clock wire estimate is 51 ohm/um, while the tree runs on
# M5 at 19, so the tree builder would over-buffer.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Bank clock pins
# ----------------------------------------------------------------------------

# The banks leave the clk net until the register trees are built. The tree
# builder would put them on a macro tree of their own, balanced to its own
# estimate of their insertion delay, so cts_finish.tcl gives them a tree
# balanced by timing instead.
set block     [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set bank_net  [odb::dbNet_create $block bank_clk]
$bank_net setSigType CLOCK

set moved 0
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    $iterm disconnect
    $iterm connect $bank_net
    incr moved
  }
}
if {$moved != 8} {
  utl::error FLW 940 "cts_prepare.tcl: expected 8 bank clock pins on clk, found $moved"
}
utl::info FLW 941 "$moved bank clock pins held off the clk tree"
