# ----------------------------------------------------------------------------
# scan.tcl  Top scan chains and the bank chain outputs
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Top chains
# ----------------------------------------------------------------------------

source $::env(VRF_ROOT)/flow/common/scan_chains.tcl

# ----------------------------------------------------------------------------
# Bank chains
# ----------------------------------------------------------------------------

# Bank b's chain c already starts at scan_in[4b+c] in the netlist. Its end
# is left open there and the port scan_out[4b+c] carries the RTL's
# constant, so the port moves to a buffer on the bank pin.
set block [ord::get_db_block]
for {set bank 0} {$bank < 8} {incr bank} {
  set inst [$block findInst u_bank$bank]
  if {$inst eq "NULL"} {
    utl::error FLW 951 "scan.tcl: no instance u_bank$bank"
  }
  for {set chain 0} {$chain < 4} {incr chain} {
    set port  "scan_out\[[expr {4 * $bank + $chain}]\]"
    set pin   [$inst findITerm "scan_out\[$chain\]"]
    set bterm [$block findBTerm $port]
    if {$pin eq "NULL" || $bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      utl::error FLW 952 "scan.tcl: u_bank$bank/scan_out\[$chain\] or port $port is missing"
    }
    if {[$pin getNet] ne "NULL"} {
      utl::error FLW 953 "scan.tcl: u_bank$bank/scan_out\[$chain\] is already connected"
    }

    $bterm disconnect
    set index  [expr {4 * $bank + $chain}]
    set buffer [scan_port_buffer "scan_out_buffer_$index" $port]
    lassign [scan_buffer_pins $buffer] input output
    set net [odb::dbNet_create $block "u_bank${bank}_scan_out_$chain"]
    $pin connect $net
    $input connect $net
    set net [odb::dbNet_create $block "scan_out_$index"]
    $output connect $net
    $bterm connect $net
  }
}

# Buffers and ties of the RTL's constants that drive nothing any more are
# removed.
proc drives_nothing {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return 0
      }
    }
  }
  return 1
}

set removed 0
foreach pass {buffers ties} {
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {($pass eq "buffers" && [string match BUF* $master]) ||
        ($pass eq "ties" && [string match TIE* $master])} {
      if {[drives_nothing $inst]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            $iterm disconnect
            odb::dbNet_destroy $net
          }
        }
        odb::dbInst_destroy $inst
        incr removed
      }
    }
  }
}
utl::info FLW 955 "32 bank chain outputs joined to scan_out\[0\] to scan_out\[31\], $removed constant drivers removed"
