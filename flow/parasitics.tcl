# Wire parasitics of estimates and of the routed repair

# Set each layer's values for global-route estimates, per micron of global route
# Capacitance is fitted to sign-off's extraction of the routed levels by least squares, net by net against
# each layer's global-route length, and raised by 3%. Resistance is fitted against each layer's detailed
# route with sign-off's via resistances held, and raised by 8% on the top and 15% on the lane, M4 more, as
# long nets otherwise read 6 to 14% low. Resistance is in kohm and capacitance in fF per micron.
# Global routes count more M2, M6 and M7 than the detailed router lays, so capacitance lies below the
# metal's own figure on those layers. The lane has no M6 over its M5, which lowers M5's capacitance there.
if {$::level eq "gc_lane"} {
  set_layer_rc -layer M1 -resistance 0.03539 -capacitance 0.1796
  set_layer_rc -layer M2 -resistance 0.03539 -capacitance 0.1796
  set_layer_rc -layer M3 -resistance 0.03806 -capacitance 0.1449
  set_layer_rc -layer M4 -resistance 0.02326 -capacitance 0.1658
  set_layer_rc -layer M5 -resistance 0.02227 -capacitance 0.1372
} else {
  set_layer_rc -layer M1 -resistance 0.03255 -capacitance 0.1745
  set_layer_rc -layer M2 -resistance 0.03255 -capacitance 0.1745
  set_layer_rc -layer M3 -resistance 0.03492 -capacitance 0.1461
  set_layer_rc -layer M4 -resistance 0.02095 -capacitance 0.1701
  set_layer_rc -layer M5 -resistance 0.02072 -capacitance 0.1685
  set_layer_rc -layer M6 -resistance 0.01300 -capacitance 0.1629
  set_layer_rc -layer M7 -resistance 0.01377 -capacitance 0.1563
}

# Set the via resistances that sign-off's extraction gives each cut, in kohm
foreach {via resistance} {V1 0.0172 V2 0.0172 V3 0.0172 V4 0.0118 V5 0.0118 V6 0.0082 V7 0.0082 V8 0.0063} {
  set_layer_rc -via $via -resistance $resistance
}

# Set signal wires for placement estimates, per micron of Steiner tree
# Capacitance is set so that the signal nets of the routed level sum to 1 to 2% over sign-off's, and
# resistance so that nets of 10 to 50 um sum to sign-off's within 2.5%. Nets over 50 um then read 5 to 15%
# low in capacitance. Values fitted to long nets alone came out near 20% higher and put the placement
# estimate of the routed lane 36 ps under sign-off's worst slack, where it now lies 1 ps under it.
if {$::level eq "gc_lane"} {
  set_wire_rc -signal -resistance 0.0451 -capacitance 0.1845
} else {
  set_wire_rc -signal -resistance 0.0309 -capacitance 0.1895
}

# Scale the platform's extraction rules per layer for the routed repair: capacitance, then resistance
# The router's own extractor reads short M2 and M3 nets about 20% above sign-off's extraction and long M6
# and M7 wires 5 to 8% below it. With these factors it reads every layer of both levels 3 to 9% above
# sign-off in capacitance and within 2% in resistance.
set ::repair_rule_factors {
  M2 {0.83 1.04}
  M3 {0.97 1.06}
  M4 {0.99 1.04}
  M5 {0.98 1.04}
  M6 {1.075 1.04}
  M7 {1.10 1.045}
}

# Write the scaled rules for the routed repair
# Rows of a RESOVER table hold resistance alone in their last column. Rows of the other tables hold
# spacing, coupling, fringe and resistance.
proc write_repair_rules {path} {
  set source [open [file join $::platform rcx_patterns.rules]]
  set target [open $path w]
  set factors {}
  set kind ""
  while {[gets $source line] >= 0} {
    if {[regexp {^Metal (\d+) (\S+)} $line -> number kind]} {
      set factors [expr {[dict exists $::repair_rule_factors M$number] ? [dict get $::repair_rule_factors M$number] : {}}]
    } elseif {[string match END* $line]} {
      set factors {}
    } elseif {$factors ne {} && [llength $line] == 4 && [string is double -strict [lindex $line 3]]} {
      lassign $line first second third resistance
      lassign $factors capacitance_factor resistance_factor
      if {$kind ne "RESOVER"} {
        set second [expr {$second * $capacitance_factor}]
        set third [expr {$third * $capacitance_factor}]
      }
      set line [format "%s %.6g %.6g %.6g" $first $second $third [expr {$resistance * $resistance_factor}]]
    }
    puts $target $line
  }
  close $source
  close $target
  return $path
}
