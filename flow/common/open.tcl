# Session set-up shared by the layout stages

set top $::env(FLOW_TOP)

source flow/common/lefs.tcl

# Liberty of one corner: the cells of every flavour, then the macros
proc corner_libs {corner} {
  set libs {}
  foreach vt {LVT RVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend libs $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib.gz
    }
    lappend libs $::platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return [concat $libs $::env(FLOW_MACRO_LIBS_$corner)]
}

# Time setup at the slow corner and hold at the fast one
# A timing view takes one corner alone, named by FLOW_CORNER.
set corners {SS FF}
if {[info exists ::env(FLOW_CORNER)]} {
  set corners $::env(FLOW_CORNER)
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
}

# Bar the weak sizes and the flops without a scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* ICG*}
