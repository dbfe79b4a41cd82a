# Stage session

set project $::env(PROJECT)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
source $::env(FLOW_DIR)/settings.tcl
set_thread_count $::env(THREADS)

# Read the kit's LEFs
proc read_lefs {} {
  global platform vt_list macros
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_list {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }
}

# Read Liberty for the slow and fast corners
# The std cells come first, so that the SDC units are ps and fF. The SRAMs
# have one typical view, which serves both corners.
proc read_libraries {} {
  global platform vt_list macros
  define_corners ss ff
  foreach {corner tag} {ss SS ff FF} {
    foreach vt $vt_list {
      foreach group {AO_*_211120 INVBUF_*_220122 OA_*_211120 SIMPLE_*_211120 SEQ_*_220123} {
        set pattern [string map [list * "${vt}VT_${tag}_nldm"] $group]
        foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${pattern}.lib*] {
          read_liberty -corner $corner $file
        }
      }
    }
    foreach macro $macros {
      read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
  }
}

proc open_stage {name} {
  global build
  read_libraries
  read_db $build/$name.odb
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
  puts "Saved $build/$name.odb"
}

# Read an SDC and fail on a name that matches nothing
proc read_constraints {sdc} {
  global project
  tee -quiet -variable messages [list read_sdc $project/$sdc]
  puts -nonewline $messages
  set misses [regexp -all -line -inline {^.*(not found|no valid objects|matches nothing).*$} $messages]
  if {[llength $misses]} {
    error "$sdc: [llength $misses] constraints match nothing"
  }
  puts "Read $sdc"
}

proc set_parasitics {} {
  global platform
  source $platform/setRC.tcl
}

# Synchronizer flops carry a property from the floorplan stage
proc is_synchronizer {inst} {
  set property [odb::dbBoolProperty_find $inst synchronizer]
  return [expr {$property ne "NULL" && [$property getValue]}]
}

# Route signals on M2 to M6, clocks from M4
proc set_routing {} {
  global min_routing_layer max_routing_layer
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
}
