# Repair price of the top

# Price the top's area low in every repair
# At the default price the top's repairs stopped where a step cost more area than its time was worth, with about three times the cells' area free in the strip, and left long lane-port wires on chains of small buffers. The lane's layout is closed as it is and keeps the default.
if {$::level eq "gc_top"} {
  set_opt_config -area_per_period 20
}
