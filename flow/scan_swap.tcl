# Scan flops in place of the plain flops

# Each plain flop becomes the scan flop of its size and threshold, under the same name and nets, with
# SE on scan_en. SI stays open until the chains are stitched after the first global placement. The
# database cannot swap masters of unlike pins, so each flop is made anew. Flops with an asynchronous
# set or clear have no scan twin and stay out of the chains.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master -> edge size library]} continue
  set twin [[ord::get_db] findMaster SDF${edge}x${size}_$library]
  if {$twin eq "NULL"} {
    utl::error FLW 20 "scan: no scan twin for $master"
  }

  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped"

# Constraints on pins of the old flops went with them, so the constraints are read again.
read_sdc $::env(DCOH_SDC)
