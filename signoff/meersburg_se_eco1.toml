# ============================================================================
# meersburg_se_eco1.toml : sign-off configuration of release 1.3's ECO
# ============================================================================
include = "signoff/meersburg_se.limits.toml"
design  = "eco/meersburg_se_eco1.json"

# The design is the patched copy of the tree (eco/eco.mk), and the layout
# the ECO on release 1.2's routed database. -D eco=DIR judges another ECO
# build.
[vars]
eco = "build/eco"

[files]
synth = "$eco/synth.v"
odb   = "$eco/final.odb"
gds   = "$eco/final.gds"

# ============================================================================
# Frozen layout
# ============================================================================
[frozen]
start  = "build/flow/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["TopMetal1"]
reason = "release 1.3 is a functional ECO on release 1.2's routed database: new cells go into free sites, and only the nets whose pins changed are routed again"

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/meersburg_se.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/meersburg_se.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# ============================================================================
# Port budgets beyond the specification's
# ============================================================================
# The configuration and sample ports are tester pins at 10 ns in shift, the
# scan ports carry the configuration budget in func, and every input,
# clocks, resets and test pins included, is driven by sg13g2_buf_2.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 4.3]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.9]
load_ff = 10

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "pcm_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "core_clk"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "audio_clk"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "core_rst_n"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "audio_rst_n"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_en"
driver = "sg13g2_buf_2"

# ============================================================================
# Goals beyond the specification's
# ============================================================================
# Clock power with the unit clock gates (specification 12.6)
[[goal]]
figure = "power_mw"
max    = 5.0

# ECO size (specification 13.7)
# The logic change adds 35 cells: the 32 of the disabled hop's impulse load,
# the weights busy gate and the two inverters of c_place bit 5. 73 nets
# change pins. The bounds allow two antenna diodes (trial eco-trial1 needed
# one) and twice the 18 neighbours that the router moved in trial
# eco-trial2 (runs/eco-trial.rst).
[[goal]]
figure = "cells_added"
max    = 37

[[goal]]
figure = "nets_rerouted"
max    = 109

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# ============================================================================
# Crossings
# ============================================================================
[[crossing]]
scheme = "synchroniser"
from = ["u_pcm_port.input_sync.data_in", "u_pcm_port.output_sync.data_in", "u_pcm_port.output_settle_3_"]
reason = "sample toggles and the audio end's readiness (the last output_settle flop, which drives audio_ready_sync directly), each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["sample_data_*_", "result_data_*_"]
reason = "held sample words, loaded only after the toggle has passed its synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "audio_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through a reset synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "audio_rst_n"]
modes = ["shift"]
reason = "test mode passes the reset pins straight through the synchronizers, and the tester holds them inactive while shifting"

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by the flow after placement"

# ============================================================================
# Registers changed by synthesis
# ============================================================================
[[retimed]]
registers = ["band_address[6]"]
reason    = "every band address lies between 64 and 127, so synthesis ties bit 6 high, a value that the RTL flop takes at its first load"

# ============================================================================
# Coverage exclusions
# ============================================================================
[[coverage.exclude]]
module = "nn_engine"
text   = ["else if (candidate_sum < -10'sd127)"]
reason = "h_j and n_j lie in -127 to 127 and z_j in 0 to 127, so n_j + ((z_j (h_j - n_j)) >>> 7) never falls below -127, and r_j + ((r_j h_j) >>> 7) of a reset row stays at or above 0"

[[coverage.exclude]]
module = "nn_engine"
text   = ["default: begin"]
reason = "hop_state holds one of its six named codes, so the default arm of the hop sequencer is never taken"
