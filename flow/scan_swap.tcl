# Scan flop swap
source [file dirname [info script]]/settings.tcl
load_stage $results/2_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_en has no net"
}

# Each plain flop is replaced by the scan flop of the same drive and threshold
# voltage, under the same name. Both have only QN, so the logic sees no change.
set swapped 0
set missing {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(\w+)_ASAP7_75t_(\w+)$} $master_name -> cell vt]} {
    continue
  }
  if {[dict exists $scan_swap $cell]} {
    set scan_master [$db findMaster [dict get $scan_swap $cell]_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      error "no scan twin for $master_name"
    }
    set name [$inst getName]
    set fence [$inst getRegion]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    if {$fence ne "NULL"} {
      $fence addInst $scan_inst
    }
    incr swapped
  } elseif {[regexp {^DFF|^DHL|^DLL|^SDF} $cell]} {
    lappend missing "[$inst getName] ($master_name)"
  }
}

# A flop without a scan twin would leave the chains short.
if {$missing ne {}} {
  error "[llength $missing] flops have no scan twin, such as [lrange $missing 0 4]"
}
puts "scan swap: $swapped flops"

global_connect
guard_supplies
write_db $results/3_scan.odb
