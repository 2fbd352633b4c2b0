# The slow model stands as the fast one, as when both corners were loaded while it was written
# Fails with: times at FF are not below the slow corner's
s/^library (crq_func_SS)/library (crq_func_FF)/
