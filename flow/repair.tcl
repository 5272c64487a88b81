# ============================================================================
# repair.tcl : port buffers and electrical repair after stitching
# ============================================================================
source $::env(FLOW_SCRIPTS)/setup.tcl
load_stage 6_stitch

# Port buffers
# Every switching port gets its own buffer next to the pin.
buffer_ports -inputs -outputs

# Slew, capacitance and fanout
repair_design

save_stage 7_repair
