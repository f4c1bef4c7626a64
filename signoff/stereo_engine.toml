include = "signoff/stereo_engine.limits.toml"
design = "design.json"
patience = 4

# Revision B: -D variant=revb -D suffix=-revb, with its own build and report folders.
name = "stereo_engine$suffix"

[vars]
variant = "base"
suffix = ""

[files]
synth = "build/stereo_engine$suffix/synth.v"
odb = "build/stereo_engine$suffix/final.odb"
gds = "build/stereo_engine$suffix/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/stereo_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stereo_engine.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "stereo_slice"
lef = "build/stereo_slice/views/stereo_slice.lef"
gds = "build/stereo_slice/final.gds"
lib = { slow = "build/stereo_slice/views/stereo_slice_slow.lib", fast = "build/stereo_slice/views/stereo_slice_fast.lib", typical = "build/stereo_slice/views/stereo_slice_typical.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops and stitches the chains after placement"

# In func mode the scan ports keep the share of the cycle that they have in shift (40%), so
# that their paths stay timed although scan_en holds the chains still.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3772]
output_ns = [0.0, 0.3772]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# The widest writable register field is TEXTURE, bits 11:0, so the register port reads no
# write-data bit above 11 (interface specification, register map).
[[allow]]
what = "unread_input"
names = ["reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]",
         "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]",
         "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]",
         "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register field reaches above bit 11 of the write data"

# register port handshake: request into clk_core, acknowledge and the loaded flag back
# into cfg_clk, each through a two-flop synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request", "u_register_core.acknowledge", "u_register_core.loaded"]
reason = "handshake flags of the register port, each held until the other side answers"

# The write data and address wait in the port's holding register until the request has
# been synchronized, and the core's read data waits until the acknowledge has been.
[[crossing]]
scheme = "qualified"
from = ["u_register_port.holding"]
reason = "held from the request until the acknowledge; the core loads it on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_register_core.read_data"]
to = ["u_register_port.reg_rdata"]
reason = "held from the core's acknowledge; the port loads it on its synchronized acknowledge"

# asynchronous assertion, synchronized release in each domain
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "asynchronous resets, each released through a two-flop reset synchronizer per domain"
