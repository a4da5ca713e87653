include = "signoff/chdec_cluster.limits.toml"
design = "design.json"
# Each tool gets four times its usual time-out: the level holds four partitions and 20 SRAMs, flat.
patience = 4

[files]
synth = "build/flow/chdec_cluster/1_synth.v"
odb = "build/flow/chdec_cluster/6_final.odb"
gds = "build/flow/chdec_cluster/6_final.gds"

# DECKS
# The kit's extra rules run flat on the whole top and were killed by the kernel at 43 GB resident on run I,
# on a 47 GB machine. A release run of a block this size leaves them out as well; the main rules run.
[decks]
extra_rules = false

# MODES
[[mode]]
name = "func"
sdc = ["constraints/chdec_cluster.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chdec_cluster.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/chdec_cluster.sdc"]

# PARTITION AND ITS SRAMS
[[macro]]
name = "chdec_core"
lef = "build/flow/chdec_core/chdec_core.lef"
gds = "build/flow/chdec_core/6_final.gds"
# The top's gate-level runs simulate the partition's routed netlist, as it is placed.
model = "build/flow/chdec_core/chdec_core_model.v"
lib = { slow = "build/flow/chdec_core/chdec_core_slow.lib", typical = "build/flow/chdec_core/chdec_core_typical.lib", fast = "build/flow/chdec_core/chdec_core_fast.lib" }

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "rst_n is asserted asynchronously and released on clk through the central reset synchroniser u_rst_sync, whose output clears the local synchronisers u_north_rst_sync, u_south_rst_sync, u_west_rst_sync and u_core0 to u_core3's u_rst_sync, each releasing its own region two clk edges later"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses every reset synchroniser, central and local, so in shift the tester drives rst_n as a clk input that reaches every flop straight from the pin, timed with its 20 ns port budget"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 TRST* clears the TAP's tck registers directly; it is asserted and released with TCK stopped"

# MBIST HANDSHAKE BETWEEN TCK AND CLK
[[crossing]]
scheme = "synchroniser"
from = ["*u_link_tck*req*"]
reason = "the request level from the tck side, through the two-stage synchroniser u_req_sync on clk"

[[crossing]]
scheme = "qualified"
from = ["*u_link_tck*cmd_start*", "*u_link_tck*cmd_clear*"]
reason = "held with the request, and read on clk only after the request has passed its synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["*u_link_clk*echo*"]
reason = "the acknowledge level from the clk side, through the two-stage synchroniser u_ack_sync on tck"

[[crossing]]
scheme = "qualified"
from = ["*u_link_clk*snapshot*"]
reason = "the status snapshot is held while the acknowledge is high, and read on tck only after it has passed its synchroniser"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's four clk chains and its tck chain are stitched by location after global placement; the partitions' chain-end flops stand in the RTL"

# POWER
# The chip's TopMetal2 trunks cross the five TopMetal1 tap straps of each rail at mid height, one tap a strap.
# The points follow flow/chdec_cluster/pdn.tcl on the current outline.
[power]
sources.VDD = [["TopMetal1", 385.52, 844.83], ["TopMetal1", 2090.24, 844.83], ["TopMetal1", 3794.96, 844.83],
               ["TopMetal1", 5499.68, 844.83], ["TopMetal1", 7204.40, 844.83]]
sources.VSS = [["TopMetal1", 399.52, 844.83], ["TopMetal1", 2104.24, 844.83], ["TopMetal1", 3808.96, 844.83],
               ["TopMetal1", 5513.68, 844.83], ["TopMetal1", 7218.40, 844.83]]
