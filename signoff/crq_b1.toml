# CRQ sign-off, revision B1: B0 with the cell output stage's reset fix, a metal-only ECO of the routed B0 database
include = ["signoff/crq.limits.toml", "signoff/crq_feed.toml"]
name = "crq_b1"
design = "design_b1.json"

[files]
synth = "build/b1/synth/crq.v"
def = "build/b1/pnr/final.def"
gds = "build/b1/final/crq.gds"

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

# B1, like B0, is frozen against A0's routed database and may change only V1, M2 and the layers above
[frozen]
start = "build/pnr/final.def"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M1"]
reason = "a metal-only revision of B0: every A0 cell, pin and clock tree cell stays, and M1 is the A0 mask"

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
