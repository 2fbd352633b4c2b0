# The constraints source the shared file instead of holding its values
# Fails with: 'source' is no SDC command
/^current_design /a source crq_common.sdc
