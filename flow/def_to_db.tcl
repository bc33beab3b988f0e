# Database from a routed DEF

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(TILE_LEF)
read_def $::env(INPUT)

# Tie every supply pin to its net again
# DEF carries the connections but not the database's global connection rules, and the cells that later stages add take their supplies from those rules.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Set the routing layers again
# DEF does not carry them, and the final floorplan check reads them from the database.
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
write_db $::env(OUTPUT)
