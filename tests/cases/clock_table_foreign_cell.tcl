# A logic gate of the clock table case with an input on a leaf clock net
set block [ord::get_db_block]
set leaf [[[$block findInst {u_issue.entry_slot\[204\]$_DFFE_PP_}] findITerm CLK] getNet]
foreach inst [$block getInsts] {
  if {[regexp {^NAND2x} [[$inst getMaster] getName]]} {
    set gate $inst
    break
  }
}
[$gate findITerm A] disconnect
[$gate findITerm A] connect $leaf
