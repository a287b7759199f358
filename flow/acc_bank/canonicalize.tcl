# Register arrays become flip-flops one word at a time, before synthesis treats them as memories.
# Otherwise memory_share merges the two fixed-index words of a two-entry array into one wide word,
# and the second word's flip-flops take the first word's name (u_pack.accumulator, data_position),
# so no register of the netlist can be matched to its RTL register.
memory_collect
memory_map
