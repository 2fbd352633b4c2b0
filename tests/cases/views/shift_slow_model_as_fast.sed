# The slow shift model stands as the fast one
# Fails with: times at FF are not below the slow corner's
s/^library (crq_shift_SS)/library (crq_shift_FF)/
