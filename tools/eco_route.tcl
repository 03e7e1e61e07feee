# Router commands of the metal-only change

# Mend the markers that detailed routing left and return how many remain
proc mend_route {} {
  finish_route -verbose
}

# Count the opens and overlaps of the routed wiring
proc wiring_faults {} {
  check_wiring -verbose
}
