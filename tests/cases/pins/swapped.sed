# cell_data[0] and cell_data[1] trade places
s/^\( *- \)cell_data\[0\] + NET cell_data\[0\] + DIRECTION/\1cell_data_swap + NET cell_data_swap + DIRECTION/
s/^\( *- \)cell_data\[1\] + NET cell_data\[1\] + DIRECTION/\1cell_data[0] + NET cell_data[0] + DIRECTION/
s/^\( *- \)cell_data_swap + NET cell_data_swap + DIRECTION/\1cell_data[1] + NET cell_data[1] + DIRECTION/
