# A register of the clock table case whose clock pin has left the tree
set register [[ord::get_db_block] findInst {u_issue.entry_slot\[204\]$_DFFE_PP_}]
[$register findITerm CLK] disconnect
