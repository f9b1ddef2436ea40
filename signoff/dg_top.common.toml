design = "design.json"
patience = 2

# The flow's closure stage extracts its routed database by naming it here (-D layout=...).
[vars]
layout = "final"

[files]
synth = "build/dg_top/synth/dg_top.v"
def = "build/dg_top/$layout.def"
gds = "build/dg_top/final.gds"

# MEMORIES
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# DECKS
# The extra rules run on one core and would take over an hour on this die.
[decks]
extra_rules = false

# FABRIC RESET
# hresetn is released in step with hclk, so it has the AHB inputs' budget.
[[timing.port]]
name = ["hresetn"]
modes = ["func", "shift"]
input_ns = [0.1, 8.0]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and chains stitched after placement"

# SCAN STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between each partition chain and its scan output, open while clk is low"

# CONSTANT AND UNREAD PORTS
[[allow]]
what = "constant_output"
names = ["axi_awlen", "axi_awsize", "axi_awburst", "axi_wstrb", "axi_arsize", "axi_arburst"]
reason = "every burst is INCR of 16-byte beats with all strobes set, and every write burst has the same length"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the register slave answers single word accesses, ignores burst type and protection, and takes NONSEQ and SEQ alike"

# CLOCK CROSSINGS
# The register port crosses by a four-phase handshake: request and acknowledge through two-flop
# synchronizers, address and data held stable until the far side has taken them.
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.cross_request", "u_reg_bridge.cross_acknowledge", "u_regs.irq_level"]
reason = "request, acknowledge and interrupt levels, each through a dg_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.cross_address", "u_ahb_slave.cross_write", "u_ahb_slave.cross_write_data"]
reason = "held from the request until the acknowledge; the core side takes them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.cross_read_data"]
reason = "held from the acknowledge until the next request; the AHB side takes it on the synchronized acknowledge"

# RESETS
# Each partition releases rst_n through its own synchronizer, which its own sign-off checks.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_part*.rst_n"]
reason = "partition reset pins, released inside each partition by its own two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "chip reset, released through u_core_reset"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_reg_bridge.u_host_reset_sync.meta"]
modes = ["func"]
reason = "fabric reset, seen by the core through u_reg_bridge.u_host_reset_sync"

# hresetn is released in step with hclk, as AHB requires, and its paths into the AHB slave are
# timed as hclk paths with the 8 ns budget of the bus.
[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_ahb_slave.*"]
modes = ["func"]
reason = "synchronous to hclk at its source; timed against hclk with the AHB input budget"

# In the functional mode scan_en is low and the partitions ignore their scan inputs.
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_part*.scan_in"]
modes = ["func"]
reason = "scan data, held by the tester and unused while scan_en is low"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.held"]
modes = ["func"]
reason = "core reset, seen by the AHB side through u_ahb_slave.u_core_sync; it also clears the interrupt synchronizer and irq, whose inputs are low while it is asserted"
