# Starling-FIE top-level sign-off
include = "signoff/starling_fie.limits.toml"
design = "design.json"
patience = 3

[vars]
pipe_views = "build/fie_pipe/views"

[files]
synth = "build/starling_fie/synth.v"
def = "build/starling_fie/final.def"
gds = "build/starling_fie/final.gds"

# Modes, the aged functional one first
[[mode]]
name = "func_aged"
sdc = ["constraints/starling_fie.sdc"]
vars = { FIE_MODE = "func_aged" }

[[mode]]
name = "func_fresh"
sdc = ["constraints/starling_fie.sdc"]
vars = { FIE_MODE = "func_fresh" }

[[mode]]
name = "shift_aged"
sdc = ["constraints/starling_fie.sdc"]
vars = { FIE_MODE = "shift_aged" }

[[mode]]
name = "shift_fresh"
sdc = ["constraints/starling_fie.sdc"]
vars = { FIE_MODE = "shift_fresh" }

# Memories and the hardened pipe
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fie_pipe"
lef = "$pipe_views/fie_pipe.lef"
gds = "build/fie_pipe/final.gds"
lib = { slow = "$pipe_views/fie_pipe_slow.lib", typical = "$pipe_views/fie_pipe_typical.lib", fast = "$pipe_views/fie_pipe_fast.lib" }

# Crossings between core_clk and fabric_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.pull_wait_q*", "u_cfg_cdc.config_ack_q*", "u_cfg_cdc.u_snapshot_pull.request_q*"]
reason = "commit request, configuration acknowledge and snapshot request, each into core_clk through fie_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.u_config_pull.request_q*", "u_cfg_cdc.snapshot_ack_q*"]
reason = "configuration request and snapshot acknowledge, each into fabric_clk through fie_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.committed_q*"]
reason = "the committed copy holds still while the four-phase pull runs, and the core samples it behind a clock gate that the synchronized acknowledge opens"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.status_q*"]
reason = "the status copy holds still while the snapshot pull runs, and the fabric samples it behind a clock gate that the synchronized acknowledge opens"

# Raw resets, functional modes
[[crossing]]
scheme = "other"
from = ["core_rst_n", "fabric_rst_n"]
to = ["u_core_reset_gate.u_icg*", "u_fabric_reset_gate.u_icg*", "u_fabric_core_reset_gate.u_icg*", "u_pipe*.core_rst_n"]
modes = ["func_aged", "func_fresh"]
reason = "each reset synchronizer asserts its output with the raw reset so that the ready outputs drop at once; the reset clock gates and the pipes' edge registers sample that fall and hold it for many cycles, so a metastable first sample settles long before the synchronous release"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func_aged", "func_fresh"]
reason = "each raw reset otherwise reaches only the asynchronous clears of synchronizers: those of its own domain, and core_rst_n also the one in fabric_clk that tells the status snapshot of a core reset"

# Raw resets in shift, where test_mode bypasses the synchronizers
[[crossing]]
scheme = "other"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["shift_aged", "shift_fresh"]
reason = "test_mode passes each raw reset around its synchronizer so that the tester controls it while shifting"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan and the chains are stitched after global placement"

# Ports that the interface leaves unused
[[allow]]
what = "constant_output"
names = ["ahb_hrdata[24]", "ahb_hrdata[25]", "ahb_hrdata[26]", "ahb_hrdata[27]", "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[30]", "ahb_hrdata[31]"]
reason = "no register is wider than 24 bits, and the interface specification has unused bits read as zero"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the slave ignores HBURST and HPROT, takes SEQ and NONSEQ alike, and its writable registers hold at most 16 bits"
