include = "signoff/aod_fast.limits.toml"
design = "eco/status_fast_design.json"

[vars]
results = "build/flow/results/asap7/aod/fast_status"
release = "build/flow/results/asap7/aod/fast_b"

# The 1.2 GHz status ECO database against the 1.6 RTL synthesized at
# 833.33 ps, as release 1.4 synthesized the 1.3 RTL
[files]
synth = "build/status/fast_synth/aod.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

# FROZEN RELEASE 1.5 LAYOUT
# The change is made in metal and vias alone, from the spares of the 1.2 GHz
# grade. Ports, pins, pin order and outline are those of release 1.5, which
# keeps them from release 1.3. The clock tree is not kept as a whole: its
# cells and places are held by placement and base_layers, but the recv_last
# flop joins a clk leaf net as a new sink.
[frozen]
start = "$release/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The take stage's plan routes 15 nets: the outputs of the 5 spares taken,
# the 5 nets that gain or lose a load (state[0], state[1], the inverted copy
# of state[1], the drop register's output and a copy of the clk domain's
# reset), the chain net ahead of the flop, the clk leaf and scan enable nets
# that gain its pins, and the tie nets of the 2 groups used.
[[goal]]
figure = "nets_rerouted"
max = 15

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
# The release 1.6 set of the 1.2 GHz grade, written from the fast_status
# ECO database. make fast-status-views-commit copies them from
# build/flow/views_fast_status; each sign-off run compares them with the ones
# make fast-status-views has just rebuilt.
[[rebuilt]]
committed = "views_fast_status/aod.lef"
built = "build/flow/views_fast_status/aod.lef"

[[rebuilt]]
committed = "views_fast_status/aod_*.lib"
built = "build/flow/views_fast_status/aod_*.lib"

[[rebuilt]]
committed = "views_fast_status/aod_func.sdc"
built = "build/flow/views_fast_status/aod_func.sdc"

[[rebuilt]]
committed = "views_fast_status/aod_shift.sdc"
built = "build/flow/views_fast_status/aod_shift.sdc"
