# Commands of the layout tool that OpenROAD lacks, behind procedure names
# that the layout scripts use.

# The tool's design repair leaves the nets of ports under case analysis
# alone unless asked; scan_en is such a port in the functional constraints.
proc repair_case_ports {args} {
  repair_design -case_ports {*}$args
}

# The layout tool's incremental global route prints no congestion table, only
# a line with the overflow it left to the detailed router, which is read here.
proc incremental_route_overflow {log} {
  if {![regexp {left an overflow of (\d+)} $log -> tracks]} {
    return "none reported"
  }
  set overflow "$tracks tracks after the incremental route"
  if {[regexp {(\d+) gcell edges exceed the adjusted capacity by (\d+) tracks([^\n]*)} $log -> edges excess rest]} {
    append overflow ", $excess tracks over the adjusted capacity on $edges edges$rest"
  }
  return $overflow
}
