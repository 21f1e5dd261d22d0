proc fail {message} {
  puts "ERROR: $message"
  exit 2
}

proc elapsed {} {
  expr {([clock milliseconds] - $::started) / 1000.0}
}

set started [clock milliseconds]
set corner $env(TIMING_CORNER)
set out $env(TIMING_OUT)
file mkdir $out

switch $corner {
  slow { set process SS }
  fast { set process FF }
  default { fail "unknown corner $corner" }
}

# LEVELS
# Each line of the levels file is: top|partition MODULE NETLIST SPEF SDC, or macro NAME LIBERTY. In a
# SPEF path, %CORNER% stands for SS at the slow corner and FF at the fast one, as sign-off names its
# parasitics of each corner.
set partitions {}
set macro_libs {}
set handle [open $env(TIMING_LEVELS)]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} continue
  set role [lindex $line 0]
  switch $role {
    top {
      lassign [lrange $line 1 end] top top_netlist top_spef top_sdc
      set top_spef [string map [list %CORNER% $process] $top_spef]
      set files [list $top_netlist $top_spef $top_sdc]
    }
    partition {
      lassign [lrange $line 1 end] module netlist spef sdc
      set spef [string map [list %CORNER% $process] $spef]
      dict set partitions $module [dict create netlist $netlist spef $spef sdc $sdc]
      set files [list $netlist $spef $sdc]
    }
    macro {
      lappend macro_libs [lindex $line 2]
      set files [lrange $line 2 2]
    }
    default {
      fail "unknown role $role in $env(TIMING_LEVELS)"
    }
  }
  foreach file $files {
    if {![file readable $file]} { fail "$role [lindex $line 1]: no file $file" }
  }
}
close $handle
if {![info exists top]} { fail "no top level in $env(TIMING_LEVELS)" }

# LIBRARIES
# The cell flavours of synthesis, at the slow (SS) or fast (FF) corner. The macros have a typical view alone.
set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
  foreach lib [list \
      asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz \
      asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
      asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz \
      asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib] {
    read_liberty $lib_dir/$lib
  }
}
foreach lib $macro_libs {
  read_liberty $lib
}

# NETLISTS
set netlists {}
foreach file [concat [list $top_netlist] [lmap {module files} $partitions {dict get $files netlist}]] {
  if {$file ni $netlists} {
    lappend netlists $file
    read_verilog $file
  }
}

# A driver that the parasitics leave out counts only where its net has a load.
proc is_loaded {pin} {
  foreach net [get_nets -quiet -of_objects $pin] {
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { return 1 }
    if {[llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} { return 1 }
  }
  return 0
}

# Links the top with each partition's netlist under its instances, reads each level's parasitics (a
# partition's for each of its instances) and the top's constraints.
proc link_levels {} {
  global top top_spef top_sdc partitions instances missing

  if {![link_design -hier -no_black_boxes $top]} { fail "$top does not link: a cell is in no netlist or Liberty file" }
  set instances {}
  foreach cell [get_cells *] {
    set module [get_property $cell ref_name]
    if {[dict exists $partitions $module]} {
      if {![get_property $cell is_hierarchical]} { fail "[get_full_name $cell] is a $module leaf, not its netlist" }
      dict set instances [get_full_name $cell] $module
    }
  }
  dict for {module files} $partitions {
    if {$module ni [dict values $instances]} { fail "$top has no instance of $module" }
  }

  # Every port of a partition is joined on both sides, so a port renamed on one side alone shows here.
  set open_pins {}
  dict for {instance module} $instances {
    foreach pin [get_pins $instance/*] {
      if {[get_nets -quiet -of_objects $pin] eq ""} { lappend open_pins [get_full_name $pin] }
    }
  }
  if {[llength $open_pins]} {
    fail "[llength $open_pins] partition pins connect to nothing in $top: [lrange $open_pins 0 9]"
  }
  puts "linked $top with [dict size $instances] partition instances: [dict keys $instances] ([elapsed] s)"

  # PARASITICS
  dict for {instance module} $instances {
    read_spef -path $instance [dict get $partitions $module spef]
  }
  read_spef $top_spef

  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set missing {}
  set unloaded 0
  set section ""
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
      set section [expr {$partial eq "" ? "none" : "part"}]
      continue
    }
    set name [string trim $line]
    if {$section eq "" || $name eq ""} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    if {$section eq "part" || $pin eq "" || [is_loaded $pin]} {
      lappend missing $name
    } else {
      incr unloaded
    }
  }
  puts "parasitics: [llength $missing] loaded drivers without full parasitics, $unloaded unloaded drivers without ([elapsed] s)"
  set limit $::env(UNANNOTATED_LIMIT)
  if {[llength $missing] > $limit} {
    set by_instance {}
    foreach name $missing {
      set instance [lindex [split $name /] 0]
      dict incr by_instance [expr {[dict exists $instances $instance] ? $instance : $top}]
    }
    fail "[llength $missing] loaded drivers lack parasitics (limit $limit), by instance $by_instance: [lrange $missing 0 9]"
  }

  # CONSTRAINTS
  set ::clock_tree_built 1
  read_sdc $top_sdc

  # The SRAMs have a typical view alone and are derated by 10% each way, as in the partitions' constraints.
  set sram_cells [get_lib_cells -quiet {*/fakeram*}]
  if {[llength $sram_cells]} {
    set_timing_derate -cell_delay -early 0.90 $sram_cells
    set_timing_derate -cell_delay -late 1.10 $sram_cells
  }
  puts "constraints read ([elapsed] s)"
}
