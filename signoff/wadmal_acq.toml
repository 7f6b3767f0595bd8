include = "signoff/wadmal_acq.limits.toml"
design = "design.json"
# About 100,000 cells with scan: the deck runs and gate-level simulations need longer than the defaults.
patience = 3

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/func_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_64x21"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["mac_in_tdata[48]", "mac_in_tdata[49]", "mac_in_tdata[50]", "mac_in_tdata[51]", "mac_in_tdata[52]", "mac_in_tdata[53]", "mac_in_tdata[54]", "mac_in_tdata[55]", "mac_in_tdata[56]", "mac_in_tdata[57]", "mac_in_tdata[58]", "mac_in_tdata[59]"]
reason = "Bits 59 to 48 are reserved and ignored in every packet type (Wadmal-ACQ interface, Stream packets), so their FIFO bits and input pins load nothing"

[[allow]]
what = "constant_output"
names = ["mac_out_tdata[32]", "mac_out_tdata[33]", "mac_out_tdata[34]", "mac_out_tdata[60]", "mac_out_tdata[61]", "mac_out_tdata[62]"]
reason = "The status word's type bits 62 to 60 (type 4'h8) and bits 34 to 32 are always 0 (Wadmal-ACQ interface, Status word)"

# CLOCK CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset_core.stage", "u_reset_core_mac.stage"]
modes = ["func"]
reason = "The core reset pin reaches only the set pins of its two reset synchronizers, the clk_core one and the copy on clk_mac. The copy's output reaches clk_mac flops only through the flush synchronizer u_flush_core_mac and through the D pin of the input FIFO's open flop u_fifo_in.wr_open, which drives mac_in_tready and so closes the port just after a clk_mac rising edge (Wadmal-ACQ interface, Resets)"

[[crossing]]
scheme = "reset"
from = ["rst_mac_n"]
to = ["u_reset_mac.stage"]
modes = ["func"]
reason = "The MAC reset pin reaches only the set pins of its clk_mac reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset_core.stage[1]"]
to = ["u_reset_core_mac.stage"]
modes = ["func"]
reason = "The core's synchronized reset holds the set pins of its copy on clk_mac, so the copy releases only after the core has left reset, and its two flops take the release again on clk_mac"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo_in.wr_gray", "u_fifo_in.wr_binary[3]", "u_fifo_in.rd_gray", "u_fifo_in.rd_binary[3]", "u_fifo_out.wr_gray", "u_fifo_out.wr_binary[2]", "u_fifo_out.rd_gray"]
reason = "Gray-coded FIFO pointers into two-flop synchronizers. Synthesis merges the top Gray bit of three pointers with the equal top bit of their binary counts, and keeps the status FIFO's read pointer in Gray code"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo_in.rd_flush_q", "u_fifo_out.rd_flush_q"]
reason = "The read side's flush is a level held through the whole reset and is taken by a two-flop synchronizer before the write pointer may return to zero"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_mac.stage[1]"]
to = ["u_sync_reset_mac.stage_1"]
reason = "The synchronized MAC reset, a level of at least 8 clk_mac cycles, passes two clk_core flops before it flushes the parser and closes the status FIFO's write side"

[[crossing]]
scheme = "qualified"
from = ["u_fifo_in.storage"]
to = ["u_stream_rx.beat"]
reason = "Input FIFO words are written on clk_mac and read on clk_core only once the write pointer has passed its synchronizer, which sets rd_valid and so the beat register's enable"

[[crossing]]
scheme = "qualified"
from = ["u_fifo_out.storage"]
to = ["u_status_tx.mac_out_tdata"]
reason = "Status FIFO words are written on clk_core and read on clk_mac only once the write pointer has passed its synchronizer, which sets rd_valid and so the output register's enable"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops replace the plain flops after the power grid, and the 16 chains are stitched after placement, so the synthesised netlist has neither"

# Scan ports in functional use keep the data budgets of their chain's clock. Chains 14 and 15 run on
# clk_mac, the rest on clk_core.
[[timing.port]]
name = "scan_*[14]"
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

[[timing.port]]
name = "scan_*[15]"
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.400]

# EXTRA BENCHES
# The only clip of the loop integrator in the locked cases is at its positive limit. This run
# clips it at the negative limit with every cycle valid, so the mutation check sees the sign of
# the clip level.
[[extra_bench]]
top = "wadmal_acq_tb"
files = ["tb/wadmal_acq_tb.sv"]
plusargs = ["+test=integrator_clip"]

# The locked cases never give a beat whose error lies on an edge of the lock threshold, so a lock
# detector that takes -T or +T as outside, or -(T + 1) or T + 1 as inside, locks where they do.
# This run gives -T, +T, -(T + 1) and T + 1 before the lock, and each of those four changes moves
# its lock beat (doc/spec.rst, Lock detector).
[[extra_bench]]
top = "wadmal_acq_tb"
files = ["tb/wadmal_acq_tb.sv"]
plusargs = ["+test=lock_threshold"]

# The MAC input across a core reset, with MAC input registers that take mac_in_tready 1.6, 1.0 and
# 0.5 ns before the clk_mac edge and at the edge: packets cut by rst_core_n at 21 fall times around
# the edge, and every change of the port timed against the clk_mac rising edges
# (doc/interface.rst, Resets).
[[extra_bench]]
top = "reset_crossing_tb"
files = ["tb/reset_crossing_tb.sv"]

# PLANTED FAULTS
[[fault]]
patch = "tests/faults/late_core_reset_at_mac.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/late_mac_reset.patch"
fails = "bench"

# HAND-OFF VIEWS
# The committed copies in views/ (make views-commit) equal the ones that make views just built.
[[rebuilt]]
committed = "views/wadmal_acq.lef"
built = "build/views/wadmal_acq.lef"

[[rebuilt]]
committed = "views/wadmal_acq_*.lib"
built = "build/views/wadmal_acq_*.lib"

[[rebuilt]]
committed = "views/wadmal_acq_*.sdc"
built = "build/views/wadmal_acq_*.sdc"
