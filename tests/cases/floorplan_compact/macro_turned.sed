# Bank 12 turns its pins away from its pair's channel
# Fails with: FAIL macro-orientation
s/^\(    - u_state_pipe.g_bank\\\[12\\\].u_bank.u_ram fakeregfile_128x64 + FIXED ( [0-9]* [0-9]* ) \)FN ;/\1N ;/
