# a gate of the fix whose output net belongs to no change
s/\\eco3\.drop /\\drop_spare /g
