# Bank 10 moves into the keep-out
# Fails with: FAIL keep-out-empty
s/^\(    - u_state_pipe.g_bank\\\[10\\\].u_bank.g_macro.u_ram fakeregfile_128x64 + FIXED ( \)82296 2160 \()\)/\150000 32000 \2/
