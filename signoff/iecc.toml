# Top level: the always-on shell, with the ECC partition as a hardened block
include = ["signoff/iecc.limits.toml", "signoff/iecc.sources.toml"]
design = "design.json"
# About 150,000 instances in the partition, and the two levels flat at the top
patience = 4

# The flow's variant to judge: base, or a copy of it that a trial changed (-D variant=NAME). The
# netlist from synthesis and the partition's views are always the base's.
[vars]
variant = "base"

[files]
synth = "build/flow/iecc/results/asap7/iecc/base/1_2_yosys.v"
odb = "build/flow/iecc/results/asap7/iecc/$variant/6_final.odb"
gds = "build/flow/iecc/results/asap7/iecc/$variant/6_final.gds"

# modes
[[mode]]
name = "ecc_on"
sdc = ["constraints/iecc_ecc_on.sdc"]

[[mode]]
name = "ecc_off"
sdc = ["constraints/iecc_ecc_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iecc_shift.sdc"]

# Give the clock its driver, and rst_n and the scan ports the fabric's budget, in every mode
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Hold the functional ports to their budgets in shift too, as the SDC does
[[timing.port]]
name = "fab*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "mc*"
modes = ["shift"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "pwr*"
modes = ["shift"]
input_ns = [0.0, 0.68]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# the hardened partition, by its views
[[macro]]
name = "iecc_ecc"
lef = "build/flow/iecc_ecc/views/iecc_ecc.lef"
gds = "build/flow/iecc_ecc/results/asap7/iecc_ecc/base/6_final.gds"
lib = { slow = "build/flow/iecc_ecc/views/iecc_ecc_slow.lib", typical = "build/flow/iecc_ecc/views/iecc_ecc_typ.lib", fast = "build/flow/iecc_ecc/views/iecc_ecc_fast.lib" }

# kit macros inside the partition, with the project's own models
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

# A request's address bits 1 and 0 select nothing (Interface, Ports): a sector ignores bits 4 to
# 0, and a configuration request uses bits 7 to 2
[[allow]]
what = "unread_input"
names = ["fab0_req_addr[0]", "fab0_req_addr[1]", "fab1_req_addr[0]", "fab1_req_addr[1]"]
reason = "address bits 1 and 0 are ignored by sector and configuration requests alike"

# The partition ties its write mask high, so the pins never change and its view gives them no clock
[[crossing]]
scheme = "static"
from = ["u_ecc.mc0_wd_mask", "u_ecc.mc1_wd_mask"]
reason = "every burst of the ECC channel is a whole sector, so the partition's wd_mask is constant ones"

[power]
mode = "ecc_on"
# Average over the partial-write storm of +test=workload, from its printed storm_start_ns and storm_end_ns
from_ns = 1299
to_ns = 6299
