# Sign-off configuration of the next-fetch predictor after the AHB reset ECO
include = ["signoff/next_fetch_predictor.limits.toml", "signoff/next_fetch_predictor.bumps.toml"]
design = "build/eco/design.json"
patience = 4

# The ECO's build folder; -D flow=... judges another run
[vars]
flow = "build/eco/flow"

[files]
synth = "build/eco/synth/synth.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

# Modes of the specification, one SDC read with SIGNOFF_MODE
[[mode]]
name = "func_on"
sdc = ["constraints/next_fetch_predictor.sdc"]

[[mode]]
name = "func_iso"
sdc = ["constraints/next_fetch_predictor.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/next_fetch_predictor.sdc"]

# RAM models in which a write replaces the row
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

# Release 1.2's routed database, which the ECO edits
# The AHB reset synchronizer's two stages and the bridge's request flop, scan
# flops in release 1.2, are removed, and flops with an asynchronous clear of
# the same registers take their places, each with a tie cell for its set
# (and the first stage's D)
[frozen]
start = "build/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_ahb_reset_synchronizer.first_stage$*", "u_ahb_reset_synchronizer.second_stage$*", "request$*",
  "load_slew15885", "wire15884", "wire15914", "wire15913", "wire19421", "wire19420", "load_slew19634", "wire19633", "wire19632"]
reason = "the AHB reset ECO replaces the synchronizer's stages and the request flop with flops that clear on ahb_reset_n; the nine always-on buffers between trace domain outputs (raw_sweep_done, raw_hit_target0[9], raw_hit_valid, scan_trace_out[0]) and their clamps join the trace domain and move into its region"

# Size of the ECO, from its edit list
[[goal]]
figure = "cells_removed"
max = 3        # the synchronizer's two stages and the request flop

[[goal]]
figure = "cells_added"
max = 8        # their three replacements and a tie cell for each, and a buffer for each pin that the routed wires put over its capacitance limit (one on a trial, u_trace_domain/_17705_/Y at 23.15 fF against 23.04 fF)

[[goal]]
figure = "cells_resized"
max = 0        # no cell of release 1.2 changes size

[[goal]]
figure = "cells_moved"
max = 9        # the nine buffers between trace domain outputs and their clamps, moved into the trace domain's region; every other cell of release 1.2 is held while the moved and new cells are legalized

[[goal]]
figure = "nets_rerouted"
max = 39901    # every signal net and the touched clock nets, twice where a repair adds a buffer: 19 nets have a changed pin and 3 are new, but routed among release 1.2's wires they kept markers at neighbouring pins in every round, so the signal wires are routed again from fresh guides; the 732 untouched clock nets keep theirs

# Asynchronous inputs
# The bridge's request flop clears on ahb_reset_n itself, ahead of the
# synchronized reset, and its D is low at the release and the edge after it,
# so the release cannot change it
[[crossing]]
scheme = "other"
from = ["ahb_reset_n"]
to = ["request"]
reason = "the request flop's asynchronous clear; its input is low while the bridge is in reset, so its release needs no synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_reset_n", "ahb_reset_n"]
reason = "asynchronous reset inputs, each through its own two-flop synchronizer, which ahb_reset_n clears at once"

[[crossing]]
scheme = "synchroniser"
from = ["power_good"]
reason = "the power controller's power-good level, asynchronous to both clocks"

# Register access handshake between ahb_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["request", "acknowledge"]
reason = "four-phase request and acknowledge levels, each through a two-flop synchronizer in the receiving domain"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_synchronizer.second_stage"]
reason = "the synchronized core reset, which the AHB bridge takes through its own synchronizer to answer ERROR while the core is in reset"

[[crossing]]
scheme = "qualified"
from = ["request_address", "request_write", "request_write_data"]
reason = "held by the bridge from before it raises the request until the acknowledge returns, and used by the register file only after its request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["response_read_data", "response_error"]
reason = "held by the register file from before it raises the acknowledge until the request falls, and used by the bridge only after its acknowledge synchronizer"

# Scan chains, stitched after placement
[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_aon_in*", "scan_aon_out*", "scan_trace_in*", "scan_trace_out*"]
stage = "layout"
reason = "the scan chains and their port buffers are stitched into the placed design"

[[allow]]
what = "constant_output"
names = ["fetch_start_address[0]", "fetch_target0[0]", "fetch_target1[0]"]
reason = "instructions are 2 or 4 bytes long, so bit 0 of every fetch address is zero"

[[allow]]
what = "unread_input"
names = ["redirect_address[0]", "ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "redirect targets are halfword aligned, registers are 32-bit words, and NONSEQ and SEQ transfers are taken alike"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold scan data where a chain passes from core_clk to ahb_clk"

# Peak workload: a lookup every loop and two retire records every cycle; the
# bumps' positions are the power sources, in the included bumps file
[power]
workload = "test=workload"
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"

# Power at the peak workload, register-level clock gating in: the SRAM
# estimate alone takes 62.6 mW of it
[[goal]]
figure = "power_mw"
max = 77.5

# Margin on the clock limits (port registers within 55.55 ps of the mean
# arrival, clock pin slew at most 60 ps at TT), since routing moves the
# registers' arrivals by a few ps from one run to the next
[[goal]]
figure = "port_skew_ns"
max = 0.050

[[goal]]
figure = "clock_slew_ps"
max = 54

# Scan ports in the functional modes, where scan_enable holds them off the
# flops: half the core clock period each way, as in the SDC
[[timing.port]]
name = "scan_*"
modes = ["func_on", "func_iso"]
input_pct = [0, 50]
output_pct = [0, 50]

# The tester sets power_isolate before the chains shift and holds it through
# the shift, and it reaches scan_trace_out through the scan clamps, so it
# takes a fifth of the tester period rather than half
[[timing.port]]
name = "power_isolate"
modes = ["shift"]
input_pct = [0, 20]

# Scan shift at 100 MHz: every other port gets half the tester period each
# way, since the specification gives no budget in that mode
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
