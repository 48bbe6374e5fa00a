include = "signoff/aod_fast.limits.toml"
design = "fast/design.json"

[vars]
results = "build/flow/results/asap7/aod/fast_b"
stage = "6_final"                # -D stage=3_place reads the placed design
release = "build/flow/results/asap7/aod/metal"

# The 1.2 GHz layout of release 1.5 against the release 1.4 synthesis of the
# release 1.3 RTL
[files]
synth = "build/fast/synth/aod.v"
def = "$results/$stage.def"
gds = "$results/6_final.gds"

# DROP-IN FOR RELEASE 1.3
# A new layout in the release 1.3 slot: ports, pin shapes, pin order and
# outline stay those of the release 1.3 final layout.
[frozen]
start = "$release/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# RECOVERY GOALS
# Setup 20 ps over the limit, hold no worse than release 1.4's +11.1 ps, and
# cell area and power below release 1.4's 8,074.56 um2 and 99.775 mW.
[[goal]]
figure = "setup_slack_ns"
min = 0.020

[[goal]]
figure = "hold_slack_ns"
min = 0.0111

[[goal]]
figure = "cell_area_um2"
max = 8074.5

[[goal]]
figure = "power_mw"
max = 99.77

# POWER
# The workload's power is averaged over its NDP, from the first bin to the
# last result taken, and not over the table loading before it, in which the
# estimator is idle.
[power]
from_ns = "ndp_start_ns"
to_ns = "result_end_ns"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/aod_fast_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aod_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains stitched after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "bus_rst_n", "rng_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into its own domain's two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "bus_rst_n", "rng_rst_n"]
modes = ["shift"]
reason = "test mode passes the reset pins straight to the registers, and the tester holds them during shift"

[[crossing]]
scheme = "static"
from = ["fft_valid", "fft_bin", "fft_tone", "fft_sym", "res_ready", "bus_i_valid", "bus_i_data", "rng_i_valid", "rng_i_data"]
modes = ["shift"]
reason = "functional inputs are held by the tester while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.req", "u_cdc.ack"]
reason = "four-phase request and acknowledge between rng_clk and clk, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst.held"]
reason = "the clk domain's synchronized reset, seen by the ring side to abort a pending access"

[[crossing]]
scheme = "qualified"
from = ["u_ring.g_word[*].word", "u_ring.payload_addr", "u_ring.payload_op"]
reason = "ring payload, held stable from before the request rises until the acknowledge is seen; the clk side reads it only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.acc_code", "u_regs.acc_rdata"]
reason = "access outcome and read data, held with the acknowledge; the ring side takes them only after the synchronized acknowledge"

# COVERAGE
[[coverage.exclude]]
module = "aod_bsc"
text = ["default: begin"]
reason = "the state register is reset to IDLE and loaded only with its five codes, so the default item is never taken"

[[coverage.exclude]]
module = "aod_cor"
text = ["default: begin"]
reason = "the state register is reset to IDLE and loaded only with its six codes, so the default item is never taken"

[[coverage.exclude]]
module = "aod_ref"
text = ["default: begin"]
reason = "the state register is reset to IDLE and loaded only with its six codes, so the default item is never taken"

[[coverage.exclude]]
module = "aod_regs"
text = ["default: begin"]
reason = "acc_op is the ring payload's operation, which is loaded only from headers of operations 0 to 3, so codes 4 to 7 never reach the decode; the text also matches the covered default of the write address decode"

# HAND-OFF VIEWS
# The release 1.5 set, written from the fast_b database. make
# fast-b-views-commit copies them from build/flow/views_fast_b; each sign-off
# run compares them with the ones make fast-b-views has just rebuilt.
[[rebuilt]]
committed = "views_fast_b/aod.lef"
built = "build/flow/views_fast_b/aod.lef"

[[rebuilt]]
committed = "views_fast_b/aod_*.lib"
built = "build/flow/views_fast_b/aod_*.lib"

[[rebuilt]]
committed = "views_fast_b/aod_func.sdc"
built = "build/flow/views_fast_b/aod_func.sdc"

[[rebuilt]]
committed = "views_fast_b/aod_shift.sdc"
built = "build/flow/views_fast_b/aod_shift.sdc"
