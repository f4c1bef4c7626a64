include = "signoff/stereo_slice.limits.toml"
design = "designs/stereo_slice.json"

[files]
synth = "build/stereo_slice/synth.v"
odb = "build/stereo_slice/final.odb"
gds = "build/stereo_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/stereo_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stereo_slice.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops and stitches the chains after placement"

# Slice port budgets follow the top's pipeline: every slice port has a register at both
# ends, each side keeps 40% of the cycle and the wire across the boundary gets 20%.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5658]
output_ns = [0.0, 0.5658]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# The slice has no reset synchronizer and no other test bypass, so test_mode reaches nothing
# inside it. The port stays so that every slice carries the same scan port set as the top.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice has no test bypass; test_mode is kept in the uniform scan port set"
