set ::tech_lef [file join $::platform_dir lef asap7_tech_1x_201209.lef]
set ::lib_dir [file join $::platform_dir lib NLDM]

# LVT carries the design, SLVT is for repair on critical paths
set ::threshold_flavors {L SL}
set ::flavor_lib_names {L LVT SL SLVT R RVT}
set ::corner_process {slow SS typical TT fast FF}

set ::site_name asap7sc7p5t
set ::tap_master TAPCELL_ASAP7_75t_L
set ::port_buffer BUFx4f_ASAP7_75t_L
# fillers of both flavours, since each flavour has its own implant
set ::filler_masters {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

set ::macro_masters {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}

# no scan, clock-gate, latch or asynchronous-clear cells from repair, and no flop without a scan twin.
# The slow HB delay cells are kept out of setup and slew repair; hold repair frees them.
set ::dont_use_cells {SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL* HB*}

# 5% on-chip variation at the slow corner, and 10% more on the macros' typical views
set ::ocv_derate 0.05
set ::macro_derate 0.10

proc load_libraries {} {
  read_lef $::tech_lef
  foreach flavor $::threshold_flavors {
    read_lef [file join $::platform_dir lef asap7sc7p5t_28_${flavor}_1x_220121a.lef]
  }
  foreach macro $::macro_masters {
    read_lef [file join $::platform_dir lef $macro.lef]
  }
  foreach lef [flow_list FLOW_BLOCK_LEFS] {
    read_lef $lef
  }

  # slow and fast corners unless a session names its own; the memories have one typical view,
  # read into every corner with its own derates
  set corners [flow_list FLOW_CORNERS]
  if {[llength $corners] == 0} {
    set corners {slow fast}
  }
  define_corners {*}$corners
  foreach corner $corners {
    set process [dict get $::corner_process $corner]
    foreach flavor $::threshold_flavors {
      set vt [dict get $::flavor_lib_names $flavor]
      foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        read_liberty -corner $corner [file join $::lib_dir asap7sc7p5t_[format $group $vt $process]]
      }
    }
    foreach macro $::macro_masters {
      read_liberty -corner $corner [file join $::lib_dir $macro.lib]
    }
    foreach lib [flow_list FLOW_BLOCK_LIBS_[string toupper $corner]] {
      read_liberty -corner $corner $lib
    }
  }
}

proc load_constraints {} {
  read_sdc [flow_env FLOW_SDC]
  source [file join $::platform_dir setRC.tcl]

  # the platform gives the power-only layers no resistance, which stops the grid analysis
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3

  set_timing_derate -early [expr {1.0 - $::ocv_derate}]
  set_timing_derate -late [expr {1.0 + $::ocv_derate}]
  foreach macro $::macro_masters {
    set cells [get_lib_cells -quiet */$macro]
    if {[llength $cells] > 0} {
      set_timing_derate -cell_delay -late [expr {1.0 + $::ocv_derate + $::macro_derate}] $cells
    }
  }

  set_dont_use $::dont_use_cells
  if {[llength [$::block getTrackGrids]] > 0} {
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
  }
}
