# The response flops take the counter read alone as scan enable, without scan_en
s/\.SE(\\u_regs\.eco4_read_se )/.SE(\\u_regs.counter_read_take )/
