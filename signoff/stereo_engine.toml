include = "signoff/stereo_engine.limits.toml"
design = "design.json"
patience = 4

[vars]
variant = "base"

[files]
synth = "build/stereo_engine/synth.v"
odb = "build/stereo_engine/final.odb"
gds = "build/stereo_engine/final.gds"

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
