# Level 2's bitmap half 1 takes the large register file in place of the 64-word one
# Fails with: of fakeregfile_64x64, not 4
s/^\(    - u_scanner.g_bitmap\\\[5\\\].u_bitmap.g_macro.u_ram \)fakeregfile_64x64 /\1fakeregfile_128x64 /
