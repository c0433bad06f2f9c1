[power]
mode = "func"
corner = "SS"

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
name = ["core_clk", "hclk", "tck", "core_rst_n", "trst_n", "test_mode", "evt_ready", "upd_valid", "upd_data*", "hrdata*", "hreadyout", "hresp"]
modes = ["shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# The tester holds the functional inputs still while it shifts, within the test-pin budget.
[[timing.port]]
name = ["hresetn", "evt_valid", "evt_data*", "upd_ready", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready"]
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# SCAN AND TEST STRUCTURE
[[allow]]
what = "latch"
names = ["scan_head_latch_*", "scan_lockup_latch_*"]
reason = "lock-up latches of the scan chains: one at each chain head on undelayed tck, one at each group change"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched in the layout; the RTL drives scan_out low"

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_sync_core_rst.stage"]
reason = "asynchronous core reset at the pin, two-flop synchronizer on core_clk"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_ahb.u_sync_hreset.stage"]
reason = "hresetn clears the core side of the crossings through a synchronizer on core_clk"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 TRST: asynchronous reset of the TAP's own flops, released while tck is idle"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.core_request", "u_ahb.hclk_xrst_done", "u_ahb.cfg_request", "u_ahb.cfg_seen", "u_ahb.snap_request", "u_ahb.snap_seen", "u_ahb.retire_request", "u_ahb.retire_seen", "u_ahb.write_gray", "u_ahb.read_gray", "u_tap.bist_req", "u_mbist.done"]
reason = "reset handshake, toggle handshakes, Gray pointers of the seed queue, BIST request and done"
# The core-side stages are cleared by the crossing reset, which the BIST functional reset joins,
# the hclk-side stages by that reset once synchronized into hclk, and the TAP's done
# synchronizer in Test-Logic-Reset.
gated_by = ["u_ahb.core_hold", "u_mbist.rst_func", "u_ahb.u_sync_core_request.stage", "u_tap.state"]

[[crossing]]
scheme = "other"
from = ["u_ahb.*"]
to = ["scan_out*"]
reason = "a chain tail in the hclk domain reaches scan_out, which nothing samples outside shift"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.seed_store"]
reason = "seed queue words, read only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.cfg_bus", "u_ahb.snap_bus", "u_ahb.retire_bus"]
reason = "words held still from the request toggle until its acknowledgement, captured after the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail"]
reason = "fail bits, which rise and clear with done: sampled once at the first tck edge that sees the synchronized done and held while it stays high; done reads 1 only once the synchronizer shows it still high an edge after that sample"

[[allow]]
what = "unread_input"
names = ["evt_data[57]", "evt_data[58]", "evt_data[59]", "evt_data[60]", "evt_data[61]", "evt_data[62]", "evt_data[63]"]
reason = "reserved bits of the event word, which the block does not read"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave answers IDLE and BUSY alike and treats NONSEQ and SEQ alike, so only htrans[1] is read"
