# Bank 1 moves 3.3 um west, which narrows its pair's channel to 5.08 um
# Fails with: FAIL macro-clearance
s/^\(    - u_state_pipe.g_bank\\\[1\\\].u_bank.g_macro.u_ram fakeregfile_128x64 + FIXED ( \)18900 92880 \()\)/\115600 92880 \2/
