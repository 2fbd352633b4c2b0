# CRQ sign-off, terabit grade: C0's function in A0's slot, fed at A0's feed points
include = ["signoff/crq_terabit.limits.toml", "signoff/crq_feed.toml"]
name = "crq_terabit"
design = "design_terabit.json"

[files]
synth = "build/terabit/synth/crq.v"
def = "build/terabit/pnr/final.def"
gds = "build/terabit/final/crq.gds"

[[mode]]
name = "func"
sdc = "constraints/crq_terabit_func.sdc"

[[mode]]
name = "shift"
sdc = "constraints/crq_shift.sdc"

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["macros/fakeregfile_128x64.sv"]

# activity for power: the sustained part of the workload run
[power]
from_ns = "sustained_start_ns"
to_ns = "sustained_end_ns"

# scan chains and the scan enable of the flops come from the layout flow
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the chains after placement; the RTL ties scan_out low"

# clock-domain crossings
# The two reset ports are asynchronous and only clear two-flop reset synchronizers, one in each domain for
# each reset.
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside reset pins, asserted asynchronously and released through a reset synchronizer in each domain"

# The ring's request and the core's acknowledge form a four-phase handshake, each through a crq_sync.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.ring_request", "u_regs.core_ack"]
modes = ["func"]
reason = "four-phase handshake between the ring node and the core registers"

# The request's address, command and data are held while the request is high, and the core takes them only
# once the synchronized request is high.
[[crossing]]
scheme = "qualified"
from = ["u_ring.ring_address", "u_ring.ring_command", "u_ring.ring_write_data"]
modes = ["func"]
reason = "held by the ring node from before the request rises until the acknowledge is seen"

# The read data and status are held while the acknowledge is high, and the ring node takes them only once the
# synchronized acknowledge is high.
[[crossing]]
scheme = "qualified"
from = ["u_regs.core_read_data", "u_regs.core_status"]
modes = ["func"]
reason = "held by the core from before the acknowledge rises until the request falls"

# outline: A0's die, which the slot fixes
[[goal]]
figure = "die_width_um"
min = 181.115
max = 181.117

[[goal]]
figure = "die_height_um"
min = 139.319
max = 139.321

# clock insertion at clk: A0's mean arrival at SS within 5 ps, so that a chip top built around A0's slot takes
# the grade's Liberty with the same insertion delay (A0: 242.5 ps in run so-a0-3)
[[goal]]
figure = "clock_arrival_clk_func_SS_ns"
min = 0.2375
max = 0.2475
