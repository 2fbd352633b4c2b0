# CRQ sign-off, revision C0: B1 with the level counters, a base-layer ECO of the routed B1 database
include = ["signoff/crq.limits.toml", "signoff/crq_feed.toml"]
name = "crq_c0"
design = "design_c0.json"

[files]
synth = "build/c0/synth/crq.v"
def = "build/c0/pnr/final.def"
gds = "build/c0/final/crq.gds"

[[mode]]
name = "func"
sdc = "constraints/crq_func.sdc"

[[mode]]
name = "shift"
sdc = "constraints/crq_shift.sdc"

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["macros/fakeregfile_128x64.sv"]

# C0 adds cells in free sites of B1's routed block: every B1 cell stays where it was, and the outline and pins stay
[frozen]
start = "build/b1/pnr/final.def"
keep = ["ports", "placement", "pins", "pin_order", "outline"]
reason = "a base-layer ECO of B1: the counters and their repair buffers go into free sites and no B1 cell moves or goes; the fill and decap cells are placed again around them, which the placement item does not count as a change"

[power]
from_ns = "sustained_start_ns"
to_ns = "sustained_end_ns"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the chains after placement; the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside reset pins, asserted asynchronously and released through a reset synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.ring_request", "u_regs.core_ack"]
modes = ["func"]
reason = "four-phase handshake between the ring node and the core registers"

[[crossing]]
scheme = "qualified"
from = ["u_ring.ring_address", "u_ring.ring_command", "u_ring.ring_write_data"]
modes = ["func"]
reason = "held by the ring node from before the request rises until the acknowledge is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_read_data", "u_regs.core_status"]
modes = ["func"]
reason = "held by the core from before the acknowledge rises until the request falls"

[[goal]]
figure = "die_width_um"
min = 181.115
max = 181.117

[[goal]]
figure = "die_height_um"
min = 139.319
max = 139.321
