# Bank 10 turns its pins away from its pair's channel
# Fails with: FAIL macro-orientation
s/^\(    - u_state_pipe.g_bank\\\[10\\\].u_bank.g_macro.u_ram fakeregfile_128x64 + FIXED ( [0-9]* [0-9]* ) \)FN ;/\1N ;/
