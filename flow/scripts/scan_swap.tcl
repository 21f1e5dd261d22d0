set block [ord::get_db_block]
set db [ord::get_db]

# SWAP FLOPS FOR SCAN FLOPS
# The scan flop has more pins than the plain one, so the instance is made again under its own name.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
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
  incr swapped
}

set plain [llength [get_cells -quiet -filter "ref_name =~ DFF*"]]
puts "Scan swap: $swapped flops made scan flops, $plain other flops left"
if {$plain > 0} {
  error "flops without a scan twin remain"
}
