# Murun-HDPC top level, session setup

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(TOP_BUILD)
set slice_views $::env(SLICE_ABSTRACT)
# The repair stages hold the partitions' input legs to their budgets when TOP_LEG_BUDGETS is 1 (leg_budgets.tcl).
set leg_budgets_on [expr {[info exists ::env(TOP_LEG_BUDGETS)] && $::env(TOP_LEG_BUDGETS) eq "1"}]

# Silence the kit's known faults: arcs from output pins, and a few arcs that the newer fast RVT view lacks.
suppress_message STA 1212
suppress_message STA 1111

# read the slow and fast views of the cells and the partition
define_corners slow fast
foreach {corner kit_corner} {slow SS fast FF} {
  foreach vt {L R SL} {
    foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120 SEQ_220123} {
      lassign [split $group _] kind date
      read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}VT_${kit_corner}_nldm_${date}.lib*]
    }
  }
  read_liberty -corner $corner $slice_views/hdpc_slice_$corner.lib
}
