# Globeflower-HBS top level
include = ["signoff/globeflower_hbs.limits.toml", "signoff/globeflower_hbs.power.toml"]
design = "design.json"
patience = 4

# Modes
# The SDC selects its mode from SIGNOFF_MODE.
[[mode]]
name = "func"
sdc = ["flow/globeflower_hbs.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/globeflower_hbs.sdc"]

# Hardened tile, sixteen copies
[[macro]]
name = "splat_tile"
lef = "build/splat_tile/views/splat_tile.lef"
gds = "build/splat_tile/final.gds"
lib = { slow = "build/splat_tile/views/splat_tile_ss.lib", typical = "build/splat_tile/views/splat_tile_tt.lib", fast = "build/splat_tile/views/splat_tile_ff.lib" }

# Reset pins
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
reason = "each reset pin ends on its domain's two-flop reset synchronizer"
modes = ["func"]

# Reset pins in shift
# Mode shift leaves scan_en free, so each pin also reaches its synchronizer's first stage through the scan mux.
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
to = ["u_core_reset_sync.u_sync.meta", "u_cfg_reset_sync.u_sync.meta"]
reason = "in mode shift each reset pin still ends only on the first stage of its domain's two-flop reset synchronizer"
modes = ["shift"]

# Clock-domain crossings of the AXI4-Lite slave
[[crossing]]
scheme = "synchroniser"
from = ["u_axi_cfg.u_core.acknowledge", "u_axi_cfg.u_slave.request"]
reason = "the request and acknowledge of the slave's handshake, each into a two-flop synchronizer of the other domain"

[[crossing]]
scheme = "reset"
from = ["u_cfg_reset_sync.u_sync.sync_out", "u_core_reset_sync.u_sync.sync_out"]
reason = "each domain's synchronized reset enters the other domain only through a reset synchronizer there"

[[crossing]]
scheme = "qualified"
from = ["u_axi_cfg.u_slave.request_address", "u_axi_cfg.u_slave.request_write", "u_axi_cfg.u_slave.request_wdata", "u_axi_cfg.u_slave.request_wstrb"]
to = ["u_axi_cfg.u_core.captured_address", "u_axi_cfg.u_core.captured_write", "u_axi_cfg.u_core.captured_wdata", "u_axi_cfg.u_core.captured_wstrb"]
reason = "the slave holds the request fields until the acknowledge, and the core captures them when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_axi_cfg.u_core.response_error", "u_axi_cfg.u_core.response_rdata"]
to = ["u_axi_cfg.u_slave.response_slverr", "u_axi_cfg.u_slave.axi_rdata"]
reason = "the core holds the response until the next request, and the slave captures it when the synchronized acknowledge rises"

# Ports that the function leaves constant or unread
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers only OKAY or SLVERR, whose low bit is 0"

[[allow]]
what = "unread_input"
names = ["cand_data[87]", "cand_data[88]", "cand_data[89]", "cand_data[90]", "cand_data[91]", "cand_data[92]", "cand_data[93]", "cand_data[94]", "cand_data[95]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]"]
reason = "candidate bits 95 to 87 are reserved and ignored, and no register field lies above bit 28, so write data bits 31 to 29 are never stored"

# Scan chains
# The RTL declares the scan ports with scan_out tied low, and the flow stitches the chains after global placement.
[[inserted]]
hold = { scan_en = 0, "splat_tile/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by placement after synthesis, through the spine's flops and the tiles' scan inputs, which the tile reads only while scan_en is 1"

# Bump feed points
# The grid script writes them beside the layout, and the committed copy must match it.
[[rebuilt]]
committed = "signoff/globeflower_hbs.power.toml"
built = "build/globeflower_hbs/power_sources.toml"

[files]
synth = "build/globeflower_hbs/synth.v"
odb = "build/globeflower_hbs/final.odb"
gds = "build/globeflower_hbs/final.gds"
