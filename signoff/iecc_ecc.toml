# ECC partition
include = ["signoff/iecc_ecc.limits.toml", "signoff/iecc_ecc.sources.toml"]
design = "designs/iecc_ecc.json"
# About 150,000 instances in the partition, and the two levels flat at the top
patience = 4

# The flow's variant to judge: base, or a copy of it that a trial changed (-D variant=NAME). The
# netlist from synthesis is always the base's.
[vars]
variant = "base"

[files]
synth = "build/flow/iecc_ecc/results/asap7/iecc_ecc/base/1_2_yosys.v"
odb = "build/flow/iecc_ecc/results/asap7/iecc_ecc/$variant/6_final.odb"
gds = "build/flow/iecc_ecc/results/asap7/iecc_ecc/$variant/6_final.gds"

# modes
[[mode]]
name = "ecc_on"
sdc = ["constraints/iecc_ecc_ecc_on.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iecc_ecc_shift.sdc"]

# Partition ports, budgeted from the top level's: 400 ps on each side of the boundary
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "fab*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "mc*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ctl_*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "bist_*"
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Scan ports: the top level's 500 ps and 100 ps across the strip
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# kit macros, with the project's own models
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces the flops with scan flops after synthesis and stitches the chains after global placement"

# Every burst of the ECC channel is a whole sector, so its write mask is all ones (ECC channel,
# Pairing queue, Issue); the top level passes the bypass path's mask on these pins
[[allow]]
what = "constant_output"
names = ["mc0_wd_mask", "mc1_wd_mask"]
reason = "every write burst of the ECC channel is a whole sector, so wd_mask is all ones"

[power]
mode = "ecc_on"
# Average over the partial-write storm of +test=workload, from its printed storm_start_ns and storm_end_ns
from_ns = 1299
to_ns = 6299
