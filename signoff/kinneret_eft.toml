include = ["signoff/kinneret_eft.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

[power]
mode = "func"
corner = "SS"

[files]
synth = "build/synth/kinneret_eft.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# MACROS

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# PORTS WITHOUT A BUDGET
# Clocks, resets and static test pins need a driver and a load in every mode. In shift the
# functional pins are held still by the tester.
[[timing.port]]
name = ["core_clk", "hclk", "tck", "core_rst_n", "trst_n", "test_mode", "scan_en"]
modes = ["func", "mbist"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# In the functional modes scan_in feeds only the chain-head latches on tck, and scan_out comes
# from core flops that nothing samples there.
[[timing.port]]
name = ["scan_in*"]
modes = ["func", "mbist"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["core_clk", "hclk", "tck", "core_rst_n", "hresetn", "trst_n", "test_mode", "evt_valid", "evt_data*", "evt_ready", "upd_valid", "upd_data*", "upd_ready", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hrdata*", "hreadyout", "hresp"]
modes = ["shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# GENERATED FILES
[[rebuilt]]
committed = "signoff/power_sources.toml"
built = "build/flow/power_sources.toml"
