# build/12k/source/rtl/crq_ingress.sv: +test=queue_range +seed=23 +revision=B0 +queues=12288 must fail with "u_scanner.a_mark_word"
# An update beyond the slice enters the pipeline, so its mark goes to bitmap word 192 and up, which half 1 would take at address q[11:6].
s/op_update <= accept && !update_outside;/op_update <= accept;/
