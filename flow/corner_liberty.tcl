# Kit and SRAM Liberty of one corner

# Read the oldest file of each library, as the platform's corner lists do:
# FF also has a newer SIMPLE RVT file, which the flow does not read. With a
# scene name, the files go to that scene of a session with several.
proc nsr_read_corner_liberty {kit {scene ""}} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  set where [expr {$scene eq "" ? {} : [list -corner $scene]}]
  set families {}
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_${kit}_nldm_2*]] {
    regexp {^(.*)_nldm_} [file tail $lib] -> family
    if {[dict exists $families $family]} continue
    dict set families $family 1
    read_liberty {*}$where $lib
  }
  foreach sram {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
    read_liberty {*}$where $platform/lib/NLDM/$sram.lib
  }
}
