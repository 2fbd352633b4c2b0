# rtl/crq_packer.sv: +test=cells +seed=9 must fail with "is set after the last code"
# While the packer waits behind a held cell, one bit of the placed code turns to 1.
s/fill_header <= place_header;/fill_header <= place_header; end else begin fill_window[19] <= 1'b1;/
