# The slow model stands as the fast one, as when both corners were loaded while it was written
s/^library (crq_SS)/library (crq_FF)/
