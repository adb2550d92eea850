source flow/settings.tcl
load_stage 2_pdn

set db    [ord::get_db]
set block [ord::get_db_block]

# SCAN FLOP SWAP
# The kit's scan flops SDFHx1 to x4 have the pins of DFFHQN plus SE and SI, and QN only. Each
# flop keeps its name, so the constraints and the equivalence check still find it. SE goes to the
# scan enable port, and SI reads the flop's own QN until the chains are stitched by location
# after the first global placement.
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx\d_ASAP7_75t_\w+$} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set swapped 0
set kept 0
foreach inst $flops {
  set name [$inst getName]
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    incr kept
    continue
  }
  regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> drive vt
  set twin [$db findMaster SDFHx${drive}_$vt]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach pin {CLK D QN} {
    if {[dict exists $nets $pin]} {
      [$scan_flop findITerm $pin] connect [dict get $nets $pin]
    }
  }
  [$scan_flop findITerm SE] connect $enable_net
  if {[dict exists $nets QN]} {
    [$scan_flop findITerm SI] connect [dict get $nets QN]
  } else {
    [$scan_flop findITerm SI] connect [dict get $nets D]
  }
  incr swapped
}
global_connect
puts "scan swap: $swapped flops swapped, $kept kept as they are"

save_stage 3_scan_swap
