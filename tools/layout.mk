# Layout tools

# Run a layout script: the log file and the script follow
LAYOUT_RUN = laypnr -exit -no_splash -threads 8 -log

# Draw a layout: OpenROAD's viewer without a display
LAYOUT_VIEW = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads 8 -log

# Merge the layout's GDS
GDS_MERGE = klayout -zz

# Bound the skew of the top's tree, whose builder would otherwise spend skew on timing
# At 60 ps the landing FIFOs' read pointers were clocked 72 ps before the heads that launch into them, which left that loop 0.1 ps of setup; at 30 ps it kept 23 ps and the top 19 ps. The lane's tree stays unbounded: there a bound of 30 ps left the routed skew as it was and added 28 ps of insertion.
CTS_ARGS_gc_top = -max_skew 30

# Price the top's area low in the repairs after the clock tree and on global routes
STAGE_HOOK_cts = tools/repair_price.tcl
STAGE_HOOK_global_route = tools/repair_price.tcl

# Repair timing on extracted wires after detailed routing, a step of the router's own
STAGE_HOOK_route = tools/route_repair.tcl
STAGE_SOURCES_route = tools/repair_price.tcl

# Repair the timing ECO's paths with the router's own options, which hold the cells that stay in place
STAGE_HOOK_eco = tools/eco_repair.tcl
