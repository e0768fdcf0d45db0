# register arrays to flip-flops
# Arrays are mapped here, before memory sharing can merge their words. A merged
# word names its flip-flops by their place in the wide word (array[0][40] holds
# array[1][6]), so the RTL comparison pairs them with the wrong registers.
yosys proc
memory_collect
memory_map

# state registers keep the RTL encoding
# A one-hot state register keeps the RTL name with other bits (state[0] to
# state[13] for a 4-bit state), which the RTL comparison cannot pair either.
setattr -set fsm_encoding {"none"} w:*
