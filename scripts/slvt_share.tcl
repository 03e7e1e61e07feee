# SLVT share of a level's cells

source scripts/pending.tcl

set level $::env(FLOW_LEVEL)
set database $::env(FLOW_INPUT)
set limit 25.0

# Count the logic cells by flavour
# Fillers, decaps, taps and blocks carry no logic, so they stay out of the
# count.
if {![file exists $database]} {
  puts "slvt: FAIL no database $database"
  exit 1
}
read_db $database
array set counts {R 0 L 0 SL 0}
set unknown {}
set physical 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    incr physical
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    incr counts($flavour)
  } else {
    lappend unknown [$master getName]
  }
}
set total [expr {$counts(R) + $counts(L) + $counts(SL)}]
puts "slvt: $database: $total logic cells ($counts(R) RVT, $counts(L) LVT, $counts(SL) SLVT), $physical others left out"

# Judge the share
set check_name $level
if {[info exists ::env(CHECK_NAME)] && $::env(CHECK_NAME) ne ""} {
  set check_name $::env(CHECK_NAME)
}
set key $check_name-slvt-share
set reason [pending_reason $key]
if {[llength $unknown] || $total == 0} {
  set ok 0
  set detail "[llength $unknown] cells of no known flavour ([lrange [lsort -unique $unknown] 0 2])"
} else {
  set share [expr {100.0 * $counts(SL) / $total}]
  set ok [expr {$share <= $limit}]
  set detail [format "SLVT %.1f%% of cells, limit %.0f%%" $share $limit]
}
if {!$ok && $reason ne ""} {
  puts "slvt: $level: $detail; pending ($key: $reason)"
} elseif {!$ok} {
  puts "slvt: $level: FAIL $detail"
  exit 1
} elseif {$reason ne ""} {
  puts "slvt: $level: FAIL $detail, but signoff/pending still lists $key"
  exit 1
} else {
  puts "slvt: $level: PASS $detail"
}
