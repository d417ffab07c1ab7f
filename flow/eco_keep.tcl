# Cells that the leakage recovery keeps for the metal-only change
# Every gate on the paths into the registers and ports that the final revision changes, and behind
# every base pin that its patch reads, keeps its routed master, so that the change meets the timing
# that its plan was made on.
source [file dirname [info script]]/settings.tcl
set_thread_count $threads
read_db $::env(KEEP_DB)
set block [ord::get_db_block]

set starts {}
set input [open $::env(KEEP_CHANGED)]
while {[gets $input line] >= 0} {
  lassign [split $line \t] kind name
  if {$kind eq "register"} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "changed register $name is not in the database"
    }
    lappend starts [[$inst findITerm D] getNet]
  } elseif {$kind eq "port"} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "changed port $name is not in the database"
    }
    lappend starts [$bterm getNet]
  } else {
    error "unreadable line in $::env(KEEP_CHANGED): $line"
  }
}
close $input
set input [open $::env(KEEP_PATCH)]
while {[gets $input line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "connect" && [lindex $fields 3] eq "pin"} {
    set inst [$block findInst [lindex $fields 4]]
    if {$inst eq "NULL"} continue
    lappend starts [[$inst findITerm [lindex $fields 5]] getNet]
  }
}
close $input

# Backwards through combinational cells to registers, macros and ports
set kept [dict create]
set seen [dict create]
set queue $starts
while {$queue ne {}} {
  set net [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  if {$net eq "NULL" || [dict exists $seen [$net getName]] || [$net getSigType] in {POWER GROUND CLOCK}} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG|TIE)} [$master getName]]} continue
    dict set kept [$inst getName] 1
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend queue [$input getNet]
      }
    }
  }
}

set output [open $::env(KEEP_LIST) w]
foreach name [lsort [dict keys $kept]] {
  puts $output $name
}
close $output
puts "keep: [dict size $kept] cells on [llength $starts] changed paths"
