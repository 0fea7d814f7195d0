# LIBRARIES AND DESIGN
set platform $::env(FLOW_HOME)/platforms/asap7
# The platform's own selection, since the folder also holds later copies of some libraries.
foreach vt {LVT RVT SLVT} {
  foreach stem {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $stem $vt]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_db $::env(CI_ODB)
source $platform/setRC.tcl

# STRICT SDC
# Every name or pattern in an SDC query must find something, so a constraint left behind by an RTL
# change stops CI instead of vanishing with a warning.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command strict_$command
  proc $command {args} [format {
    set flags [lsearch -all -inline -glob $args -*]
    foreach pattern [concat {*}[lsearch -all -inline -not -glob $args -*]] {
      if {[llength [strict_%1$s {*}$flags $pattern]] == 0} {
        error "SDC query matches nothing: %1$s $pattern"
      }
    }
    return [strict_%1$s {*}$args]
  } $command]
}
read_sdc $::env(CI_SDC)

# CONSTRAINED ENDPOINTS
# check_setup covers unconstrained endpoints, inputs and outputs without a delay, unclocked
# registers and combinational loops, and returns 1 when it finds none.
estimate_parasitics -placement
set clean [check_setup -verbose]
report_tns
report_wns
report_worst_slack -max
if {!$clean} {
  error "check_setup found timing that is not constrained"
}
puts "Timing constraints are complete"
