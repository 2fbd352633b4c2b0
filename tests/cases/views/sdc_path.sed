# A comment names the absolute path of the constraints that were read
# Fails with: a path or a sourced script in '# read from /
1i # read from /projects/crq/constraints/crq_shift.sdc
