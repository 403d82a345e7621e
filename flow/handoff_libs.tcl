# typical corner: the kit's TT views of the same cells, the SRAMs' single view
# and the sensor's typical view
set typical_libs {}
foreach lib $slow_libs {
  set typical [string map {_SS_ _TT_ _slow.lib _typical.lib} $lib]
  if {![file exists $typical]} {
    error "no typical view beside $lib"
  }
  lappend typical_libs $typical
}

proc corner_libraries {corner} {
  if {$corner ni {slow typical fast}} {
    error "unknown corner $corner: slow, typical or fast"
  }
  return [set ::${corner}_libs]
}

proc read_corner_libraries {corner} {
  suppress_message STA 1111
  suppress_message STA 1140
  suppress_message STA 1212
  foreach lib [corner_libraries $corner] {
    read_liberty $lib
  }
}
