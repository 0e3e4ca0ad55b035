include = "signoff/stpw.limits.toml"
design = "design.json"
# Every tool's time-out is five times its default of 60 minutes. The constraint audit runs on one thread and traces
# each of the 2,533 ports on its own: it took 6,042 s in r48, so a machine twice as slow needs about 200 minutes
patience = 5

[files]
synth = "build/flow/synth/stpw.v"
def = "build/spares/final.def"
gds = "build/spares/final.gds"

# The spare stage starts from the flow's final layout and changes no cell, connection or place of it
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]
except = ["spare_*"]
reason = "the spare and tie cells are new cells that no other cell reads, and each spare flop is a new sink of a clock leaf"

# Targets of the spare stage, from its plan: 155 groups of eleven spare cells and two tie cells, and no cell of the
# flow's layout removed, resized or moved. The frozen check counts no fill cell.
[[goal]]
figure = "cells_added"
max = 2015

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The 310 tie nets and at most 155 clock leaves that gain a spare flop. The stage holds every other wire.
[[goal]]
figure = "nets_rerouted"
max = 465

# Modes
[[mode]]
name = "func"
sdc = ["constraints/stpw_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stpw_shift.sdc"]

# Macros, with typical views only
[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib" }
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib" }
model = ["models/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["models/fakeregfile_64x64.sv"]

# Test modes first: in shift the tester drives each reset through the bypass multiplexer
[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives reset as a data input of its own domain"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous assertion at the port, released by the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "asynchronous assertion at the port, released by the ring reset synchronizer"

# Ring-domain scan chain, ahead of the payload entries, whose flops it may end on
[[crossing]]
scheme = "other"
from = ["u_ring_station.*"]
to = ["scan_out*"]
reason = "the ring_clk scan chain ends on a scan output that the constraints time on core_clk; the tester reads it only while shifting, on ring_clk"

# Ring handshake flags
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_station.request_q*", "u_ring_station.acknowledge_q*", "u_ring_station.armed_q*"]
reason = "four-phase handshake flags, each through its own two-flop synchronizer"

# Ring handshake payloads
[[crossing]]
scheme = "qualified"
from = ["u_ring_station.hold_write_q*", "u_ring_station.hold_addr_q*", "u_ring_station.hold_data_q*", "u_ring_station.read_data_q*"]
reason = "held while the request or acknowledgment that enables their capture passes its synchronizer"


# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops after synthesis and the chains are stitched in the layout"

# Lines are 64-byte aligned, so the low address bits carry nothing
[[allow]]
what = "constant_output"
names = ["net_cmd_addr[0]", "net_cmd_addr[1]", "net_cmd_addr[2]", "net_cmd_addr[3]", "net_cmd_addr[4]", "net_cmd_addr[5]"]
reason = "every put and get is for one aligned 64-byte line, so the byte offset bits of the remote address are always 0"

[[allow]]
what = "unread_input"
names = ["host_req_addr[0]", "host_req_addr[1]", "host_req_addr[2]", "host_req_addr[3]", "host_req_addr[4]", "host_req_addr[5]"]
reason = "every host request is for one aligned 64-byte line, so the byte offset bits of the address are ignored"

# Hand-off views and the spare list, refreshed by make spares-views-commit from the layout with its spares
[[rebuilt]]
committed = "views/stpw.lef"
built = "build/spares/views/stpw.lef"

[[rebuilt]]
committed = "views/stpw_ss.lib"
built = "build/spares/views/stpw_ss.lib"

[[rebuilt]]
committed = "views/stpw_tt.lib"
built = "build/spares/views/stpw_tt.lib"

[[rebuilt]]
committed = "views/stpw_ff.lib"
built = "build/spares/views/stpw_ff.lib"

[[rebuilt]]
committed = "views/stpw_spares.tsv"
built = "build/spares/views/stpw_spares.tsv"
