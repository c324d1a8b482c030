# Commands of the layout tool that OpenROAD lacks, behind procedure names
# that the layout scripts use.

# The tool's design repair leaves the nets of ports under case analysis
# alone unless asked; scan_en is such a port in the functional constraints.
proc repair_case_ports {args} {
  repair_design -case_ports {*}$args
}
