# rtl/crq_ring.sv: +test=ring +seed=4 must fail with "frames behind a request were lost"
# The node sends its response as soon as it has one, in the middle of a passing frame.
s/assign sending = node_state == NODE_SEND && (send_count != 2'd0 || send_allowed);/assign sending = node_state == NODE_SEND;/
